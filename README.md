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

The placed cells of release 1.4, coloured by top-level unit and drawn by `make handoff-docs` from its views. Capture and the derotator fill the strip above the six capture SRAMs in the west bay, by the capture pins. The FFT lies in the 60 um butterfly channel between its working memories, and the per-tone unit spreads from the north end of the channel toward the store's SRAMs in the east, whose logic lines their top edge. The sequencer, the registers, the summary and the AHB slave sit in the north strip. The white dots are the 46 clusters of spare cells, and grey marks the clock tree, the repair and port buffers, the tap columns and the end caps. A register takes its unit from the first level of its name. The logic that synthesis and repair left without a hierarchical name takes the unit of its nearest registers in the netlist, and the 7 of its 47,487 cells that reach no register are grey. Die 390.744 x 262.170 um.

## Release 1.4

Release 1.4 makes summary word 3 the exact error power sum of the last pass
for every legal input. Each data symbol's error sum now reaches the summary in
all 46 bits, and the pass's total is kept in 52 bits, which hold 64 symbols of
4,096 tones at the largest error. Release 1.3 clipped each symbol at 2^40 - 1
and kept 46 bits of the total, so a packet with large errors (QPSK with an
EQ_GAIN far above the value that maps it onto the grid, for example) read low
in word 3 with the saturation flag clear. Every other result, cycle count and
port behaves as in release 1.3 (specification, Exact error sum).

The RTL change is `eco/exact_error.patch`, applied after release 1.3's patches
to the copy of the frozen RTL, and the testbench's is
`eco/exact_error_bench.patch`, whose run error_sum puts each symbol past 2^40
and word 3 past 2^46 and compares the whole summary and store exactly. `make
exact-bench-old-rtl` shows that run failing on word 3 alone on release 1.3's
RTL. The release is laid out anew from that copy by the release's scripts in
`build/exact`, with the spare cells placed before the clock tree and the ECO
stage's step that brings in the SRAM clock pins that end the tree
(`flow/settings/potomac_exact.tcl`), and judged by `signoff/potomac-exact.toml`
with the release's limits. It has no [frozen] table, because no cell of
release 1.3 is kept. The release notes are in `doc/release-1.4.rst`, and the
integration notes' section "Release 1.4" tells you what changes if you placed
release 1.3.

Release 1.4's status: signed off. A clean clone of the release commit
5171288, with `build/` linked to a new, empty folder, ended `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=8` in **SIGNOFF PASS** with the release
bars, 29 checks passed (the record check among them; frozen, antenna, rebuilt,
levels and faults not applicable), and every own check passed on the final
layout: reset-x on the RTL and the netlist, the scan flush through all 16
chains (10,903 flops), the SLVT share, the gated share, the clock tree and the
IR map. It rebuilt the final DEF, netlist and GDS of the recorded run on commit
b57a35a with their hashes (`bb8dbe99`, `3587841c`, `a2697829`). `make views`
then wrote every hand-off view, loaded each back and compared the timing
models with sign-off within their bounds, and `make handoff-docs` rewrote the
committed tables and pictures byte for byte, so `git status` stayed clean (run
record "Release 1.4"). `signoff/pending` is empty.

Releases 1.2 and 1.3 were changes on release 1.0.1's database (a functional
ECO with spare cells, then a metal-only fix), and their notes are in `doc/`.
Release 1.4 no longer needs their layout scripts, patch tools and
configurations (`eco/README.rst`), which stay in the tree outside the build and
CI. At commit 8c8ef49, `make signoff` rebuilds and signs off releases 1.0.1,
1.2 and 1.3 with them.

## Targets and results

