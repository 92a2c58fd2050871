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

The placed cells of release 1.0 (build of commit 5d3c5f3, `make image`): the six capture SRAMs in the west bay with capture and the derotator in the strip above them by the capture pins, the working memories around the 60 um butterfly channel in the centre, the per-tone store in the east with its 12 um pin channel, and the other logic in the north strip and the butterfly channel. Die 390.744 x 262.170 um.

## Release 1.0

Release 1.0 is signed off. A clean clone of the release commit 603883d, with
`build/` linked to a new, empty folder, ended `make signoff
SIGNOFF_FLAGS=--release` in **SIGNOFF PASS** with the release bars (28 checks
passed; lock, frozen, antenna, rebuilt, levels and faults not applicable), and
every own check passed. `make views` then built and loaded back every
hand-off view. `signoff/pending` is empty (run record "Release 1.0").

The release notes are in `doc/release-1.0.rst`, and the integration notes in
`doc/integration.rst` tell you how to place and connect the block.

## Targets and results

Every figure comes from the closure build of commit 5d3c5f3 (a clean clone with
an empty build folder, `make signoff SIGNOFF_FLAGS=--record`, run record
"Closure sign-off" in `runs/`) unless the row names another run. The release
run of commit 603883d rebuilt the same layout from an empty build folder
(the same final DEF, by hash) with `SIGNOFF_FLAGS=--release`. The sign-off
command is the project's sign-off, and only SIGNOFF PASS is signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, `func` | 1.0 GHz, 30 ps uncertainty, 5% OCV | +31.6 ps worst (phasor register to the equalizer's rotation product), TNS 0 | closure run, `slack` |
| Hold, FF, `func` and `shift` | 8 ps uncertainty | +12.2 ps at FF in both modes (store bus data to a scan input) | closure run, `slack` |
| Fabric clock `hclk`, asynchronous | 500 MHz | met within the setup figure above | closure run, `slack` |
| Scan shift, `shift` mode | 100 MHz | +4.53 ns setup at SS, hold +12.2 ps at FF | closure run, `slack` |
| Port budgets from the mean clock arrival | capture 400 ps, results 500 ps, AHB and irq 1.0 ns | constrained 19 of 19, sdc 21 of 21, exceptions 3 of 3, clocks 16 of 16 | closure run |
| Core-clock insertion delay, registers and SRAM clock pins | 350 ps at every corner (320 ps aimed) | 284.9 ps at SS, 220.8 at TT, 187.3 at FF | own check `make clock-tree`, closure run |
| Core-clock skew, registers and SRAM clock pins | 80 ps at every corner | 33.4 ps at SS, 30.0 at TT, 29.2 at FF | own check `make clock-tree`, closure run |
| SRAM clock pin slew at TT (design review, finding 10) | 60 ps | 25.9 ps worst (30.3 at SS, 24.0 at FF) | own check `make clock-tree`, closure run |
| Clock gating | every register group that holds on most cycles | 97.2% of 10,891 flops behind a gate (79.5% before) | own check `make clock-gate-share`, closure run |
| SLVT share of cells | 28% at most | 0.75% of 66,672 cells, the clock tree's buffers (LVT 19.50%, RVT 79.74%) | own check `make vt-share`, closure run |
| Static IR drop per rail at the sustained run's power | 2.4% (3% at 1.25 times that power) | VDD 11.1 mV, 1.58%; VSS 8.72 mV, 1.25%. At 1.25 times that power, VDD 13.81 mV (1.97%) and VSS 10.90 mV (1.56%), in the maps `doc/ir_vdd.png` and `doc/ir_vss.png` | closure run, `ir`; maps from `make views` |
| Power of the sustained run, TT | none (input to the drop limit) | 151.1 mW, of which 141.7 mW are the SRAMs' estimates (153.3 mW before the clock gates) | closure run, `power` |
| Sustained run, cycles per 4,096-point symbol | 1.02 x (8,192 + 24,576 / B) | 32,983 at B = 1, ratio 1.0066 | bench, `goals` |
| Error floor on a clean 4096-QAM packet | -50 dB or lower | -62.94 dB | bench, `goals` |
| Center-tone reading of a clean packet (leakage floor) | at most 4 counts (-93.4 dBc), from the specification | 0 counts (under -99.4 dBc) | bench, case `center` |
| Synthesized cells | Plan: about 50,000 cells, restated at the first synthesis as 57,500 at B = 1 (specification, Units). Sign-off bar: 150,000, which is 1.5 x the limits file's `cells` setting of 100,000 | 59,075 (synthesis log: 59,089 with its own count) | closure run, `size` |
| Die outline, fixed at freeze | 102,390 to 102,490 um^2 | 102,441 um^2 (390.744 x 262.170 um) | closure run, `goals` |
| Starting utilization, cells and macros over the core | 52% | 52.0% at the floorplan | floorplan stage, `placement` |
| Coverage, lines and branches | 90% | 98.6% and 96.7% | closure run and CI, `coverage` |
| Mutants caught, all and control | 85% and 70% | 90% (27 of 30) and 85% (17 of 20) on the default draw. Other draws: run record "Other draws of mutants and DRC windows" | closure run and CI, `mutants` |
| Bench on the synthesized and final netlists | every run, three random starts and all ones | 22 of 22 | closure run, `gatesim` |
| Routing, DRC and LVS | no violation | routing 6 of 6, DRC 0 beyond the stock blocks' rules on the 216 windows drawn, and on 439 distinct windows of 1,080 over five draws, LVS 7 of 7 | closure run; DRC draws in run record "Other draws of mutants and DRC windows" |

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
| `signoff/` | The sign-off configuration, its locked limits and the open items |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |

