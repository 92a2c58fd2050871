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

The placed cells of release 1.3, coloured by top-level unit and drawn by `make handoff-docs` from its views (the cells and their places are release 1.2's; release 1.2's picture is `doc/layout_1.2.png`). Capture and the derotator fill the strip above the six capture SRAMs in the west bay, by the capture pins. The FFT lies in the 60 um butterfly channel between its working memories, and the per-tone unit spreads from the north end of the channel toward the store's SRAMs in the east, whose logic lines their top edge. The sequencer, the registers, the summary and the AHB slave sit in the north strip. The white dots are the 48 clusters of spare cells, and grey marks the clock tree, the repair and port buffers, the tap columns and the end caps. A register takes its unit from the first level of its name. The logic that synthesis and repair left without a hierarchical name takes the unit of its nearest registers in the netlist, and the 16 of its 47,935 cells that reach no register are grey. Die 390.744 x 262.170 um.

## Release 1.3

Release 1.3 changes one rule of the flatness results: flat 0 now marks a
populated tone whose channel estimate is exactly 0, and every other populated
tone reads at least 1 in the store's flat field and in its term of summary
words 9 and 10. In release 1.2 an estimate under 22.6 LSB read flat 0 in the
store (under 11.3 LSB in word 9), as a dead tone does, so software had to read
coef as well. Every other result, every cycle count and every port stay as in
release 1.2.

The change is made in the metal layers alone, on release 1.2's final layout,
as a fix after tape-out would be. The RTL change is `eco/flat_floor.patch` on
the copy of release 1.2's RTL. `make metal-points` proves its two points in
release 1.2's final netlist and writes the patch in the spare kit's masters,
13 gates (`eco/metal_patch.tcl`). `make metal-layout` takes each gate from the
nearest free spare of its master, adds two spare buffers for far inputs, and
routes only the changed nets, on M2 to M4, with every wire and via of M5 to M9
held. No cell is added, removed, resized or moved, fill included, and `make
metal-masks` finds changes on M1 to M4 and V1 to V3 alone.
`signoff/potomac-metal.toml` judges the result against release 1.2's final DEF
in a [frozen] table that keeps the ports, pins, pin order, outline, clock tree,
base layers and M5 to M9 with V4 to V8. The release notes are in
`doc/release-1.3.rst`, and the integration notes' section "Release 1.3" tells
you what changes if you placed release 1.2.

Its status: signed off. A clean clone of the release commit aca5284, with
`build/` linked to a new, empty folder, ended `make signoff
SIGNOFF_FLAGS=--release` in **SIGNOFF PASS** with the release bars in all three
configurations: release 1.0.1's layout (`signoff/potomac.toml`, 29 checks
passed; frozen, antenna, rebuilt, levels and faults not applicable), release
1.2's (`signoff/potomac-eco.toml`, 30 checks passed) and the fix's
(`signoff/potomac-metal.toml`, 30 checks passed, frozen and record among them;
antenna, rebuilt, levels and faults not applicable). The lock passed in each,
and every own check passed on each layout, the scan flush through all 16 chains
(10,891 flops) among them. The stages rebuilt release 1.2's final DEF, GDS and
netlist with their hashes (`f1344182`, `7774bfac`, `7f0d78fa`) and the fix's
final DEF of the recorded run (`c66df38f`). `make views` and `make
handoff-docs` then passed and left `git status` clean, and on the same clone
`make b2-eco` rebuilt the derivative's final DEF, GDS and netlist with the same
hashes (run record "Release 1.3", release run). The recorded run on commit
2fd0522 had ended in SIGNOFF PASS as well, after a first run had failed drc on
one V1 corner-spacing marker of the patch's wiring, which the layout stage now
checks and routes again. The figures below come from the release run; they
equal the recorded run's.

