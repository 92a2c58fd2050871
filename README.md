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

The placed cells of the frozen design (build of commit 1684803, `make image`): the six capture SRAMs in the west bay with capture and the derotator in the shaded region above them, the working memories around the 60 um butterfly channel in the centre, the per-tone store in the east with its 12 um pin channel, and the other logic in the north strip and the butterfly channel. Die 390.7 x 262.2 um.

## Targets and results

All figures come from the build of commit e433b60 (`make signoff
SIGNOFF_FLAGS=--record`, run record "Whole sign-off after the grid and
store-channel fix" in `runs/`) unless the row names another run. The sign-off
command is the project's sign-off; only SIGNOFF PASS is signed off. That run
ended in **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels,
faults and record not applicable), and the project's own checks passed.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, `func` | 1.0 GHz, 30 ps uncertainty, 5% OCV | +39.7 ps worst (per-tone coefficient register to the equalizer's product register), TNS 0 | whole sign-off run, `slack` |
| Hold, FF, `func` and `shift` | 8 ps uncertainty | +9.2 ps at FF in both modes (`scan_in[10]` to a scan input) | whole sign-off run, `slack` |
| Fabric clock `hclk`, asynchronous | 500 MHz | met within the setup figure above | whole sign-off run, `slack` |
| Scan shift, `shift` mode | 100 MHz | +4.48 ns setup at SS, hold +9.2 ps at FF | whole sign-off run, `slack` |
| Port budgets from the mean clock arrival | capture 400 ps, results 500 ps, AHB and irq 1.0 ns | constrained 19 of 19, sdc 21 of 21, exceptions 3 of 3, clocks 16 of 16 (port skew within the bar) | whole sign-off run, early sign-off in CI |
| Core-clock insertion delay, registers and SRAM clock pins | 350 ps at every corner | 337.4 ps at SS, 254.9 at TT, 208.1 at FF | own check `make clock-tree` |
| Core-clock skew, registers and SRAM clock pins | 80 ps at every corner | 52.4 ps at SS, 42.7 at TT, 36.8 at FF | own check `make clock-tree` |
| SRAM clock pin slew at TT (design review, finding 10) | 60 ps | 19.6 ps worst (25.6 at SS, 16.6 at FF) | own check `make clock-tree` |
| Register clock pin slew at TT | 60 ps | 36.1 ps worst | whole sign-off run, `clocks` |
| SLVT share of cells | 28% at most | 0.00% of 65,884 cells (LVT 19.16%, RVT 80.84%) | own check `make vt-share` |
| Static IR drop per rail at 1.25 x the sustained run's power | 3% (2.4% at that power) | VDD 10.97 mV, 1.57% (map `doc/ir_vdd.png`); VSS 8.73 mV, 1.25% | whole sign-off run, `ir` |
| Power of the sustained run, TT | none (input to the drop limit) | 153.3 mW, 141.7 mW of it the SRAMs' estimates | whole sign-off run, `power` |
| Sustained run, cycles per 4,096-point symbol | 1.02 x (8,192 + 24,576 / B) | 32,983 at B = 1, ratio 1.0066 | bench, `goals` |
| Error floor on a clean 4096-QAM packet | -50 dB or lower | -62.48 dB | bench, `goals` |
| Synthesized cells | Plan: about 50,000 cells, restated at the first synthesis as 57,500 at B = 1 (specification, Units). Sign-off bar: 150,000, which is 1.5 x the limits file's `cells` setting of 100,000 | 58,544 (synthesis log: 58,558 with its own count) | whole sign-off run, `size` |
| Starting utilization, cells and macros over the core | 52% | 51.9% at the floorplan (core fixed at freeze); 52.9% placed after the tree and repair | floorplan stage, `placement` |
| Coverage, lines and branches | 90% | 98.6% and 97.0% | whole sign-off run and CI, `coverage` |
| Mutants caught, all and control | 85% and 70% | 90% (27 of 30) and 85% (17 of 20) | whole sign-off run and CI, `mutants` |
| Bench on the synthesized and final netlists | every run, three random starts and all ones | 20 of 20 | whole sign-off run, `gatesim` |
| Routing, DRC and LVS | no violation | routing 6 of 6, DRC 0 beyond the stock blocks' rules (on the 216 of 1,080 windows that the command draws), LVS 7 of 7 | whole sign-off run |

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
| `make views` | Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | The whole rebuild from a clean checkout and the whole sign-off run with the project's own checks |
| `python3 model/make_cases.py --check` | Proof that the committed cases are current |

## Open items

The design is signed off (SIGNOFF PASS, build of commit e433b60), and
`signoff/pending` is empty. What remains is listed here.

- The clock trunk now ends in a tap above each bay of SRAMs. On the routed
  layout of commit da930e8, with the parasitics of the routed timing run, the
  clock insertion delay is 283.1 ps at SS (skew 39.4 ps), against 337.4 ps in
  the whole sign-off of e433b60. The whole sign-off has not been run on it, so
  the table above still gives the figures of e433b60, and the next whole run
  must renew `runs/signoff.csv` (`SIGNOFF_FLAGS=--record`), because setup and
  hold moved by more than 2%.
- The drc check ran on the 216 windows of 10 um that the sign-off command
  draws, a fifth of the die; no other seed was run.
- One surviving mutant (the per-tone reciprocal's internal step) changes an
  output by less than the store comparison's one-LSB allowance; see the
  specification's mutant section.
- The refit measures symbol time from window starts, not centres, so with a 2x
  LTF each correction overshoots by about 1.19 and convergence takes one pass
  more than it would otherwise.
- The block-scaled FFT's halving rounds half up, which adds a small coherent
  offset near DC. It sets the leakage measurement's own floor at about -72 dBc of
  total power and costs about a quarter of the clean-packet error floor, which is
  still 12 dB under the goal.
- A placement region holds capture and the derotator above the capture SRAMs.
  Their read data pins lie low on the SRAMs, so the capture SRAM nets are about
  15% longer than where the placer alone put the read registers (run record
  "Capture and the derotator over the capture SRAMs"). Timing and routing
  close, and the whole sign-off has not yet run on this placement.
- The SRAM models carry no power, so the power and IR drop figures rest on the
  plan's estimates of 9 mW for each 256x256 and 5 mW for each 2048x39 SRAM.
- The store channel's soft blockage was meant to leave its rows to buffers, but
  the final layout has 287 logic cells there beside 327 buffers and inverters
  (counted on the ECO stage's database). Timing and routing pass with them.

Runs and their records are in `runs/`. The tools, their versions and which tool
runs each step are in `tools/README.rst`.