The figures are those of release 1.4 from the release run of commit 5171288,
which equal those of the recorded run on commit b57a35a (run record "Release
1.4"), unless the row names another run. Release 1.3's figure follows in brackets where it differs. The
sign-off command is the project's sign-off, and only SIGNOFF PASS is signed
off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, `func` | 1.0 GHz, 30 ps uncertainty, 5% OCV | +45.5 ps worst, TNS 0, from a twiddle register to a butterfly product register of the FFT (+31.1 ps) | `slack` |
| Hold, FF, `func` and `shift` | 8 ps uncertainty | +7.4 ps at FF in both modes, into a scan input of the sequencer's CORDIC (+12.2 ps); +28.0 ps at SS | `slack` |
| Fabric clock `hclk`, asynchronous | 500 MHz | met within the setup figure above | `slack` |
| Scan shift, `shift` mode | 100 MHz | +4.44 ns setup at SS at `scan_out[0]` (+4.53 ns), hold +7.4 ps at FF; all 16 chains flushed through 10,903 flops on the final netlist | `slack`; own check `make scan-shift` |
| Port budgets from the mean clock arrival | capture 400 ps, results 500 ps, AHB and irq 1.0 ns | constrained 19 of 19, sdc 21 of 21, exceptions 3 of 3, clocks 16 of 16 | sign-off checks |
| Core-clock insertion delay, registers and SRAM clock pins | 350 ps at every corner (320 ps aimed) | 284.4 ps at SS, 216.2 at TT, 180.4 at FF (285.0, 220.8, 187.3) | own check `make clock-tree` |
| Core-clock skew, registers and SRAM clock pins | 80 ps at every corner | 47.0 ps at SS, 33.8 at TT, 27.6 at FF (33.5, 30.0, 29.2) | own check `make clock-tree` |
| SRAM clock pin slew at TT (design review, finding 10) | 60 ps | 30.0 ps worst (34.3 at SS, 28.0 at FF) (25.9) | own check `make clock-tree` |
| Clock gating | every register group that holds on most cycles | 97.2% of 10,903 flops behind a gate, the 46 spare flops with tied clocks left out (97.2% of 10,891) | own check `make clock-gate-share` |
| SLVT share of cells | 28% at most | 0.77% of 68,867 cells with the 1,978 spare and tie cells counted, the clock tree's buffers (LVT 24.62%, RVT 74.61%) (0.73% of 68,798) | own check `make vt-share` |
| Static IR drop per rail at the sustained run's power | 2.4% (3% at 1.25 times that power) | VDD 11.68 mV, 1.67%, the worse rail (1.58%). At 1.25 times that power, VDD 14.60 mV (2.09%) and VSS 10.92 mV (1.56%), in the maps `doc/ir_vdd.png` and `doc/ir_vss.png` (1.97% and 1.56%) | `ir`; own check `make ir-map` |
| Power of the sustained run, TT | none (input to the drop limit) | 151.2 mW, of which 141.7 mW are the SRAMs' estimates (151.1 mW) | `power` |
| Sustained run, cycles per 4,096-point symbol | 1.02 x (8,192 + 24,576 / B) | 32,983 at B = 1, ratio 1.0066 | bench, `goals` |
| Error floor on a clean 4096-QAM packet | -50 dB or lower | -62.94 dB | bench, `goals` |
| Center-tone reading of a clean packet (leakage floor) | at most 4 counts (-93.4 dBc), from the specification | 0 counts (under -99.4 dBc) | bench, case `center` |
| Word 3 past 2^40 a symbol | the exact sum | 0x4981B381EBE0 in the case error_sum, equal to the model (release 1.3: 0x17FFFFFFFFE8) | bench, `make exact-bench-old-rtl` |
| Synthesized cells | Plan: about 50,000 cells, restated at the first synthesis as 57,500 at B = 1 (specification, Units). Sign-off bar: 150,000, which is 1.5 x the limits file's `cells` setting of 100,000 | 58,721 with 10,903 registers; 68,867 placed, with 1,978 spare and tie cells | `size` |
| Die outline, fixed at freeze | 102,390 to 102,490 um^2 | 102,441 um^2 (390.744 x 262.170 um) | `goals` |
| Starting utilization, cells and macros over the core | 52% | 52.0% at the floorplan; 53.3% with the spares, the tree and repair in the sign-off run | floorplan stage, `placement` |
| Coverage, lines and branches | 90% | 98.6% and 96.8% | `coverage` |
| Mutants caught, all and control | 85% and 70% | 93.3% (28 of 30) and 85% (17 of 20) on the default draw | `mutants` |
| Bench on the synthesized and final netlists | every run, three random starts and all ones | 24 of 24 | `gatesim` |
| Timing models against flat sign-off, every port group, both modes, every corner (hand-off) | at most 2 ps more and 15 ps less slack than sign-off; `clk` insertion within 5 ps of the mean arrival | +0.5 ps most optimistic (`ahb_*` outputs hold at FF), -6.5 ps most pessimistic (`cap_*` inputs hold at SS); insertion plus the pin's arrival within 1.1 ps of the mean arrival (+0.3 and -14.5 ps, 1.4 ps) | `make views`, `make handoff-docs` (integration notes, Models against sign-off) |
| Routing, DRC and LVS | no violation | routing 6 of 6, DRC 0 beyond the stock blocks' rules on the 216 windows drawn (145,273 stock-rule markers), and on seeds 2 and 3, LVS 7 of 7 | `routing`, `drc`, `lvs` |

## Two-butterfly derivative

The derivative `potomac_b2` is release 1.2's function with release 1.4's
exact error sum and two butterflies, the count that the requirements plan. It
has no flatness floor (release 1.3's change). It measures a 4,096-point symbol
in 20,695 cycles instead of 32,983, and a four-pass packet in 225,076 instead
of 345,908, at the same 1.0 GHz. Its RTL is the frozen RTL with the ECO's
patches, `derivative/two_butterflies.patch`, which sets the top's default to
2, and `eco/exact_error.patch`; its testbench takes
`derivative/exact_error_bench.patch`, whose run error_sum puts each symbol past
2^40 and word 3 past 2^46, and `make b2-bench-old-rtl` shows that run failing
on word 3 alone without the RTL patch. It is laid out by the release's scripts
in `build/potomac_b2`, with its own numbers in `flow/settings/potomac_b2.tcl`
(the outline from its first synthesis, a 63.8 um butterfly channel, the
capture SRAMs flipped so that their data pins face the capture logic, with a
clock tap of their own under them, spare cells placed before the clock tree, a
placement that keeps to the router's capacity, port budgets also timed against
the register that sign-off takes at each corner, and the ECO stage's steps that
balance the SRAM clock pins and centre the timing model's clock insertion), and
judged by `signoff/potomac_b2.toml` (specification, Two-butterfly derivative).
Its release notes are in `doc/release-b2-1.1.rst` (release 1.0's in
`doc/release-b2-1.0.rst`), and the integration notes' section "Two-butterfly
derivative" tells you how it differs from release 1.2 in place and what
changes from its release 1.0.

Its status: released as "Two-butterfly derivative release 1.1". A clean clone
of the release commit 3c4701c, with `build/` linked to a new, empty folder,
ended `make b2-signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8` in **SIGNOFF
PASS** with the release bars (28 checks passed, the record check among them,
19 of 19; frozen, antenna, rebuilt, levels and faults not applicable, and lock
not applicable there because the clone's folder has no lock beside it), and
every own check passed. It rebuilt the final DEF, netlist and GDS of the
recorded run on the build of commit eb3c476 by hash (`47ced9a6`, `3a30c366`,
`3c729c04`); that recorded run compared the lock and passed it with 28 checks
and every own check. `make b2-release-views` then rebuilt no layout stage and
passed its check, and `make handoff-docs-b2` rewrote the committed files byte
for byte, so `git status` stayed clean. The drc check with seeds 2 and 11
passed on the same layout (run record "Two-butterfly derivative release
1.1"). The figures below come from the release run, which equal the recorded
run's. Release 1.0 of the derivative was released from commit
20a5022, where `make b2-signoff` rebuilds it; release 1.1 uses every script and
setting that it used, and leaves none of them unused.

Its placed cells, coloured by unit as above, are drawn in `doc/layout_b2.png`
by `make handoff-docs-b2` from its views. Die 394.578 x 264.600 um.

| Target | Limit | Measured (release 1.0 in brackets where it differs) |
|---|---|---|
| Butterflies | exactly 2 | 2 |
| Word 3 past 2^40 a symbol | the exact sum | 0x4981B381EBE0 in the case error_sum, equal to the model (0x17FFFFFFFFE8 without the RTL patch) |
| Die outline | 104,355 to 104,455 um^2 | 104,405 um^2 (394.578 x 264.600 um), core 390.258 x 260.280 um, 52.0% at the floorplan, 53.1% in the sign-off run |
| Core clock setup, SS | 1.0 GHz | +59.9 ps, TNS 0, inside the per-tone unit (+36.4) |
| Hold, FF, both modes | 8 ps uncertainty | +10.3 ps, a register path into a scan input (+10.6); +27.9 ps at the capture and result inputs (+25.7) |
| Scan shift | 100 MHz | +4.47 ns setup at SS (+4.53) |
| Port budgets | as the release | constrained, sdc, exceptions and clocks passed |
| `clk` insertion and skew, registers and SRAM clock pins | 350 ps and 80 ps | 280.1 ps and 45.7 ps at SS, 218.2 and 37.0 at TT, 186.3 and 33.6 at FF (289.3 and 46.0 at SS) |
| SLVT share | 28% | 0.67% of 74,908 cells |
| Clock gating | | 97.3% of 11,366 flops |
| Static IR drop per rail | 2.4% (3% at 1.25 times) | 12.89 mV, 1.84%; at 1.25 times, VDD 2.30% and VSS 1.90% (1.69%; 2.11% and 1.94%) |
| Power of the sustained run, TT | | 154.0 mW, 141.9 mW of it the SRAMs' estimates (153.8 mW) |
| Cycles per 4,096-point symbol | 1.02 x (8,192 + 24,576 / 2) | 20,695, ratio 1.0105 |
| Error floor | -50 dB | -62.94 dB |
| Synthesized cells | 150,000 | 64,989 with 11,366 registers; 74,908 placed, with 2,150 spare and tie cells |
| Coverage, mutants | 90%; 85% and 70% | 98.6% and 96.8%; 90% and 85% |
| Global-route overflow | none before detailed routing | both global routes of the routing stage end without the router's overflow error |
| Routing, DRC, LVS | no violation | passed; DRC 0 beyond the stock rules on the default draw and on seeds 2 and 11, which together hold every spare and tie cell |
| Timing models against sign-off | as the release | +0.4 ps most optimistic (`ahb_*` outputs hold at FF), -5.6 ps most pessimistic (`hresetn` hold at SS); insertion plus the pin's arrival within 3.4 ps of the mean arrival |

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
| `signoff/` | The sign-off configurations of release 1.4 (`potomac-exact.toml`) and the two-butterfly derivative, those of releases 1.0.1, 1.2 and 1.3, which run at commit 8c8ef49, the locked limits and the open items |
| `derivative/` | The two-butterfly derivative's patch to the top, its testbench patch, its case error_sum (`derivative/cases/`, generated by `model/make_cases.py --b2`) and its design file |
| `eco/` | The patches of releases 1.2, 1.3 and 1.4 to a copy of the frozen RTL and testbench, the cases of each (`eco/cases/`, and `eco/floor_cases/` for releases 1.3 and 1.4), the design files of their configurations, release 1.3's patch in spare cells (`eco/metal_patch.tcl`, generated at commit 8c8ef49), two hand-made fabric-side changes for the bench (`eco/mutants/`, never built) and the notes |
| `doc/` | Specification, interface, design review, integration notes and release notes, those of the two-butterfly derivative in `doc/release-b2-1.0.rst` and `doc/release-b2-1.1.rst`; `doc/handoff/`, `doc/layout.png` and the IR maps (release 1.4's) are generated by `make handoff-docs`, and `doc/handoff_b2/` and the derivative's pictures by `make handoff-docs-b2` |
| `runs/` | The table of runs and a record of each run that decided something |

You need the installed sign-off command `signoff`, the four tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with NumPy, the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and for the decap figures
ngspice with the ASAP7 kit's cell netlists and models under `$PDK_ROOT/asap7`.
`build/` holds every generated file and is not committed.

The test command, which CI runs, is

    bash .ci/run

It runs the cases checks (the derivative's case among them), the lock, design, bench, coverage and mutant checks
of the sign-off command on release 1.4's patched copy of the RTL, and on that
copy the flow through detailed placement, the equivalence proof of the placed
netlist against the RTL, the early sign-off on the placed DEF, the floorplan
and scan check and the four-state reset check. Beside them it runs
the derivative's lock, design and bench checks, its flow through detailed
placement, its equivalence proof, its early sign-off and its floorplan and
scan check.

Other targets:

| Command | Result |
|---|---|
| `make exact-rtl`, `make exact-bench` | Release 1.4's patched RTL and testbench in `build/exact`, and its bench in sign-off |
| `make exact-place`, `make exact-<stage>` | Any stage of the flow on release 1.4's copy: synthesis through detailed placement, `exact-equivalence` (the placed netlist against the RTL), `exact-route` (clock tree, repair and routing), `exact-gds`, `exact-eco` (the timing ECO on the sign-off parasitics), and the own checks such as `exact-reset-x` |
| `make exact-bench-old-rtl` | The run error_sum on release 1.3's RTL, which must fail on word 3 alone |
| `make b2-bench`, `make b2-bench-old-rtl` | The derivative's bench in sign-off, and its run error_sum on its RTL without release 1.4's RTL patch, which must fail on word 3 alone |
| `make signoff` | The whole rebuild from a clean checkout: release 1.4's layout and its whole sign-off run with the project's own checks; fails on a failed or unreadable run. `SIGNOFF_FLAGS` passes `--record` or `--release` |
| `make views` | Hand-off views after `make signoff`, in `build/exact/views`: GDS, abstract LEF, Liberty of both modes at SS, TT and FF, netlist and scan chains, SPEF, SDC with the clock arrival resolved, IR maps, DEF, and the models' comparison with sign-off (integration notes, Hand-off views) |
| `make handoff-docs` | After `make views`: the integration notes' generated tables in `doc/handoff/` (pins and scan chains among them), the README's layout picture and `doc/ir_vdd.png` and `doc/ir_vss.png` |
| `make handoff-docs-b2` | After `make b2-release-views`: the two-butterfly derivative's generated tables in `doc/handoff_b2/` (pins, scan chains, clock arrival, insertion, IR drop and models), its layout picture `doc/layout_b2.png` and `doc/ir_vdd_b2.png` and `doc/ir_vss_b2.png`, from the views in `build/potomac_b2/views` |
| `make b2-route-overflow`, `make b2-hold-trace` | The routing stage's global-route overflow by unit, layer and strap, and the hold paths of the capture and result inputs at FF with both clocks expanded (`HOLD_STAGE`, `HOLD_PARASITICS`), on the derivative or, with `exact-`, on release 1.4 |
| `make decap-figures`, `make b2-decap-figures` | Decap cells by master and their capacitance between VDD and VSS at TT, SS and FF, on a final layout (specification, Spare cells) |
| `make b2-<stage>`, `make b2-signoff`, `make b2-release-views` | Any stage of the flow on the two-butterfly derivative in `build/potomac_b2`, its whole sign-off run with the own checks, and its views |
| `make place`, `make eco` | The flow on the frozen RTL of release 1.0.1 in `build/potomac`, which rebuilds that release's database |
| `make unit-cells` | Each top-level unit synthesized alone at one and two butterflies |
| `make exact-clock-tree`, `exact-clock-gate-share`, `exact-vt-share`, `exact-reset-x`, `exact-scan-shift` | The project's own checks on release 1.4's copy, at the stages that they default to; `make signoff` runs them on the final layout with its sign-off parasitics |
| `python3 model/make_cases.py --check` (`--eco`, `--metal`) | Proof that the committed cases are current |

## Open items

Nothing stands in `signoff/pending`.

- The drc check draws 216 of the 1,080 windows of 10 um. On release 1.4's
  layout the default draw and seeds 2 and 3 (run alone after the recorded run)
  found no marker beyond the stock blocks' rules. The windows that they drew
  were not counted against the die, and the rest of it had no rule check
  beyond the router's.
- The timing model's `clk` insertion is checked against the layout's mean
  arrival within 5 ps, and the model gives the earliest and latest sink. On
  release 1.4's first layout the lower store SRAMs' clock pins ended the tree,
  and the model read 6.2 ps off. The ECO stage now upsizes the tree buffer
  ahead of an SRAM leaf while that SRAM's pin arrives after every flop (run
  record "Release 1.4"). The tree builder's own skew limit did not change the
  tree, and the reason was not found.
- The worst hold margin is +7.4 ps at FF, from
  `derotator.phase_accumulator[5]` into a scan input of the sequencer's CORDIC
  in the functional mode, which the repair margins set; release 1.3 had
  +12.2 ps. It meets the 8 ps uncertainty that it includes.
- The bench joins the runs flat_floor and error_sum, and ahb and malformed
  (ahb and malformed in the derivative's bench too), because the sign-off
  command takes twelve runs at most. The case error_sum, the same packet in
  both benches, is a clean 1,024-point packet with the LTF scaled down. The
  inputs that showed the clip (4,096 points of 4096-QAM, or 1,024-point QPSK
  at -4 dBFS with noise 30 dB down, measured 32 times) were not made cases.
- The two-butterfly derivative has no flatness floor (release 1.3's function
  change), and takes each change as a layout of its own.
- Releases 1.2 and 1.3 are no longer built by `make signoff` or CI. Their
  scripts run at commit 8c8ef49, and their open items stand in their release
  notes.
- The sign-off command writes the date of each run into its SPEF. The project
  keys its stages and copies the views' parasitics without that line, so only
  the SPEF in the sign-off output folder differs from run to run.
- A dead data tone decides to the innermost point, so the error words cannot
  show the power that it lacks; the flatness words and the store show it, and
  flat 0 marks a populated tone whose estimate is exactly 0.
- The core reset lost from the per-tone unit's store write (mutant 113 of
  seed 3) survives the core reset sweep. Its extra write lands at the fourth
  `clk` edge after `rst_n` falls, and the interface lets a sweep's writes go on
  for up to 4 cycles.
- Two fabric-side changes made by hand (the core not setting `abandoned`, the
  slave not waiting for alignment) pass release 1.0.1's frozen testbench. The
  patched testbench catches the first with store reads held across a fabric
  reset, and the second only in the run reset_fabric_slow, whose 3 ns core
  clock is slower than the functional one. At the functional clocks the core's
  early copy of the fabric reset hides the second, which then only changes the
  number of wait states (run record "Fabric reset over a held store read").
- The SRAM models carry no power, so the power and IR drop figures rest on the
  plan's estimates of 9 mW for each 256x256 and 5 mW for each 2048x39 SRAM.
- The Liberty models read port hold up to 6.5 ps lower than sign-off
  (`cap_*` inputs at SS), because they are written in the router's timer. The
  difference was not traced further. They were compared at the constraints'
  port drivers and loads only.
- The power shares in the integration notes are copied from the sign-off
  report by hand; the other figures there come from `make handoff-docs`.
- The split of the block's IR drop between M9 and M8 and the layers below is
  not measured, because the sign-off run gives voltages at the cell pins only.
- The project's clock-tree check covers `clk`. The `hclk` insertion and skew
  come from the views stage's timer session only.
- The derivative's worst hold margin is +10.3 ps at FF on a register path
  into a scan input, which the repair margins and the ECO stage's resized
  clock buffers set. Its flow also times the port budgets against the
  reference register that sign-off takes at each corner (run record
  "Derivative: hold at the capture and result inputs").
- The derivative's placement at a density of 0.70 with the router's capacity
  removed its global-route overflow on release 1.0's layout (run record
  "Derivative: global-route overflow in the butterfly channel"). On release
  1.1's both global routes of the routing stage end without the router's
  overflow error, and the router then writes no congestion report, so `make
  b2-route-overflow` has nothing to read there; the margin to overflow was not
  measured.
- The derivative's ECO stage centres the timing model's clock insertion by
  resizing tree buffers, and ends with the midpoint +2.9 ps after the mean in
  its own FF timing, above its 2 ps aim; the capture and derotator sinks
  still arrive about 10 ps after the rest. The views check holds the result
  (run record "Two-butterfly derivative release 1.1").
- The derivative's views name the cell `potomac` and its libraries as the
  release's views do, so one design can hold only one of the two blocks.
- A logic cell of release 1.4 lies at most 66.7 um from its nearest spare
  cluster (median 9.7 um). The derivative's spares lie up to 195.4 um from the
  few logic cells of tiles under the floor of 150 cells.

Runs and their records are in `runs/`. The tools, their versions and which tool
runs each step are in `tools/README.rst`.