| Target | Limit | Release 1.3 |
|---|---|---|
| Core clock setup, SS, `func` | 1.0 GHz | +31.1 ps, TNS 0 (release 1.2: +31.1 ps) |
| Hold, FF, `func` and `shift` | 8 ps uncertainty | +12.2 ps in both modes (+12.2 ps) |
| Scan shift, `shift` mode | 100 MHz | +4.53 ns setup at SS; all 16 chains flushed through 10,891 flops on the final netlist |
| Port budgets | as release 1.2 | constrained 19 of 19, sdc 21 of 21, exceptions 3 of 3, clocks 16 of 16 |
| `clk` insertion and skew | 350 ps and 80 ps | 285.0 and 33.5 ps at SS, 220.8 and 30.0 at TT, 187.3 and 29.2 at FF, as release 1.2 |
| SRAM clock pin slew, TT | 60 ps | 25.9 ps |
| SLVT share, gated share | 28%; 97% | 0.73% of 68,798 cells; 97.2% of 10,891 flops |
| Static IR drop, worse rail | 2.4% (3% at 1.25 times) | 11.05 mV, 1.58%; at 1.25 times, VDD 1.97% and VSS 1.56% |
| Power of the sustained run, TT | | 151.1 mW, 141.8 mW of it the SRAMs' estimates |
| Cycles per 4,096-point symbol, error floor | 1.02 x (8,192 + 24,576 / B); -50 dB | 32,983 at B = 1 (1.0066); -62.94 dB |
| Coverage, mutants | 90%; 85% and 70% | 98.6% and 96.7%; 93.3% and 85% |
| Frozen against release 1.2 | no cell added, removed, resized or moved; held layers unchanged | 0, 0, 0, 0; 62 nets rerouted; M5 to M9 and V4 to V8 unchanged |
| Routing, DRC, LVS | no violation | routing 6 of 6, DRC 0 beyond the stock rules on the default draw, and on seeds 2 and 3, which with it hold every area that the fix adds; LVS 7 of 7 |
| Timing models against sign-off | +2 and -15 ps; insertion within 5 ps | +0.3 ps most optimistic, -14.5 ps most pessimistic, as release 1.2's; each port group within 1.0 ps of release 1.2's models; `clk` insertion plus the pin's arrival within 1.4 ps; the abstract equals release 1.2's |

## Release 1.2

Release 1.2 is signed off. A clean clone of the release commit 36c75d0, with
`build/` linked to a new, empty folder, ended `make signoff
SIGNOFF_FLAGS=--release` in **SIGNOFF PASS** with the release bars in both of
its configurations: release 1.0.1's layout (`signoff/potomac.toml`, 29 checks
passed; frozen, antenna, rebuilt, levels and faults not applicable) and the
ECO with the spare cells on it (`signoff/potomac-eco.toml`, 30 checks passed,
the frozen and record checks among them; antenna, rebuilt, levels and faults
not applicable). The ECO's figures had moved, so they were recorded first by a
`--record` run of its configuration on another build of the same commit. The
lock passed in both, and every own check passed on both layouts. `make views`
then rebuilt no layout stage, wrote every hand-off view of both, loaded each
back and compared the timing models with sign-off, and `make handoff-docs`
wrote the committed tables and pictures byte for byte. `signoff/pending` is
empty (run record "Release 1.2"). Later commits add the two-butterfly
derivative, move the ECO's point proofs to the team's equivalence tool (the
same patch by hash), add the case small_estimates to the ECO's testbench, run
the floorplan check and the views load-back check in the layout tool (the same
verdicts and generated tables), colour the layout picture by unit, and release
the derivative. Its release commit 20a5022 rebuilt release 1.2's final files
with the same hashes, and `make signoff SIGNOFF_FLAGS=--release` passed both
configurations there again.

Release 1.2 is release 1.1 made ready for a metal-only fix. The dead-neighbor
change of release 1.1 is now a patch of 62 cells at two proven points of the
released netlist, where release 1.1 copied the whole cones of 36 registers
(1,587 cells added, 709 removed). 48 clusters of spare cells (2,064 cells with
their tie cells, 3.1% of the logic cells) stand in free sites of the routed
layout, with their inputs tied and their outputs open, and no released cell
moved. The same commit rebuilds the same final DEF, GDS, netlist and
parasitics in any folder, and the integration notes' tables, the layout picture
and the IR maps are generated from the views of the released layout. The
ECO's testbench holds store reads across a fabric reset and compares the
store's sum and image fields exactly.

