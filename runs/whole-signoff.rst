First whole sign-off of the frozen design
=========================================

``make signoff`` rebuilt the frozen design (commit 88606bc) from synthesis to the
ECO stage and ran the whole sign-off in both modes at SS, TT and FF. The stages
took about 5 minutes and the routed timing run for the ECO's parasitics
7.5 minutes; the ECO found nothing to repair.

Lines from the sign-off report::

    PASS  lvs          7 of 7 items passed, 390 s
    PASS  electrical   13 of 13 items passed, 1206 s
    PASS  slack        36 of 36 items passed, 1209 s
    PASS  power        4 of 4 items passed, 1546 s
    PASS  rtl          7 of 7 items passed, 1594 s
    PASS  constrained  19 of 19 items passed, 1993 s
    PASS  exceptions   3 of 3 items passed, 1994 s
    PASS  clocks       16 of 16 items passed, 1994 s
    PASS  sdc          21 of 21 items passed, 1994 s
    PASS  macros       11 of 11 items passed, 2009 s
    FAIL  structure    5 of 6 items passed, 58 s
            fail unread_input: 1 unread inputs not listed under [[allow]]
            what = "unread_input": ahb_trans[0]

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup, SS, func
     - +49.8 ps (``fft.butterfly[0].unit.twiddle.real_part[1]`` to
       ``fft.butterfly[0].unit.product_real_real[23]``)
   * - Worst hold, FF, func and shift
     - +12.1 ps
   * - Worst setup, SS, shift
     - +4.53 ns
   * - Clock insertion and skew, registers and SRAM pins (own check)
     - SS 312.5 and 49.0 ps, TT 237.3 and 32.6 ps, FF 195.1 and 25.9 ps
   * - Power of the sustained run (TT, SRAMs at their estimates)
     - 153 mW
   * - Static drop, VDD
     - 16.94 mV, 2.42% of 0.7 V, against 2.4%
   * - SLVT share (own check)
     - 0.00% of 66,237 cells
   * - Scan flush and reset X checks on the final netlist (own checks)
     - pass, 16 chains of 98 to 719 flops

The unread ``ahb_trans[0]`` is by design (the slave takes sequential and
non-sequential transfers alike) and is now listed under ``[[allow]]`` with its
reason.

The VDD drop misses by 0.02 points. The map (``doc/ir_vdd.png``) puts the worst
drop on the butterfly channel between the working memories, at a clock leaf
buffer at (222.6, 72.6) um, where the plan widens the M5 to M7 strap pitch to
leave tracks for the 256-bit buses. The channel holds the densest switching
logic of the block, so the widened pitch there costs more than the bus tracks
gain. The next grid keeps the narrow pitch on M5 and M6 over the channel's lower
half, or adds M7 straps there, and is judged at global route for the buses'
overflow.

Later in the same run::

    PASS  coverage     3 of 3 items passed, 2230 s
    PASS  routing      6 of 6 items passed, 2417 s
    FAIL  gatesim      18 of 20 items passed, 2680 s
            fail synth/test=ahb: fails from seed1, seed2, seed3, ones: BENCH FAIL:
            1 failures in run ahb, after: [5798.30 ns] FAIL register 0x8000 after
            refused writes reads 0x31c463fa, expected 0x00000000

The VSS drop was 15.1 mV (2.16%), within the limit. The gatesim failure is the
testbench's: it expected store word 0 to read 0 after refused writes, but SRAM
contents are not reset and gate-level runs fill them at random. The testbench
now reads the word before the refused writes and expects it unchanged. That
passes on the RTL and has not yet been run on the netlists.

Not read at this commit: drc, mutants and goals had not reported when the work
was committed, so no result is claimed for them. CI runs mutants on every
landing.
