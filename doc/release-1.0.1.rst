===========================
Potomac-VSA release 1.0.1
===========================

Release 1.0.1 keeps the RTL and the layout of release 1.0 and corrects what a
chip team needs from the hand-off: timing models that agree with flat sign-off
at every port in both modes, and the open test items of 1.0. The final DEF is
the same as release 1.0's, by hash.

Changes since 1.0
=================

Hand-off views
--------------

- The resolved constraints count each port budget from the reference flop that
  sign-off uses, with its late arrival on ``-max`` delays and its early arrival
  on ``-min`` delays. Release 1.0 wrote the mean arrival into both, which made
  the models up to 22.8 ps optimistic on inputs and 24.4 ps pessimistic on
  outputs at SS.
- ``rst_n``, and ``hresetn`` into ``clk`` registers, which are bounded by a
  maximum delay that ignores clock latency, get setup arcs without the block's
  insertion. Release 1.0's model read ``rst_n`` 84 ps optimistic at SS.
- The shift mode has its own models, ``potomac_shift_SS.lib`` and the others.
- The views check compares every port group of both modes at every corner with
  sign-off and fails beyond 2 ps above or 15 ps below. The worst differences are
  now +0.3 and -14.5 ps, and the ``clk`` insertion plus the pin's arrival lies
  within 1.5 ps of the layout's mean arrival (integration notes, Models against
  sign-off).

Verification
------------

- The specification fixes the channel reciprocal to the bit (section
  Reciprocal). The model follows it, and the testbench compares every
  coefficient exactly instead of within one LSB.
- The interface specification says what a dead tone (a populated tone whose
  channel estimate is exactly 0) reports in every result. The model now counts
  it as the RTL does. Three cases hold dead tones: ``dead_tone``,
  ``dead_pilot`` and ``dead_ltf2x``.
- The ``phasor`` case compares a packet's summary and store to the bit with
  phasors next to a rounding tie and pilots on odd tones.
- The reset runs sweep the core reset over every cycle of an LTF sweep's store
  writes and the fabric reset over every cycle of an AHB store read.
- Every survivor of six mutant draws (the default and seeds 1 to 5) has a test
  or a written reason, and every draw passes both bars. Seed 1 caught 25 of 30
  in all logic on release 1.0's tests and catches 27 of 30.

Documents
---------

- The scan shift setup at SS is +4.53 ns. The README and the closure record
  gave the TT figure, +4.67 ns.

Sign-off
========

Release 1.0.1 is signed off. A clean clone of the release commit 2615219, with
``build/`` linked to a new, empty folder, ended ``make signoff
SIGNOFF_FLAGS=--release`` in SIGNOFF PASS with the release bars: 29 checks
passed, the lock among them, the record check held every figure to the closure
build's, and frozen, antenna, rebuilt, levels and faults had nothing to judge.
Every own check passed. ``make views`` then built every view, loaded each back
and passed the comparison of both modes' models with sign-off. The final DEF
equals release 1.0's by hash, so every figure of the layout is unchanged (run
record "Release 1.0.1").

Open items and known weaknesses
===============================

Nothing stands in ``signoff/pending``. The README lists what remains open. New
in this release:

- After a 2x LTF, an odd tone next to a dead even tone averages that tone's 0
  with its other neighbor, so its estimate is halved, its flatness reads 6 dB
  low and its data errors grow (``dead_ltf2x``: -22.9 dB against -43.0 dB for a
  dead tone after a 1x LTF). A user would expect the interpolation to skip a
  dead neighbor. That needs a change of the RTL, which this release does not
  contain. It is prepared as a functional ECO in ``eco/`` for release 1.1 and
  is not signed off.
- A received 0 decides to the innermost point, so the error words cannot show
  the power that a dead data tone lacks. The flatness words and the store show
  it.
- Mutant 113 of seed 3 (the core reset lost from the per-tone unit's store
  write) survives the core reset sweep, because the interface does not fix the
  cycle at which a core reset stops a sweep's writes.
- The models read port hold up to 14.5 ps lower than sign-off (``res_ready`` at
  SS), where the router's timer, in which they are written, and sign-off's timer
  differ.