The RTL and the layout scripts of release 1.0.1 stay frozen, and `make` still
rebuilds its database (the same final DEF as release 1.0, by hash). Every
change is a patch in `eco/` or a script on the released routed database, judged
by the ECO's sign-off configuration `signoff/potomac-eco.toml`
(`eco/README.rst`). The views of release 1.2 are those of the ECO's layout with
the spares, in `build/eco/views`. The release notes are in
`doc/release-1.2.rst` (and those of 1.1, 1.0.1 and 1.0 before it), and the
integration notes in `doc/integration.rst` tell you how to place and connect
the block.

## Targets and results

The figures are those of release 1.2, the ECO's layout with the spare cells,
from the release run of commit 36c75d0 (a clean clone with an empty build
folder, `make signoff SIGNOFF_FLAGS=--release`, run record "Release 1.2"),
unless the row names another run. Where release 1.0.1's layout differs, its
figure follows in brackets; that layout is the closure build of commit 5d3c5f3
(run record "Closure sign-off"), which every release run since has rebuilt with
the same final DEF by hash and the same figures. The sign-off command is the
project's sign-off, and only SIGNOFF PASS is signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, `func` | 1.0 GHz, 30 ps uncertainty, 5% OCV | +31.1 ps worst, TNS 0, from a phasor register to the equalizer's rotation product (+31.6 ps, the same path) | `slack` |
| Hold, FF, `func` and `shift` | 8 ps uncertainty | +12.2 ps at FF in both modes (store bus data to a scan input) | `slack` |
| Fabric clock `hclk`, asynchronous | 500 MHz | met within the setup figure above | `slack` |
| Scan shift, `shift` mode | 100 MHz | +4.53 ns setup at SS, hold +12.2 ps at FF | `slack` |
| Port budgets from the mean clock arrival | capture 400 ps, results 500 ps, AHB and irq 1.0 ns | constrained 19 of 19, sdc 21 of 21, exceptions 3 of 3, clocks 16 of 16 | sign-off checks of both layouts |
| Core-clock insertion delay, registers and SRAM clock pins | 350 ps at every corner (320 ps aimed) | 285.0 ps at SS, 220.8 at TT, 187.3 at FF (284.9, 220.8, 187.3) | own check `make clock-tree` |
| Core-clock skew, registers and SRAM clock pins | 80 ps at every corner | 33.5 ps at SS, 30.0 at TT, 29.2 at FF (33.4, 30.0, 29.2) | own check `make clock-tree` |
| SRAM clock pin slew at TT (design review, finding 10) | 60 ps | 25.9 ps worst (30.3 at SS, 24.0 at FF) | own check `make clock-tree` |
| Clock gating | every register group that holds on most cycles | 97.2% of 10,891 flops behind a gate, the 48 spare flops with tied clocks left out (79.5% before the clock gates were added) | own check `make clock-gate-share` |
| SLVT share of cells | 28% at most | 0.73% of 68,798 cells with the 2,064 spare and tie cells counted, the clock tree's buffers (LVT 21.99%, RVT 77.28%) (0.75% of 66,672) | own check `make vt-share` |
| Static IR drop per rail at the sustained run's power | 2.4% (3% at 1.25 times that power) | VDD 11.1 mV, 1.58%, the worse rail. At 1.25 times that power, VDD 13.81 mV (1.97%) and VSS 10.90 mV (1.56%), in the maps `doc/ir_vdd.png` and `doc/ir_vss.png` | `ir`; own check `make ir-map` |
| Power of the sustained run, TT | none (input to the drop limit) | 151.1 mW, of which 141.8 mW are the SRAMs' estimates (151.1 mW; 153.3 mW before the clock gates) | `power` |
| Sustained run, cycles per 4,096-point symbol | 1.02 x (8,192 + 24,576 / B) | 32,983 at B = 1, ratio 1.0066 | bench, `goals` |
| Error floor on a clean 4096-QAM packet | -50 dB or lower | -62.94 dB | bench, `goals` |
| Center-tone reading of a clean packet (leakage floor) | at most 4 counts (-93.4 dBc), from the specification | 0 counts (under -99.4 dBc) | bench, case `center` |
| Synthesized cells | Plan: about 50,000 cells, restated at the first synthesis as 57,500 at B = 1 (specification, Units). Sign-off bar: 150,000, which is 1.5 x the limits file's `cells` setting of 100,000 | 59,079 for the patched RTL (59,075); the patch adds 62 placed cells and removes none, and the spares add 2,064 | `size`, `frozen` |
| Die outline, fixed at freeze | 102,390 to 102,490 um^2 | 102,441 um^2 (390.744 x 262.170 um), kept by the ECO with every pin and every released cell's place | `goals`, `frozen` |
| Starting utilization, cells and macros over the core | 52% | 52.0% at the floorplan; 53.2% with the patch and the spares in the sign-off run | floorplan stage, `placement` |
| Coverage, lines and branches | 90% | 98.6% and 96.7% on the patched RTL (the same on the frozen RTL) | `coverage` |
| Mutants caught, all and control | 85% and 70% | 93.3% (28 of 30) and 85% (17 of 20) on the default draw, on the patched and on the frozen RTL. Seeds 1 to 5 on the frozen RTL: 90% to 100% and 85% to 95%, every draw passes (run record "Six draws of mutants on the final tests") | `mutants` |
| Bench on the synthesized and final netlists | every run, three random starts and all ones | 24 of 24 on the ECO's netlists with the cases of release 1.2 (22 of 22) | `gatesim` |
| Timing models against flat sign-off, every port group, both modes, every corner (hand-off) | at most 2 ps more and 15 ps less slack than sign-off; `clk` insertion within 5 ps of the mean arrival | +0.3 ps most optimistic, -14.5 ps most pessimistic (`res_*` inputs hold at SS); insertion plus the pin's arrival within 1.4 ps, on the views of release 1.2 (the same bounds on those of 1.0.1) | `make views`, `make handoff-docs` (integration notes, Models against sign-off) |
| Routing, DRC and LVS | no violation | routing 6 of 6, DRC 0 beyond the stock blocks' rules on the 216 windows drawn, LVS 7 of 7 (the same; on release 1.0.1's layout, 577 distinct windows of 1,080 over nine draws) | `routing`, `drc`, `lvs`; DRC draws in run records "Other draws of mutants and DRC windows" and "Release 1.0.1" |