You need the installed sign-off command `signoff`, the four tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` holds every
generated file and is not committed.

The test command, which CI runs, is

    bash .ci/run

It runs the lock, design, bench, coverage and mutant checks of the sign-off
command, the flow through detailed placement, the equivalence proof of the
placed netlist against the RTL, the early sign-off on the placed DEF, the
floorplan and scan check and the four-state reset check.

Other targets:

| Command | Result |
|---|---|
| `make place` | Synthesis through detailed placement in `build/potomac` |
| `make equivalence` | Proof that the placed netlist equals the RTL |
| `make route` | Clock tree, repair and routing |
| `make gds` | Fill, final database, DEF and GDS |
| `make views` | Hand-off views after `make signoff`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist and scan chains, SPEF, SDC with the clock arrival resolved, IR maps (integration notes, Hand-off views) |
| `make signoff` | The whole rebuild from a clean checkout and the whole sign-off run with the project's own checks; fails on a failed or unreadable run. `SIGNOFF_FLAGS` passes `--record` or `--release` |
| `make clock-tree`, `make clock-gate-share`, `make vt-share`, `make reset-x`, `make scan-shift` | The project's own checks, which `make signoff` runs on the final layout |
| `python3 model/make_cases.py --check` | Proof that the committed cases are current |

## Open items

- The drc check draws 216 of the 1,080 windows of 10 um. The default draw and
  four more (seeds 2 to 5) on the final layout covered 439 of 1,080 distinct
  windows, and found no marker beyond the stock blocks' rules. The rest of the
  die had no rule check beyond the router's.
- Mutants of other draws: seeds 1 to 5 pass. Seed 1 caught 25 of 30 in all
  logic (83.3%, under the 85% bar) until the phasor case (run record "Surviving
  mutants of six draws and reset sweeps"). The core reset lost from the
  per-tone unit's store write (seed 3) passes the core reset sweep, because the
  interface does not fix the cycle at which a reset stops a sweep's writes.
- After a 2x LTF, an odd tone next to a dead even tone (estimate exactly 0)
  averages that 0 with its other neighbor, so its estimate is halved and its
  flatness reads 6 dB low. This is a known limitation, because skipping a dead
  neighbor needs a change of the RTL. The case dead_ltf2x holds the behavior
  as built, and the interface specification (Dead tones) gives what the block
  reports.
- The SRAM models carry no power, so the power and IR drop figures rest on the
  plan's estimates of 9 mW for each 256x256 and 5 mW for each 2048x39 SRAM.
- The capture region makes the capture SRAM nets about 15% longer than where
  the placer alone put the read registers (run record "Capture and the
  derotator over the capture SRAMs").
- The Liberty models are up to 21 ps optimistic on port setup and 10 ps on
  port hold at SS against the layout's own port timing (integration notes,
  Hand-off views). They cover the functional mode only.
- The split of the block's IR drop between M9 and M8 and the layers below is
  not measured, because the sign-off run gives voltages at the cell pins only.
- The project's clock-tree check covers `clk`. The `hclk` insertion and skew
  come from the views stage's timer session only.

Runs and their records are in `runs/`. The tools, their versions and which tool
runs each step are in `tools/README.rst`.
