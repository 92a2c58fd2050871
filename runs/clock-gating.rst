Clock gating of the held registers
==================================

The requirements ask for clock gating throughout. In the RTL of commit 2002666,
capture, the configuration registers, the AHB slave, the FFT's control, input
and tone port, the sequencer's own registers and part of the summary ran on
the free ``clk`` or ``hclk`` with enables, so their clock pins toggled in every
cycle whether or not they loaded.

A new own check, ``make clock-gate-share`` (``scripts/clock_gate_share.py``),
traces every flop's clock pin through buffers and inverters to a clock port or
a clock gate, and reports the gated share by unit. It fails below 97% of all
flops, on a netlist it cannot read and on a clock it cannot trace. It was seen
to fail on the netlist of e433b60 ("gated share 79.5% ... under the floor of
97%"), on that netlist cut short ("the netlist ends before endmodule") and with
one gate cell replaced by a NAND2 ("the clock of tone.store_address[0]$_DFF_P_
cannot be traced past net _013164_").

Fifteen gates were added, each enabled by the condition under which its group
can change, with the domain's reset, and with ``scan_en`` as the test enable.
The FFT's control and input counter moved onto the FFT's existing datapath
gate. The specification's section on clock gating lists every gate with its
enable and every group that stays on the free clock, and why (synchronizers,
state machines, valid flags and the FFT's done, saturation and exponent, which
must change in the first idle cycle).

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Before (e433b60, final netlist)
     - After (closure build, final netlist)
   * - ``ahb_port``
     - 96
     - 0.0%
     - 82.3%
   * - ``capture``
     - 201
     - 0.0%
     - 92.5%
   * - ``derotator``
     - 1,441
     - 83.9%
     - 98.0%
   * - ``fft``
     - 1,918
     - 82.0%
     - 98.6%
   * - ``regs``
     - 779
     - 0.0%
     - 97.4%
   * - ``sequencer``
     - 968 before, 980 after
     - 66.9%
     - 93.8%
   * - ``summary``
     - 644
     - 93.6%
     - 99.4%
   * - ``tone``
     - 4,227
     - 97.2%
     - 97.2%
   * - ``tone_store``
     - 599
     - 85.5%
     - 98.5%
   * - Reset synchronizers
     - 6
     - 0.0%
     - 0.0%
   * - Total
     - 10,879 before, 10,891 after
     - 79.5%
     - 97.2%

The sustained run's power fell by 2.3 mW, all of it in the logic, because the
SRAMs' 141.7 mW are the plan's estimates and do not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (e433b60)
     - After (closure build, 5d3c5f3)
   * - Sustained run's power at TT, sign-off ``power``
     - 153.3 mW
     - 151.1 mW
   * - Of it, standard cells
     - 11.6 mW
     - 9.4 mW
   * - Synthesized cells, sign-off ``size``
     - 58,544
     - 59,075
   * - Gated share of the flops
     - 79.5%
     - 97.2%

The after figures come from the closure build's ``signoff run ... --record``
(``power`` and ``size``) and from ``make clock-gate-share`` on its
``11_eco.v``. The cell count also holds the zero-mean halving and the centered
refit, which added about 300 cells before the gates were in.

Not checked
-----------

The gates' enables are derived from the registers' own enables, and the bench,
the reset X check and the equivalence proof of the placed netlist passed. Three
groups now hold a value that the free clock would have replaced (capture's port
word, the derotator's ``base_phase`` and ``step``, and the FFT control's tag
pipelines), which no port sees. A clock gate's enable stuck at 1 changes only
power, so no functional test catches it, and the mutants check counts it as a
survivor.
