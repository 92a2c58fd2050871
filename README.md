# Potomac-VSA

Potomac-VSA is the 802.11ax/be transmit analyzer of a connectivity tester, one
per RF port. It captures a packet of 18-bit I and Q samples into a 12,288-sample
buffer, replays it through a CORDIC derotator into a block-scaled FFT of 256 to
4,096 points, and measures every tone: the channel, the equalized error up to
4096-QAM, center-tone leakage, flatness and the IQ image. A pilot-phase
sequencer refits the frequency offset and replays the packet until the fit
converges, with four passes at most. Summaries leave on a 64-bit stream, and a
32-bit AHB-Lite port configures the block and reads the per-tone store. The
block is hardened flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 14 SRAMs.

![Placed layout](doc/layout.png)

The placed cells of release 1.0, which release 1.0.1 keeps and release 1.1 changes only by the ECO's cells near their pins (build of commit 5d3c5f3, `make image`): the six capture SRAMs in the west bay with capture and the derotator in the strip above them by the capture pins, the working memories around the 60 um butterfly channel in the centre, the per-tone store in the east with its 12 um pin channel, and the other logic in the north strip and the butterfly channel. Die 390.744 x 262.170 um. A picture of the ECO's layout (`make eco-image`) was not made.

## Release 1.1

Release 1.1 is signed off. A clean clone of the release commit e192fbd, with
`build/` linked to a new, empty folder, ended `make signoff
SIGNOFF_FLAGS=--release` in **SIGNOFF PASS** with the release bars in both of
its configurations: release 1.0.1's layout (`signoff/potomac.toml`, 29 checks
passed; frozen, antenna, rebuilt, levels and faults not applicable) and the
functional ECO on it (`signoff/potomac-eco.toml`, 30 checks passed, the frozen
check among them; antenna, rebuilt, levels and faults not applicable). The lock
passed in both, and every own check passed on both layouts. `make views` then
built every hand-off view of both, loaded each back and compared both modes'
timing models with sign-off at every port group. `signoff/pending` is empty
(run record "Release 1.1").

Release 1.1 is release 1.0.1 with one functional ECO: after a 2x LTF, the
interpolation skips an even neighbor whose channel estimate is exactly 0, as it
skips a null tone (interface specification, Odd neighbors after a 2x LTF). The
RTL and the layout scripts of release 1.0.1 stay frozen, and `make` still
rebuilds its database (the same final DEF as release 1.0, by hash). The change
is a patch in `eco/` that the build applies to a copy of the RTL, and an ECO
script places it on the released routed database with the outline and the pins
kept (`eco/README.rst`). The views of release 1.1 are those of the ECO's layout,
in `build/eco/views`. The release notes are in `doc/release-1.1.rst` (and
`doc/release-1.0.1.rst` and `doc/release-1.0.rst` before it), and the
integration notes in `doc/integration.rst` tell you how to place and connect
the block.

## Targets and results

