Whole sign-off after the grid and store-channel fix
===================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the design of commit e433b60
from the floorplan (synthesis was unchanged and up to date) through the ECO
stage, ran the whole sign-off in both modes at SS, TT and FF with four jobs,
and then the project's own checks. The layout stages took about 4 minutes, the
routed timing run for the ECO's parasitics 456 s, and the ECO 39 s; it found
nothing to repair. The sign-off run took 4,043 s, most of it in drc (216
windows of 10 um, a fifth of the die's 1,080, which the command draws).

The run wrote ``runs/signoff.csv`` (the sign-off command's ``--record``); the
``record`` check compares later runs with it.

Sign-off report
---------------

The check lines, in the order they reported::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  crossings    8 of 8 items passed, 332 s
    PASS  lvs          7 of 7 items passed, 368 s
    PASS  grid         7 of 7 items passed, 423 s
    PASS  bench        14 of 14 items passed, 952 s
    PASS  power        4 of 4 items passed, 1033 s
    PASS  coverage     3 of 3 items passed, 1102 s
    PASS  macros       11 of 11 items passed, 1280 s
    PASS  parasitics   3 of 3 items passed, 1296 s
    PASS  electrical   13 of 13 items passed, 1296 s
    PASS  slack        36 of 36 items passed, 1298 s
    PASS  corners      11 of 11 items passed, 1298 s
    PASS  routing      6 of 6 items passed, 1711 s
    PASS  constrained  19 of 19 items passed, 1847 s
    PASS  clocks       16 of 16 items passed, 1847 s
    PASS  exceptions   3 of 3 items passed, 1848 s
    PASS  sdc          21 of 21 items passed, 1848 s
    PASS  rtl          7 of 7 items passed, 1893 s
    PASS  ir           2 of 2 items passed, 1979 s
    PASS  gatesim      20 of 20 items passed, 2364 s
    PASS  mutants      2 of 2 items passed, 3842 s
    PASS  drc          3 of 3 items passed, 4043 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS potomac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items and notes from the report::

    setup/func/SS   0.039655 ns, tone.coef_i_1[1]$_DFF_P_/QN to tone.equalizer.product_ii[24]$_DFF_P_/D
    hold/func/FF    0.009196 ns, scan_in[10] to tone_store.read_bank_delayed[1]$_DFF_P_/SI
    setup/shift/SS  figure setup_slack_shift_SS_ns = 4.482224
    drop/VDD        1.5667 % (at most 2.4), 11 mV at fft_memory_a_bank0_ram_clock10521 (210.708, 86.13)
    drop/VSS        1.2477 % (at most 2.4), 8.73 mV at tone_store.store_sram_1.ram (326.709, 130.224)
    total           153.3 mW on the run test=workload, mode func, corner TT
    slew/func/TT    36.128 ps (at most 60), tone.equalizer.product_qi[15]$_DFF_P_/CLK; 0 of 10879 pins over
    drc             note: the deck ran on 216 of the die's 1080 windows; --seed draws others
                    note: 143944 markers lie in 15 rules that stock blocks break too, and are not judged
    mutants         27 of 30 caught (1 others proved equivalent); 17 of 20 caught (1 set aside)
    coverage        lines 98.568 %, branches 97.003 %

The same figures are in the README's targets table. The drc check ran on the
windows that the command draws, not on the whole die; no other seed was run.

Own checks
----------

After the sign-off run, ``make signoff`` ran the project's scripts on the
final netlist, DEF and the sign-off run's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Reset X, RTL and final netlist
     - PASS, PASS
   * - Scan flush
     - PASS, 16 chains (15 of 718 or 719 flops on ``clk``, one of 98 on
       ``hclk``), 10,879 flops shifted through
   * - Vt share
     - PASS, SLVT 0.00% of 65,884 cells (LVT 19.16%, RVT 80.84%)
   * - Clock insertion and skew, registers and SRAM clock pins
     - PASS: SS 337.4 ps and 52.4 ps, TT 254.9 and 42.7, FF 208.1 and 36.8;
       latest sink at every corner ``tone_store.store_sram_0.ram/clk``
   * - SRAM clock pin slew
     - PASS: worst 25.6 ps at SS, 19.6 at TT, 16.6 at FF
   * - IR map
     - VDD worst 10.97 mV (1.57%), mean 2.11 mV; VSS worst 8.73 mV (1.25%),
       mean 2.25 mV; VDD map in ``doc/ir_vdd.png``

The clock insertion at SS rose from 312.5 ps in the first whole run to
337.4 ps, and skew from 49.0 to 52.4 ps. The latest sink at every corner is
the lower west store SRAM's clock pin, whose leaf buffer now stands in the
store channel; why the tree builder put that pin last was not traced. The limit
of 350 ps leaves 12.6 ps at SS.
