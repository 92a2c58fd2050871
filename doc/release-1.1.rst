=========================
Potomac-VSA release 1.1
=========================

Release 1.1 is release 1.0.1 with one functional ECO: after a 2x LTF, the
interpolation skips an even neighbor whose channel estimate is exactly 0, as it
skips a null tone. The RTL and the layout scripts of release 1.0.1 stay frozen
and still rebuild its database; the change is a patch in ``eco/`` that the
build applies to a copy, and an ECO script places it on the released routed
database with the outline and the pins kept.

Changes since 1.0.1
===================

Function
--------

- An odd tone after a 2x LTF takes the estimate of its other even neighbor
  alone when one neighbor is dead, instead of averaging that neighbor's 0 in.
  An odd tone whose two even neighbors are both dead or null gets no estimate
  and reports as a dead tone (interface specification, Odd neighbors after a
  2x LTF). In the ``dead_ltf2x`` case the two odd neighbors of the dead tone
  read flat code 801 and coef_exp 10, as their own neighbors do, and the
  packet's error floor is -42.9 dB instead of -22.9 dB.
- The model follows the same rule. ``python3 model/make_cases.py --eco`` writes
  the cases of release 1.1 into ``eco/cases/``, where only ``dead_ltf2x``
  differs from ``tests/cases/``.

Layout
------

- The ECO replaces the whole logic cone of each of the 36 slicer error
  registers that hold the estimate during an LTF sweep: 1,587 cells added and
  709 removed, no released cell moved or resized, the changed nets routed
  again (``eco/README.rst``, run record "Dead-neighbor ECO in RTL
  simulation").
- ``signoff/potomac-eco.toml`` judges the ECO with the same locked limits. Its
  [frozen] table starts from the released layout, keeps the outline and the
  pins, and lists the registers whose logic changes.

Build
-----

- ``make signoff`` runs the release's configuration and own checks, then builds
  the ECO and runs its configuration and the own checks on it. ``make views``
  writes the views of both, those of release 1.1 into ``build/eco/views``.
- CI runs the ECO's cases check and its lock, design and bench checks.

Sign-off
========

Release 1.1 is signed off. A clean clone of the release commit e192fbd, with
``build/`` linked to a new, empty folder, ended ``make signoff
SIGNOFF_FLAGS=--release`` in SIGNOFF PASS with the release bars in both
configurations: ``potomac`` with 29 checks passed and ``potomac-eco`` with 30
(the lock, frozen and record checks among them). Every own check passed on both
layouts, and ``make views`` passed the views check of both (run record
"Release 1.1"). The ECO's layout gives setup +54.5 ps at SS (+31.6 ps before),
hold +12.2 ps, 151.1 mW and the same IR drop.

Open items and known weaknesses
===============================

Nothing stands in ``signoff/pending``. The README lists what remains open. New
in this release:

- The except list of the ECO's [frozen] table is written for this patch. The
  ECO finds the changed registers by simulating both netlists on 32,768
  patterns. A change that shows in still fewer patterns could hide a whole
  register, which only the sign-off equivalence would catch.
- The merged GDS holds the time at which it was written, so a new run of
  ``make eco-layout`` gives another GDS hash, and the ECO's views then ask for a
  new sign-off run.