## Two-butterfly derivative

The derivative `potomac_b2` is release 1.2's function with two butterflies,
the count that the requirements plan. It measures a 4,096-point symbol in
20,695 cycles instead of 32,983, and a four-pass packet in 225,076 instead of
345,908, at the same 1.0 GHz. Its RTL is the frozen RTL with the ECO's
patches and `derivative/two_butterflies.patch`, which sets the top's default
to 2. It is laid out by the release's scripts in `build/potomac_b2`, with its
own numbers in `flow/settings/potomac_b2.tcl` (the outline from its first
synthesis, a 63.8 um butterfly channel, the capture SRAMs flipped so that
their data pins face the capture logic, spare cells placed before the clock
tree, a placement that keeps to the router's capacity, and port budgets also
timed against the register that sign-off takes at each corner), and judged by
`signoff/potomac_b2.toml` (specification, Two-butterfly derivative). Its
release notes are in `doc/release-b2-1.0.rst`, and the integration notes'
section "Two-butterfly derivative" tells you how it differs from release 1.2
in place.

Its status: released as "Two-butterfly derivative release 1.0". A clean clone
of the release commit 20a5022, with `build/` linked to a new, empty folder,
ended `make b2-signoff SIGNOFF_FLAGS=--release` in **SIGNOFF PASS** with the
release bars (29 checks passed, the record check among them; frozen, antenna,
rebuilt, levels and faults not applicable), and every own check passed.
`make b2-release-views` then rebuilt no layout stage and passed its check, and
`make handoff-docs-b2` rewrote the committed files byte for byte. The figures
had moved from the recorded row, so they were recorded first by a `--record`
run on the build of commit 53342d4, whose layout is the same by hash (run
record "Two-butterfly derivative: whole sign-off runs"). On the same
clone, `make signoff SIGNOFF_FLAGS=--release` then passed both configurations
of release 1.2 with every own check, with the same final DEF, GDS and netlists
by hash. The
figures below come from the release run, and the table above stays release
1.2's.

