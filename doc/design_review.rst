=============
Design review
=============

Each row is a fault in the plan, shown by a case that fails, with the fix that
the specification now carries or the reason for none. Rows 1 to 12 and the two
near misses came from working concrete cases through the plan before design
work. Rows 13 to 16 came later from reading the plan against the requirements,
and rows 17 to 24 from reading the signed-off design of commit 2002666 against
them. Rows D1 to D4 came from working the two-butterfly derivative's plan
through before its layout, and rows M1 to M3 concern release 1.3's metal-only
fix, the flatness floor.
The last column names the testbench run, the flow stage or the check that
covers the row.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Block scaling by component let a butterfly overflow. With a = (14,746, 0),
       b = (14,746, 14,746) and W = e^(-j pi/4), every component is under half
       scale, yet a + W b reaches 35,600 and wraps. A full-scale sample at 45
       degrees left the derotator at 1.41 times full scale.
     - High
     - A stage halves its inputs when the previous stage's largest
       abs(I) + abs(Q) reached 2^14. The derotator divides by 8, which leaves
       room for the rotation. Rounding saturates and sets the saturation flag.
     - overflow, floor
   * - 2
     - Nothing mapped the bins of a 2x LTF. Read as pairs of its own 2,048
       points, data tone 100 took the estimate of tone 200, and odd tones had
       no coefficient. At 20 MHz the 2x LTF has 128 samples, under the
       256-point minimum.
     - High
     - LTF bin m gives data tone 2m, and odd tones are interpolated in the same
       sweep. The 20 MHz LTF is replayed twice into a 256-point FFT.
     - ltf2x
   * - 3
     - With ``cap_ready`` a register, the beat after an end flag was taken with
       nowhere to go, so every back-to-back packet lost its start flag. A
       registered ``res_ready`` let one result word be taken twice.
     - High
     - A one-beat skid register in capture keeps that beat for the next packet.
       The ready inputs drive the output registers' enables directly.
     - workload, with ``cap_valid`` held high across packets and ``res_ready``
       toggled every cycle
   * - 4
     - Three butterflies do not divide a word pair's eight. A pair needs three
       reads, so a 4,096-point symbol costs about 17,500 cycles against
       1.02 x 16,384 = 16,712.
     - Medium
     - The butterfly count is 1, 2 or 4.
     - workload (symbol_cycles goal)
   * - 5
     - The three bays did not fit the core. 6 x 20.33 + (2 x 33.25 + 70) x 2 =
       395 um before pin channels and halos, against a core 380 um wide.
     - High
     - The FFT channel is 60 um, the capture pin channels 8 um, and the store
       bay keeps a 12 um pin channel with the per-tone unit north of its
       macros, 371 um with halos. If the restated widths stop fitting, the
       floorplan is redesigned and the outline stays.
     - Floorplan stage, floorplan check in CI
   * - 6
     - A reset of one domain put the crossing out of step. After a core reset
       the core's ``ack`` was 0 while the slave's ``req`` was still 1, so the
       held write was performed a second time.
     - High
     - Each domain takes the other's reset through its own ``reset_sync``, a
       reset clears both ends of the handshake, and a transfer cut off by a
       core reset ends with ERROR.
     - reset_core, reset_fabric
   * - 7
     - The slave left reset two ``hclk`` edges after the bus. A write in the
       bus's first cycle after ``hresetn`` rose was sampled in reset and ended
       OKAY without effect.
     - High
     - ``hresetn`` is synchronous to ``hclk`` and resets the slave directly,
       timed as an AHB input of 1.0 ns. Only the core's copy is synchronized.
     - reset_fabric, with a write in the first cycle after ``hresetn`` rises
   * - 8
     - Capture had no length limit and no rule for a misplaced flag. A
       15,616-sample packet addressed a seventh bank, a lost end flag merged two
       packets, and a short packet replayed the previous packet's samples.
     - Medium
     - Capture stops at 12,288 samples and flags truncation, restarts on a
       start flag inside a packet and flags it, and only windows wholly
       captured are measured. A packet whose LTF is not captured is flagged
       short.
     - malformed
   * - 9
     - Clock gates blocked the synchronous resets. A core reset with
       ``cap_valid`` low never clocked the capture address counter, so the next
       packet started at the old address. From power-up, gated registers
       stayed unknown through reset.
     - Medium
     - Every clock gate is enabled while its domain's reset is asserted.
     - reset_core with ``cap_valid`` low, the four-state check after reset
   * - 10
     - An SRAM clock pin (25 fF, as much as 56 flops) hung on a register leaf
       after the tree is built adds about 45 ps at SS to that leaf, and its
       slew at TT passes 60 ps.
     - Medium
     - Each SRAM clock pin is a sink of the register tree with its own leaf
       buffer, placed before the tree is built and balanced with the flops.
     - Clock-tree stage, insertion and skew script
   * - 11
     - The cell limit of 100,000 passes a netlist of 150,000 cells, three times
       the estimate. A limit of 50,000 was proposed.
     - Medium
     - Not adopted. The limit is twice the estimate because synthesis settings
       alone move the count by half. The butterfly count is chosen to come
       nearest 50,000, and no logic is added to reach a size.
     - Cell count in the run table at each synthesis
   * - 12
     - The limits hold no goal on clock skew or insertion delay.
     - Medium
     - Not adopted in the limits. Sign-off's clock figures leave out the
       fourteen SRAM clock pins, so the project's own script measures insertion
       and skew over registers and SRAM pins at every corner.
     - Insertion and skew script
   * - N1
     - A stock tree over 380 um lands at 330 to 370 ps of insertion, against a
       limit of 350 ps.
     - Near miss
     - The trunk uses wide M6 and M7 wires with LVT or SLVT buffers.
     - Clock-tree stage, insertion and skew script
   * - N2
     - A bump fed at one point can spend 8 to 12 mV of the 16.8 mV budget in
       local spreading.
     - Near miss
     - Each bump feeds every M9 strap point of its net inside its 16 um
       footprint.
     - Power-grid stage, sign-off's static IR check
   * - 13
     - The derotator's phase was not tied to sample time. Because guard samples
       were skipped, the refit settled at 42.5 kHz for a true offset of 40 kHz
       at 320 MHz, and the second copy of the 20 MHz LTF was turned by 92
       degrees.
     - High
     - The phase is the offset times the capture address, loaded at the start
       of every window and of each copy of a repeated window.
     - impair, ltf2x
   * - 14
     - Odd-tone interpolation crossed null tones and users. In an 80 MHz
       996-tone RU with tones -2 to 2 null, tone 3 was estimated near H/2, an
       EVM of about -30 dB. At a 20 MHz OFDMA boundary between tones -96 and
       -95, one user's estimate took the other's channel.
     - High
     - Role bits mark null tones and user starts. Interpolation runs only
       between populated tones of one user, with zero-order extrapolation
       otherwise.
     - ltf2x
   * - 15
     - The next packet overwrote the store while software read it. A full store
       read takes over 33 us, and the next packet's first store writes come
       about 19 us after ``cap_ready`` rises.
     - High
     - CTRL.hold_store keeps the store until COMMAND.release. Store and
       configuration writes get ERROR while the block is busy.
     - ahb, sizes
   * - 16
     - A short core reset cleared the two ends of the handshake at different
       times, so the core saw a stale request and repeated the last write.
     - High
     - Reset alignment flags are acknowledged across the crossing. The slave
       answers ERROR after a core reset and holds wait states after a fabric
       reset until both ends are clear.
     - reset_core, reset_fabric
   * - 17
     - Clock gating did not reach every unit. Capture, the configuration
       registers, the AHB slave, the FFT's control and ports, the sequencer's
       own registers and part of the summary ran on the free clock with
       enables, so 20.5% of the synthesized netlist's flops toggled their
       clock pins on every cycle.
     - Medium
     - Every register group that holds on most cycles sits behind a
       ``clock_gate`` whose enable is the group's own load condition with the
       reset. The specification lists the groups that stay free and why.
     - own check ``make clock-gate-share``, bench, reset X check
   * - 18
     - The FFT's halving rounded half up. Its mean added coherently in the DC
       tone, so a clean packet read -74.6 dBc of center-tone leakage, which set
       the floor of the LO leakage measurement.
     - Medium
     - Every halving rounds half to even, in the RTL and the model. The clean
       floor packet now reads 0 (under -99.4 dBc), held to 4 counts.
     - center
   * - 19
     - The refit timed every window from its start. With a 2x LTF, whose
       window is half as long, each correction overshot by 1.19 and
       convergence took one pass more.
     - Medium
     - The refit adds (N - N_L)/2 to every symbol distance, so it times the
       windows from their centres. The floor packet 1 kHz off converges in two
       passes within 20 Hz.
     - converge, sizes, impair
   * - 20
     - Placement pulled capture and the derotator to the north centre, away
       from the west pins and the capture SRAMs, because their nets to the
       sequencer and the FFT outnumber those to the pins.
     - Low
     - A placement region, derived from the capture SRAMs and the ``cap_*``
       pins, holds both units above the capture bay.
     - floorplan check, layout picture
   * - 21
     - The ``clk`` insertion delay was 337.4 ps at SS against 350 ps. The
       trunk ended at the die centre below most sinks, and the tree doubled
       back to reach the lower store SRAMs through weak buffers.
     - Medium
     - The trunk ends in a tap above each SRAM bay, placed from the macros'
       positions, and the tree builder balances the taps.
     - own check ``make clock-tree``
   * - 22
     - The drc check drew 216 of the 1,080 windows of 10 um, so four fifths of
       the final layout had no rule check beyond the router's.
     - Medium
     - Four more draws of windows (seeds 2 to 5) ran on the final layout, with
       the mutants of the same draws.
     - ``signoff run --only drc`` and ``--only mutants`` with seeds 2 to 5
   * - 23
     - ``make signoff`` took the status of ``tee``, so a failed or unreadable
       sign-off run passed whenever the own checks passed.
     - High
     - The recipe passes the run's status through a file and reads the last
       verdict line. Only PASS or OPEN with exit 0 pass.
     - ``make signoff`` on a refused option
   * - 24
     - The README's size row gave the limits file's ``cells`` setting as the
       planned size.
     - Low
     - The row gives the plan, its restatement at the first synthesis, the
       bar and the measured count, each for what it is.
     - README
   * - D1
     - The outline was to be fixed after the derivative's first full pass. Its
       RTL is final before any layout, and with no die-area goal a first pass
       that widened the die by 10 um (about 2,640 um^2) to ease the butterfly
       channel would sign off and then become the outline.
     - Medium
     - The outline is derived from the first synthesis after scan, with the
       spare cells counted, and fixed in the derivative's settings before the
       first layout: core 390.258 x 260.280 um, die 394.578 x 264.600 um
       (104,405 um^2). The limits hold the die within 1% of 104,300 um^2.
     - ``goals`` (``die_area_um2``) in every whole run of
       ``signoff/potomac_b2.toml``; the floorplan stage's utilization line
   * - D2
     - The release's limits did not pin the butterfly count. Built with the
       top's default at 2, the release read 20,695 cycles a symbol, ratio
       1.0105, and both release configurations would sign off a two-butterfly
       layout under the release's name.
     - Medium
     - The release's limits require ``bench_butterflies`` of exactly 1 and the
       derivative's exactly 2.
     - ``goals`` in every configuration's run
   * - D3
     - The plan's four-pass packet at B = 2, about 205,000 cycles, did not
       follow from its own steps: an LTF pass of 11,883, two data symbols of
       41,312, a refit of 100, four passes of 213,180, capture and summary
       11,284, about 224,500 in all (345,300 at B = 1).
     - Low
     - The plan states 224,500 and 345,300 cycles (65%). The sustained run
       measured 225,076 and 345,908 cycles (65.1%).
     - Sustained run (``workload``) of each bench
   * - D4
     - The power paragraph said that the B = 2 run packs the same SRAM traffic
       into fewer cycles. The FFT reads each word pair four times a stage
       instead of eight, the SRAMs count at fixed estimates (141.8 of
       151.1 mW), and only about 9 mW of logic can change, so the drop stays
       near 1.58%. The wrong premise could have led to straps over the
       butterfly channel that take bus tracks for nothing.
     - Low
     - Power and IR drop are measured anew from the derivative's sustained
       run, and no strap is added.
     - ``power`` and ``ir`` in the derivative's whole runs
   * - M1
     - Every register drives its QN net, which also feeds the SI pin of the
       next flop in its chain. A floor gate that took over every sink of
       ``flat_code[11]``'s net would move the successor's SI pin onto the
       floor gate and break shift.
     - High
     - Only functional loads move to the spare. SI pins and scan-out buffers
       stay on the original driver.
     - The scan shift simulation through every chain on the fix's layout (own
       check ``scan-shift`` in ``make signoff``), and the point proofs
       (``make metal-points``)
   * - M2
     - The clusters hold LVT cells only, and AND3x2 is their only three-input
       AND. A patch written in the synthesis library's masters could name a
       type that no cluster holds. The kit's NAND4xp75 and NOR4xp75 are
       allowed for the patch, although the flow's dont-use list bars them.
     - High
     - The patch is written in the kit's masters from the kit table
       (``spare_kit``), and the writer stops on a type that the kit lacks.
     - The patch's master list against the kit table in ``make metal-points``,
       the timing of the placed patch before routing (``make metal-layout``),
       and the fix's whole sign-off run
   * - M3
     - An odd tone after a 2x LTF whose two usable neighbors cancel, such as
       1,200 + 400j and -1,200 - 400j, has an estimate of exactly 0. A floor
       keyed on the neighbors being usable would lift it to flat 1.
     - Medium
     - The floor keys on the reciprocal's zero flag, so flat stays 0 there.
       The interface specification lists such a tone with the dead ones.
     - Case floor_ltf2x (tone -29, between -30 and -28) and case floor_4096
       (tone -895, between -896 and -894) in the run flat_floor
