Release 1.1
===========

The release commit e192fbd holds release 1.0.1's frozen RTL and layout flow,
the functional ECO in ``eco/`` with its own sign-off configuration, and a
``make signoff`` that runs both. It was cloned into a new folder beside the
project's lock, with ``build/`` linked to a new, empty folder, and ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` rebuilt the release 1.0.1
layout, ran its whole sign-off with the release bars and the own checks, built
the ECO on its routed database and the parasitics of that run, and ran the
ECO's whole sign-off and the own checks on the ECO's layout. ``make views``
followed on the same build at the default number of sign-off jobs. No recorded
figure moved, so no ``--record`` run was needed: the figures of
``potomac-eco`` were recorded by the whole run in the record "Dead-neighbor ECO
in RTL simulation", and the record check held both configurations to them.

First attempt
-------------

The same steps at commit 6e1cb06 passed both sign-off runs and every own check.
``make views`` at the default four sign-off jobs then ran the routed sign-off
stage and the final ECO stage of the release layout again, because the stage's
key held the ``-j`` of its command, and the views refused the run:

::

    routed-signoff: running, log in build/potomac/routed-signoff.log
    eco: running, log in build/potomac/eco.log
    Error: views.tcl, 47 build/potomac/11_eco.gds is not the one that the sign-off run in build/signoff/potomac read, so run make signoff again
    views: FAILED

The rebuilt DEF had the same hash, and only the GDS, which holds the time at
which it was written, changed. Commit e192fbd reads the number of jobs from the
environment, so that it stays out of the key. With a stand-in for the sign-off
command, the stage then ran once at eight jobs and was up to date at four and
at three. The release run below repeats everything from an empty folder at that
commit.

Sign-off
--------

::

    SIGNOFF PASS potomac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 167 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS potomac-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    vt_share_check: PASS, SLVT share 0.74% of 67550 cells, limit 28%
    clock_gate_share: PASS, gated share 97.2% of 10891 flops, floor 97%
    clock_tree_check: SS          251.5      285.2       33.7        251.5        280.1  ok
    signoff: every configuration and own check passed

Every figure of both reports equals that of the first attempt, and the final
DEFs have the same hashes (``0d1d12a6...`` for release 1.0.1's, ``8bb56409...``
for the ECO's).

Views
-----

``make views`` found every stage up to date, wrote both sets of views in 91 and
92 s and passed both checks. On the ECO's views the models read at most 0.3 ps
more (``ahb_*`` output hold at TT) and 14.5 ps less (``res_*`` input hold at
SS) than sign-off, and the ``clk`` insertion plus the pin's arrival lies within
1.2 ps of the layout's mean arrival at every corner.

CI (``bash .ci/run``) on a clean clone of e192fbd passed 10 of 10 steps in
752 s.