Its placed cells, coloured by unit as above, are drawn in `doc/layout_b2.png`
by `make handoff-docs-b2` from its views. Die 394.578 x 264.600 um.

| Target | Limit | Measured |
|---|---|---|
| Butterflies | exactly 2 | 2 |
| Die outline | 104,355 to 104,455 um^2 | 104,405 um^2 (394.578 x 264.600 um), core 390.258 x 260.280 um, 52.0% at the floorplan, 53.0% in the sign-off run |
| Core clock setup, SS | 1.0 GHz | +36.4 ps, TNS 0, inside the per-tone unit |
| Hold, FF, both modes | 8 ps uncertainty | +10.6 ps, a register-to-register path; +25.7 ps at the capture and result inputs |
| Scan shift | 100 MHz | +4.53 ns setup at SS |
| Port budgets | as the release | constrained, sdc, exceptions and clocks passed |
| `clk` insertion and skew, registers and SRAM clock pins | 350 ps and 80 ps | 289.3 ps and 46.0 ps at SS (227.0 and 41.6 at TT, 193.5 and 38.9 at FF) |
| SLVT share | 28% | 0.70% of 74,763 cells |
| Clock gating | | 97.3% of 11,354 flops |
| Static IR drop per rail | 2.4% (3% at 1.25 times) | 11.84 mV, 1.69%; at 1.25 times, VDD 2.11% and VSS 1.94% |
| Power of the sustained run, TT | | 153.8 mW, 141.9 mW of it the SRAMs' estimates |
| Cycles per 4,096-point symbol | 1.02 x (8,192 + 24,576 / 2) | 20,695, ratio 1.0105 |
| Error floor | -50 dB | -62.94 dB |
| Synthesized cells | 150,000 | 64,628; 74,763 placed, with 2,322 spare and tie cells |
| Coverage, mutants | 90%; 85% and 70% | 98.6% and 96.7%; 90% and 85% |
| Global-route overflow | none before detailed routing | none on either global route of the routing stage |
| Routing, DRC, LVS | no violation | passed; DRC 0 beyond the stock rules on the default draw and on seeds 29, 4 and 14, which together hold every spare and tie cell |
| Timing models against sign-off | as the release | +0.4 ps most optimistic (`ahb_*` outputs hold at FF), -5.4 ps most pessimistic (`ahb_*` inputs setup at SS); insertion plus the pin's arrival within 3.5 ps of the mean arrival |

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
| `signoff/` | The sign-off configurations of release 1.0.1, its functional ECO (release 1.2), the metal-only fix (release 1.3) and the two-butterfly derivative, the locked limits and the open items |
| `derivative/` | The two-butterfly derivative's patch to the top and its design file |
| `eco/` | The functional ECO of releases 1.1 and 1.2 and the metal-only fix of release 1.3: the patches to a copy of the frozen RTL and testbench, the cases of each (`eco/cases/`, `eco/floor_cases/`), the fix's patch in spare cells (`eco/metal_patch.tcl`, generated), two hand-made fabric-side changes for the bench (`eco/mutants/`, never built) and the notes |
| `doc/` | Specification, interface, design review, integration notes and release notes, those of the two-butterfly derivative in `doc/release-b2-1.0.rst`; `doc/handoff/`, `doc/layout.png` and the IR maps (release 1.3's) and `doc/handoff_1.2/` with release 1.2's pictures are generated by `make handoff-docs`, and `doc/handoff_b2/` and the derivative's pictures by `make handoff-docs-b2` |
| `runs/` | The table of runs and a record of each run that decided something |

You need the installed sign-off command `signoff`, the four tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with NumPy, the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and for the decap figures
ngspice with the ASAP7 kit's cell netlists and models under `$PDK_ROOT/asap7`.
`build/` holds every generated file and is not committed.

The test command, which CI runs, is

    bash .ci/run

It runs the lock, design, bench, coverage and mutant checks of the sign-off
command, the cases check and the lock, design and bench checks of the
functional ECO and of the metal-only fix on their patched copies of the RTL,
the flow through detailed
placement, the equivalence proof of the
placed netlist against the RTL, the early sign-off on the placed DEF, the
floorplan and scan check and the four-state reset check. Beside them it runs
the derivative's lock, design and bench checks, its flow through detailed
placement, its equivalence proof, its early sign-off and its floorplan and
scan check.

Other targets:

| Command | Result |
|---|---|
| `make place` | Synthesis through detailed placement in `build/potomac` |
| `make equivalence` | Proof that the placed netlist equals the RTL |
| `make route` | Clock tree, repair and routing |
| `make gds` | Fill, final database, DEF and GDS |
| `make views` | Hand-off views after `make signoff`, those of release 1.3 (the metal-only fix) in `build/metal/views`, those of release 1.2 (the ECO's layout with the spares) in `build/eco/views` and those of release 1.0.1 in `build/potomac/views`: GDS, abstract LEF, Liberty of both modes at SS, TT and FF, netlist and scan chains, SPEF, SDC with the clock arrival resolved, IR maps, DEF, and the models' comparison with sign-off (integration notes, Hand-off views) |
| `make handoff-docs` | After `make views`: the integration notes' generated tables in `doc/handoff/`, the README's layout picture and `doc/ir_vdd.png` and `doc/ir_vss.png`, from release 1.3's views in `build/metal/views`, and release 1.2's in `doc/handoff_1.2/` and the pictures with the suffix `_1.2` from `build/eco/views` |
| `make handoff-docs-b2` | After `make b2-release-views`: the two-butterfly derivative's generated tables in `doc/handoff_b2/` (pins, scan chains, clock arrival, insertion, IR drop and models), its layout picture `doc/layout_b2.png` and `doc/ir_vdd_b2.png` and `doc/ir_vss_b2.png`, from the views in `build/potomac_b2/views` |
| `make b2-route-overflow`, `make b2-hold-trace` | The routing stage's global-route overflow by unit, layer and strap, and the hold paths of the capture and result inputs at FF with both clocks expanded (`HOLD_STAGE`, `HOLD_PARASITICS`), on the derivative or, without `b2-`, on the release build |
| `make signoff` | The whole rebuild from a clean checkout: the release 1.0.1 layout and its whole sign-off run with the project's own checks, then the functional ECO on its database with the spare cells and the ECO's whole sign-off run, then the metal-only fix of release 1.3 on that database and its whole sign-off run, each with the own checks; fails on a failed or unreadable run. `SIGNOFF_FLAGS` passes `--record` or `--release` |
| `make eco-rtl`, `make eco-bench`, `make eco-points`, `make eco-layout`, `make eco-image` | The functional ECO's patched RTL, its bench, its proven points of change and patch, its layout on the released database and its picture (`eco/README.rst`) |
| `make eco-points-bad-inputs` | The point proofs on twelve bad inputs, each of which must stop them (`eco/README.rst`, Points of change) |
| `make eco-spares`, `make eco-spares-image` | Spare cells for metal-only fixes on the ECO's layout, and a picture of their clusters ("Functional ECO of release 1.0.1", Spare cells and metal-only fixes; specification, Spare cells) |
| `make decap-figures`, `make b2-decap-figures` | Decap cells by master and their capacitance between VDD and VSS at TT, SS and FF, on the ECO's layout before and after the spares with the report of removed fill checked against both, or on the derivative's final layout alone (specification, Spare cells) |
| `make b2-<stage>`, `make b2-signoff`, `make b2-release-views` | Any stage of the flow on the two-butterfly derivative in `build/potomac_b2`, its whole sign-off run with the own checks, and its views |
| `make metal-rtl`, `make metal-bench`, `make metal-bench-old-cases` | Release 1.3's patched RTL and testbench, its bench with the floor cases, and the orders run on release 1.2's cases, which must fail on the floored fields alone |
| `make metal-points`, `make metal-points-bad-inputs`, `make metal-patch-timing` | The fix's proven points and its patch in the spare kit's masters, the proofs on nine bad inputs, and a timing trial of the patch on the nearest spares (`eco/README.rst`, Release 1.3 points) |
| `make metal-layout`, `make metal-masks`, `make metal-signoff` | The fix's metal-only layout on release 1.2's final database, the layer-by-layer comparison of the two GDS files, and release 1.3's whole sign-off run with the own checks |
| `make unit-cells` | Each top-level unit synthesized alone at one and two butterflies |
| `make clock-tree`, `make clock-gate-share`, `make vt-share`, `make reset-x`, `make scan-shift` | The project's own checks, which `make signoff` runs on the final layout |
| `python3 model/make_cases.py --check` | Proof that the committed cases are current |

## Open items

- The drc check draws 216 of the 1,080 windows of 10 um. The default draw and
  eight more (seeds 2 to 9) on release 1.0.1's layout covered 577 of 1,080
  distinct windows, and found no marker beyond the stock blocks' rules. On
  release 1.2's layout the default draw and seeds 2 and 3 drew every one of the
  2,064 spare and tie cells and the 62 patch cells, and 354 distinct windows,
  with no marker beyond those rules (run record "DRC windows over the spare
  cells and the patch of release 1.2"). The rest of the die had no rule check
  beyond the router's. On the derivative's final layout the default draw and
  seeds 29, 4 and 14, picked by the windows that seeds 2 to 30 draw, hold every
  one of its 2,322 spare and tie cells, with no marker beyond those rules
  (run record "Derivative: DRC windows over the spare cells").
- The ECO's points of change and the 36 patched error registers are proven
  with the team's equivalence tool in `scripts/eco_points.py`, and the patch is
  the release's by hash (run record "Point proofs in the equivalence tool").
  These proofs are combinational, with register outputs as inputs. The tool
  was also run on the whole released netlist, `13_spares.v`, against the
  patched RTL (`tools/equiv.sh`, 20 s) and found it equivalent. On release
  1.0.1's unpatched netlist against the same RTL it ended inconclusive after
  1,389 s rather than with a counterexample, which the script reports as a
  failure. The sign-off equivalence passes on the released layout and is the
  check of record. The whole-netlist run is not part of `make signoff`.
  In a build made before that move, `make eco-points` reruns, and so do
  `eco-layout` and the stages after it, whose keys hold the points stage's key.
- Release 1.3's layout stage checks the changed nets' V1 cuts corner to corner,
  a rule of the deck that the router lacks, after the first whole run of the
  fix failed on one such pair. The same rule for V2 and V3 is not checked by
  the stage. The drc check's default draw and seeds 2 and 3 on the fix's
  layout hold every one of the 944 areas that the fix adds to M1 to M4 and V1
  to V3 and all 15 spares that it took, with no marker beyond the stock rules
  (`scripts/drc_changes.py`, run record "Release 1.3", DRC draws over the
  patch); the spacing from an added shape to one beyond its window's reach is
  judged only where another drawn window holds both.
- Release 1.3's routed patch changes M4 as well as M1 to M3, because the patch
  lost 8.5 ps of setup on M2 and M3 alone. The layout tool's wiring check
  reports 24 dead-end stubs on the tie nets that the taken spares left, which
  are neither opens nor shorts.
- The fix's testbench runs ahb and malformed as one run, because the sign-off
  command takes twelve runs at most and the run flat_floor is the thirteenth
  test. The gate-level bench ran in the sign-off run's gatesim only.
- `make metal-points`, and the fix's layout targets behind it, read release
  1.2's final files and the parasitics of its sign-off run, which only `make
  signoff` writes, in its second configuration, and make does not build them as
  prerequisites. On an empty build folder `make metal-layout` stops on the
  missing files; run `make signoff`, which builds them in order, first.
- The summary floor's point is the data input of `flat_value_4[0]`, which needs
  no search and is proven only by the endpoint proof, as are the patch's gates.
- The sign-off command writes the date of each run into its SPEF. The project
  keys its stages and copies the views' parasitics without that line, so only
  the SPEF in the sign-off output folder differs from run to run.
- The spare cells cost 0.5 ps of setup (+31.6 to +31.1 ps), because the router
  moved wires of nets next to the new cells. The loss was not traced to a net.
- A dead data tone decides to the innermost point, so the error words cannot
  show the power that it lacks; the flatness words and the store show it. In
  release 1.2 an estimate of a few LSB also reads flatness 0, and only its
  coefficient tells it from a dead tone; release 1.3 floors such a tone at 1.
  The ECO's testbench compares such estimates exactly in the case
  small_estimates, which keeps to the two axes (run record "Small channel
  estimates"), and the fix's testbench the floor cases.
- The core reset lost from the per-tone unit's store write (mutant 113 of
  seed 3) survives the core reset sweep. Its extra write lands at the fourth
  `clk` edge after `rst_n` falls, and the interface lets a sweep's writes go on
  for up to 4 cycles.
- Two fabric-side changes made by hand (the core not setting `abandoned`, the
  slave not waiting for alignment) pass release 1.0.1's frozen testbench. The
  ECO's testbench catches the first with store reads held across a fabric
  reset, and the second only in the run reset_fabric_slow, whose 3 ns core
  clock is slower than the functional one. At the functional clocks the core's
  early copy of the fabric reset hides the second, which then only changes the
  number of wait states (run record "Fabric reset over a held store read").
- Release 1.0.1's frozen testbench keeps its tolerances on the store's sum and
  image fields. The model now rounds them as the hardware does, and the ECO's
  testbench compares them exactly (run record "Exact store sums"). The
  flatness field keeps its allowance of 3% plus one step.
- The SRAM models carry no power, so the power and IR drop figures rest on the
  plan's estimates of 9 mW for each 256x256 and 5 mW for each 2048x39 SRAM.
- The capture region makes the capture SRAM nets about 15% longer than where
  the placer alone put the read registers (run record "Capture and the
  derotator over the capture SRAMs").
- The Liberty models read port hold up to 14.5 ps lower than sign-off
  (`res_*` inputs at SS), because the router's timer, in which they are
  written, takes one AO32x1 of that path 13.6 ps faster than sign-off's timer.
  They were compared at the constraints' port drivers and loads only.
- The power shares in the integration notes are copied from the sign-off
  report by hand; the other figures there come from `make handoff-docs`.
- The split of the block's IR drop between M9 and M8 and the layers below is
  not measured, because the sign-off run gives voltages at the cell pins only.
- The project's clock-tree check covers `clk`. The `hclk` insertion and skew
  come from the views stage's timer session only.

- The derivative's worst hold margin is +10.6 ps at FF on a register path,
  1.6 ps under release 1.2's, which the repair margins set. Its flow also
  times the port budgets against the reference register that sign-off takes
  at each corner (run record "Derivative: hold at the capture and result
  inputs"). Release 1.2 was not rebuilt with that setting, so whether its
  +12.2 ps would move is not known.
- The derivative's placement at a density of 0.70 with the router's capacity
  removed its global-route overflow and cost 17 ps of setup against the dense
  placement (+36.4 against +53.4 ps). The last edge moved between trials, so
  the margin to overflow is small (run record "Derivative: global-route
  overflow in the butterfly channel").
- The derivative's views name the cell `potomac` and its libraries as release
  1.2's views do, so one design can hold only one of the two blocks.
- The derivative's spares lie up to 193.5 um from the few logic cells of tiles
  under the floor of 150 cells (median 10.0 um), as on the release.

Runs and their records are in `runs/`. The tools, their versions and which tool
runs each step are in `tools/README.rst`.
