Closure sign-off
================

After the three RTL changes of the design review (clock gating, the zero-mean
halving and the centered refit), the capture region, the clock trunk's bay taps
with SLVT buffers and the new tests, commit 5d3c5f3 was cloned into a new
folder with ``build/`` linked to a new, empty folder, and ``make signoff
SIGNOFF_FLAGS=--record`` ran there: synthesis, every layout stage, the routed
timing run and the ECO, the whole sign-off run and the project's own checks.

The first call asked for ``--release --record`` together, which the sign-off
command refuses ("CI and releases compare figures with the record; write it in
a run of your own"). It stopped after building every stage, and the target
failed as it should. The second call, with ``--record`` alone, found every
stage up to date by its key and ran the sign-off and the own checks.

Result
------

::

    PASS  slack        36 of 36 items passed, 1086 s
    PASS  drc          3 of 3 items passed, 4837 s
    PASS  mutants      2 of 2 items passed, 4721 s
    PASS  gatesim      22 of 22 items passed, 3294 s
    SIGNOFF PASS potomac: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    vt_share_check: PASS, SLVT share 0.75% of 66672 cells, limit 28%
    clock_gate_share: PASS, gated share 97.2% of 10891 flops, floor 97%
    clock_tree_check: SS          251.5      284.9       33.4        251.5        279.4  ok
    clock_tree_check: TT          190.8      220.8       30.0        193.7        218.4  ok
    clock_tree_check: FF          158.1      187.3       29.2        163.2        186.5  ok
    signoff: SIGNOFF PASS

The lock check had nothing to compare in the clone, so it is not applicable
there. The reset X check (RTL and final netlist) and the scan flush through all
16 chains passed as well. The figures that the run wrote into
``runs/signoff.csv`` equal, byte for byte, those of the run on the checks that
hold them (``signoff run ... --record --only bench,size,placement,routing,slack,
exceptions,constrained,sdc,power,goals``), which was committed first so that the
release run could start sooner.

.. list-table::
   :header-rows: 1

   * - Figure
     - e433b60
     - Closure build, 5d3c5f3
   * - Setup at SS, ``func`` (ps)
     - +39.7
     - +31.6
   * - Hold at FF, both modes (ps)
     - +9.2
     - +12.2
   * - Shift setup at SS (ns)
     - +4.48
     - +4.53
   * - ``clk`` insertion at SS, TT, FF (ps)
     - 337.4, 254.9, 208.1
     - 284.9, 220.8, 187.3
   * - ``clk`` skew at SS, TT, FF (ps)
     - 52.4, 42.7, 36.8
     - 33.4, 30.0, 29.2
   * - Worst SRAM clock pin slew at TT (ps)
     - 19.6
     - 25.9
   * - Gated share of the flops
     - 79.5%
     - 97.2%
   * - SLVT share
     - 0.00%
     - 0.75%
   * - VDD and VSS drop at the sustained run's power
     - 1.57%, 1.25%
     - 1.58%, 1.25%
   * - Sustained run's power (mW)
     - 153.3
     - 151.1
   * - Synthesized cells (``synth_cells``)
     - 58,544
     - 59,075
   * - Coverage, lines and branches
     - 98.6%, 97.0%
     - 98.6%, 96.7%
   * - Mutants, all and control (default draw)
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Bench on both netlists (``gatesim``)
     - 20 of 20
     - 22 of 22
   * - Error floor, clean 4096-QAM packet
     - -62.48 dB
     - -62.94 dB
   * - Wire length (um)
     - 652,819
     - 683,210
   * - DRC beyond the stock rules, LVS, routing
     - 0, 7 of 7, 6 of 6
     - 0, 7 of 7, 6 of 6

The worst setup path runs from ``tone.phasor_normal_q[2]`` to the equalizer's
``rotated_iq[31]``, and the worst hold path from ``tone_store.bus_data[14]`` to
a scan input. The VDD drop's worst point is now the lower west store SRAM's
clock leaf buffer at (346.1, 86.1) um, 11.1 mV.

Not checked
-----------

The drc check drew 216 windows here; the other draws are in the run record
"Other draws of mutants and DRC windows". The SRAM power is the plan's
estimate. ``make views`` ran on this build after the sign-off, and the release
run (run record "Release 1.0") repeated the whole sign-off with the release
bars.