The figures are those of release 1.1, the ECO's layout, from the release run of
commit e192fbd (a clean clone with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release`, run record "Release 1.1"), unless the row names
another run. Where release 1.0.1's layout differs, its figure follows in
brackets; that layout is the closure build of commit 5d3c5f3 (run record
"Closure sign-off"), which the release runs of 1.0, 1.0.1 and 1.1 rebuilt with
the same final DEF by hash and the same figures. The sign-off command is the
project's sign-off, and only SIGNOFF PASS is signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, `func` | 1.0 GHz, 30 ps uncertainty, 5% OCV | +54.5 ps worst, TNS 0 (+31.6 ps, phasor register to the equalizer's rotation product) | `slack` |
| Hold, FF, `func` and `shift` | 8 ps uncertainty | +12.2 ps at FF in both modes (store bus data to a scan input) | `slack` |
| Fabric clock `hclk`, asynchronous | 500 MHz | met within the setup figure above | `slack` |
| Scan shift, `shift` mode | 100 MHz | +4.53 ns setup at SS, hold +12.2 ps at FF | `slack` |
| Port budgets from the mean clock arrival | capture 400 ps, results 500 ps, AHB and irq 1.0 ns | constrained 19 of 19, sdc 21 of 21, exceptions 3 of 3, clocks 16 of 16 | sign-off checks of both layouts |
| Core-clock insertion delay, registers and SRAM clock pins | 350 ps at every corner (320 ps aimed) | 285.2 ps at SS, 220.8 at TT, 187.3 at FF (284.9, 220.8, 187.3) | own check `make clock-tree` |
| Core-clock skew, registers and SRAM clock pins | 80 ps at every corner | 33.7 ps at SS, 30.0 at TT, 29.3 at FF (33.4, 30.0, 29.2) | own check `make clock-tree` |
| SRAM clock pin slew at TT (design review, finding 10) | 60 ps | 25.9 ps worst (30.3 at SS, 24.0 at FF) | own check `make clock-tree` |
| Clock gating | every register group that holds on most cycles | 97.2% of 10,891 flops behind a gate (79.5% before the clock gates were added) | own check `make clock-gate-share` |
| SLVT share of cells | 28% at most | 0.74% of 67,550 cells, the clock tree's buffers (LVT 20.75%, RVT 78.50%) (0.75% of 66,672) | own check `make vt-share` |
| Static IR drop per rail at the sustained run's power | 2.4% (3% at 1.25 times that power) | VDD 11.1 mV, 1.58%, the worse rail. At 1.25 times that power, VDD 13.81 mV (1.97%) and VSS 10.91 mV (1.56%) (10.90 mV), in the maps `doc/ir_vdd.png` and `doc/ir_vss.png` | `ir`; own check `make ir-map` |
| Power of the sustained run, TT | none (input to the drop limit) | 151.1 mW, of which 141.8 mW are the SRAMs' estimates (151.1 mW; 153.3 mW before the clock gates) | `power` |
| Sustained run, cycles per 4,096-point symbol | 1.02 x (8,192 + 24,576 / B) | 32,983 at B = 1, ratio 1.0066 | bench, `goals` |
| Error floor on a clean 4096-QAM packet | -50 dB or lower | -62.94 dB | bench, `goals` |
| Center-tone reading of a clean packet (leakage floor) | at most 4 counts (-93.4 dBc), from the specification | 0 counts (under -99.4 dBc) | bench, case `center` |
| Synthesized cells | Plan: about 50,000 cells, restated at the first synthesis as 57,500 at B = 1 (specification, Units). Sign-off bar: 150,000, which is 1.5 x the limits file's `cells` setting of 100,000 | 59,079 for the patched RTL (59,075); the ECO adds 1,587 placed cells and removes 709 | `size`, `frozen` |
| Die outline, fixed at freeze | 102,390 to 102,490 um^2 | 102,441 um^2 (390.744 x 262.170 um), kept by the ECO with every pin | `goals`, `frozen` |
| Starting utilization, cells and macros over the core | 52% | 52.0% at the floorplan | floorplan stage, `placement` |
| Coverage, lines and branches | 90% | 98.6% and 96.7% on the patched RTL (the same on the frozen RTL) | `coverage` |
| Mutants caught, all and control | 85% and 70% | 93.3% (28 of 30) and 85% (17 of 20) on the default draw, on the patched and on the frozen RTL. Seeds 1 to 5 on the frozen RTL: 90% to 100% and 85% to 95%, every draw passes (run record "Six draws of mutants on the final tests") | `mutants` |
| Bench on the synthesized and final netlists | every run, three random starts and all ones | 22 of 22 on the ECO's netlists with the cases of release 1.1 (22 of 22) | `gatesim` |
| Timing models against flat sign-off, every port group, both modes, every corner (hand-off) | at most 2 ps more and 15 ps less slack than sign-off; `clk` insertion within 5 ps of the mean arrival | +0.3 ps most optimistic, -14.5 ps most pessimistic (`res_ready` hold at SS); insertion plus the pin's arrival within 1.2 ps, on the views of release 1.1 (the same bounds on those of 1.0.1) | `make views` (integration notes, Models against sign-off) |
| Routing, DRC and LVS | no violation | routing 6 of 6, DRC 0 beyond the stock blocks' rules on the 216 windows drawn, LVS 7 of 7 (the same; on release 1.0.1's layout, 577 distinct windows of 1,080 over nine draws) | `routing`, `drc`, `lvs`; DRC draws in run records "Other draws of mutants and DRC windows" and "Release 1.0.1" |

## Using the repository

| Folder | Contents |
|---|---|
| `rtl/` | The design, one module per file, top `potomac` |
| `tb/` | The self-checking testbench and the SRAM simulation models |
| `model/` | The reference model and the case generator |
| `tests/cases/` | Test packets, configuration and expected results, generated by `model/make_cases.py` |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | One layout script a stage, with its settings in `flow/settings/` |
| `tools/` | The tool commands, the synthesis script and which tool runs each step (see `tools/README.rst`) |
| `scripts/` | The project's own checks and helper scripts |
| `signoff/` | The sign-off configurations of the release and its functional ECO, the locked limits and the open items |
| `eco/` | The functional ECO of release 1.1: the patches to a copy of the frozen RTL and testbench, the cases of release 1.1 and the ECO's notes |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |

You need the installed sign-off command `signoff`, the four tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` holds every
generated file and is not committed.

The test command, which CI runs, is

    bash .ci/run

It runs the lock, design, bench, coverage and mutant checks of the sign-off
command, the cases check and the lock, design and bench checks of the
functional ECO on its patched copy of the RTL, the flow through detailed
placement, the equivalence proof of the
placed netlist against the RTL, the early sign-off on the placed DEF, the
floorplan and scan check and the four-state reset check.

Other targets:

| Command | Result |
|---|---|
| `make place` | Synthesis through detailed placement in `build/potomac` |
| `make equivalence` | Proof that the placed netlist equals the RTL |
| `make route` | Clock tree, repair and routing |
| `make gds` | Fill, final database, DEF and GDS |
| `make views` | Hand-off views after `make signoff`, those of release 1.1 (the ECO's layout) in `build/eco/views` and those of release 1.0.1 in `build/potomac/views`: GDS, abstract LEF, Liberty of both modes at SS, TT and FF, netlist and scan chains, SPEF, SDC with the clock arrival resolved, IR maps, and the models' comparison with sign-off (integration notes, Hand-off views) |
| `make signoff` | The whole rebuild from a clean checkout: the release 1.0.1 layout and its whole sign-off run with the project's own checks, then the functional ECO on its database with the spare cells, and the ECO's whole sign-off run with the own checks; fails on a failed or unreadable run. `SIGNOFF_FLAGS` passes `--record` or `--release` |
| `make eco-rtl`, `make eco-bench`, `make eco-layout`, `make eco-image` | The functional ECO's patched RTL, its bench, its layout on the released database and its picture (`eco/README.rst`) |
| `make eco-spares`, `make eco-spares-image` | Spare cells for metal-only fixes on the ECO's layout, and a picture of their clusters ("Functional ECO of release 1.0.1", Spare cells and metal-only fixes; specification, Spare cells) |
| `make clock-tree`, `make clock-gate-share`, `make vt-share`, `make reset-x`, `make scan-shift` | The project's own checks, which `make signoff` runs on the final layout |
| `python3 model/make_cases.py --check` | Proof that the committed cases are current |

## Open items

- The integration notes give the figures of release 1.0.1's views. The views of
  release 1.1 passed the same check (models within +0.3 and -14.5 ps of sign-off,
  `clk` mean arrival 267.8 ps at SS against 267.3), but the notes' tables were
  not yet redrawn from them, and the layout picture and IR maps in `doc/` are
  those of release 1.0.1.
- The drc check draws 216 of the 1,080 windows of 10 um. The default draw and
  eight more (seeds 2 to 9) on the final layout covered 577 of 1,080 distinct
  windows, and found no marker beyond the stock blocks' rules. The rest of the
  die had no rule check beyond the router's.
- The ECO's [frozen] table lists the 36 slicer error registers whose logic
  changes. The ECO finds them by simulating the released and the new netlist on
  32,768 patterns, where the change shows in only one to three. A change that
  shows in still fewer patterns could hide a whole register, which only the
  sign-off equivalence would catch (`eco/README.rst`).
- The key of the ECO's patch step holds the checkout's absolute path, so a
  moved checkout runs the ECO again, and its new GDS then asks for a new
  sign-off run.
- The merged GDS holds the time at which it was written, so a new run of
  `make eco-layout` gives another GDS hash, and the ECO's views then ask for a
  new sign-off run.
- A dead data tone decides to the innermost point, so the error words cannot
  show the power that it lacks; the flatness words and the store show it. A
  tone whose estimate is small but not exactly 0 was not simulated.
- The core reset lost from the per-tone unit's store write (mutant 113 of
  seed 3) survives the core reset sweep, because the interface does not fix the
  cycle at which a core reset stops a sweep's writes.
- Two fabric-side changes made by hand (the core not setting `abandoned`, the
  slave not waiting for alignment) pass release 1.0.1's frozen testbench. The
  ECO's testbench catches the first with store reads held across a fabric
  reset, and the second only in the run reset_fabric_slow, whose 3 ns core
  clock is slower than the functional one (run record "Fabric reset over a
  held store read").
- Release 1.0.1's frozen testbench keeps its tolerances on the store's sum and
  image fields. The model now rounds them as the hardware does, and the ECO's
  testbench compares them exactly (run record "Exact store sums").
- The SRAM models carry no power, so the power and IR drop figures rest on the
  plan's estimates of 9 mW for each 256x256 and 5 mW for each 2048x39 SRAM.
- The capture region makes the capture SRAM nets about 15% longer than where
  the placer alone put the read registers (run record "Capture and the
  derotator over the capture SRAMs").
- The Liberty models read port hold up to 14.5 ps lower than sign-off
  (`res_ready` at SS), because the router's timer, in which they are written,
  takes one AO32x1 of that path 13.6 ps faster than sign-off's timer. They were
  compared at the constraints' port drivers and loads only.
- The split of the block's IR drop between M9 and M8 and the layers below is
  not measured, because the sign-off run gives voltages at the cell pins only.
- The project's clock-tree check covers `clk`. The `hclk` insertion and skew
  come from the views stage's timer session only.

Runs and their records are in `runs/`. The tools, their versions and which tool
runs each step are in `tools/README.rst`.
