=========================
Potomac-VSA specification
=========================

Potomac-VSA measures the transmit quality of one 802.11ax or 802.11be packet at a
time. It captures the packet from the front-end, replays it through a CORDIC
derotator into a block-scaled FFT, and measures every tone: the channel, the
equalized error, center-tone leakage, flatness and the IQ image. A sequencer
takes the common phase of each data symbol from its pilots, refits the frequency
offset and replays the packet until the fit converges, with four passes at most.
You get an eleven-word summary on the result stream and read the per-tone store
over AHB-Lite. The block is hardened flat in ASAP7 at 1.0 GHz in the SS corner
(0.63 V, 100 C).

Ports, registers, the store record and the rules where requests meet are in the
interface specification. This document gives the design, its numbers and its
physical plan.


Data flow and throughput
========================

A packet takes five steps, and for a given symbol only one of them is busy at a
time.

1. Capture writes the packet into the capture buffer at one sample a cycle at
   most, from the beat with the start flag to the beat with the end flag. At
   320 MHz a 2x EHT-LTF and two short-guard data symbols take
   2,560 + 2 x 4,352 = 11,264 samples, which fits the buffer's 12,288.
2. Replay reads one window of the buffer (the LTF or a data symbol) at one sample
   a cycle, derotates it by the pass's frequency offset and packs the samples
   eight to a word into working memory A.
3. The FFT runs log2 N radix-2 stages, each reading one working memory and writing
   the other.
4. The per-tone unit reads the spectrum one tone a cycle in mirror pairs
   (k, N - k) and updates the per-tone store.
5. After the last data symbol of a pass, the sequencer refits the offset. It then
   starts the next pass, or emits the summary once the fit has converged or
   PASS_CONFIG passes have run.

Only symbols that lie wholly inside the captured samples are measured. The
capture buffer holds one packet, so the next packet is taken only after the
summary has left (and, with CTRL.hold_store set, after software has released the
store).

Symbol cycles
-------------

With B butterflies (BUTTERFLIES = 1, 2 or 4) a data symbol of N = 2^L tones
costs the following. A word pair holds eight butterflies, so the butterfly count
divides the stage time exactly.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Cycles
     - At N = 4,096
   * - Replay and derotation
     - N
     - 4,096
   * - Butterflies
     - (N/2) L / B
     - 24,576 / B
   * - Stage drains
     - 7 L
     - 84
   * - Pilot pre-sweep and phasor
     - PILOT_COUNT + 30
     - 62 (32 pilots)
   * - Main sweep
     - N
     - 4,096
   * - Pipeline fill (derotator, FFT writer, per-tone unit)
     - about 30
     - 30
   * - Total
     -
     - 8,192 + 24,576 / B + 176

That is 32,944, 20,656 and 14,512 cycles for B = 1, 2 and 4. The testbench
prints the mean over the sustained run's 4,096-point data symbols as
``FIGURE symbol_cycles`` (from the first replayed sample to the last store
write of the symbol) and B as ``FIGURE butterflies``. The limit holds
symbol_cycles / (8,192 + 24,576 / B) at 1.02 or less. That leaves about 480,
230 and 110 cycles of margin for B = 1, 2 and 4, so at B = 4 the fixed costs
must not grow.

Sustained run
-------------

The heaviest load, and the testbench's sustained run, is back-to-back 320 MHz
4096-QAM packets with four refit passes. At B = 1 one packet keeps the block
busy as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - Capture of 11,264 samples at one a cycle
     - 11,264
   * - LTF in each pass (replay 2,048, FFT 11 x 1,024 + 77, sweep 4,096,
       fill 30)
     - 17,515
   * - Two data symbols in each pass
     - 65,888
   * - Refit in each pass
     - about 100
   * - Four passes
     - 334,012
   * - Summary and release
     - about 20
   * - Packet
     - about 345,300

The next packet's first store writes come about 25 us after ``cap_ready``
rises (capture, LTF replay and LTF FFT). This run's activity gives the power for
the IR budget below.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 15 55 15 15

   * - Unit
     - Function
     - Cells (estimate)
     - Cells (synthesized alone)
   * - ``capture``
     - Stream intake, packet framing, skid register, capture buffer addressing,
       parity
     - 1,500
     - 821
   * - ``derotator``
     - Replay addressing, 32-bit phase accumulator, 18-stage CORDIC at one sample
       a cycle, gain correction and rounding
     - 7,500
     - 6,670
   * - ``fft``
     - Stage and address sequencing, B butterflies, twiddle tables, block
       scaling, word assembly, tone read port
     - 18,000 at B = 2
     - 11,152 at B = 1
   * - ``tone``
     - Channel estimate and reciprocal, odd-tone interpolation, equalizer,
       common-phase correction, slicer, error power, leakage, flatness, mirror
       product
     - 13,500
     - 23,585
   * - ``tone_store``
     - Store access, read-modify-write, arbitration against AHB
     - 2,500
     - 2,497
   * - ``sequencer``
     - Passes and windows, pilot phase (CORDIC), offset refit (divider),
       convergence, buffer release
     - 3,000
     - 5,869
   * - ``summary``
     - Summary accumulation and the result stream
     - 1,000
     - 3,051
   * - ``regs``
     - Core end of the AHB crossing, registers, interrupt status
     - 2,000
     - 3,113
   * - ``ahb_port``
     - AHB-Lite slave on ``hclk``, crossing, reset alignment, ``irq`` register
     - 1,000
     - 344

The estimate was about 50,000 cells at B = 2, with about 6,000 for each
butterfly and its twiddle table. The first synthesis of the whole design gave
63,257 cells at B = 2, 57,500 at B = 1 and 74,411 at B = 4 (one butterfly and
its table is about 5,000 to 8,000 cells), so BUTTERFLIES is 1, the count nearest
50,000. The per-tone unit is the main excess over the estimate, because its
reciprocal, two complex multipliers, slicer and store-word assembly are each
pipelined for 1.0 GHz. The last column comes from synthesizing each unit
alone at the SS corner, so its sum differs slightly from the whole design. Memories, clock gates and
synchronizers are instantiated through the wrappers ``sram_2048x39``,
``sram_256x256``, ``clock_gate``, ``sync_bits`` and ``reset_sync``.

RTL freeze
----------

The RTL is frozen at commit c486302. The first freeze followed the per-tone
reciprocal's rounding fix, after the sustained run's error sums read 15.8% over
the model (runs/ keeps the record). Three changes came after it, each with a
reason from the design review (rows 17 to 19): clock gates for every register
group that holds on most cycles, the FFT's halving rounded half to even, and
the refit timed from window centres. From commit c486302 on, an RTL change
needs a reason from a report, a review or a failing test, and the outline and
the bump sources stay as the frozen RTL set them. The outline did not change
with the three changes, because the core was fixed at the first freeze and the
cells still fit it at 52.0%.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 50

   * - Memory
     - Macro
     - Count
     - Organization
   * - Capture buffer
     - fakeram7_2048x39
     - 6
     - Sample address a (0 to 12,287) in bank a[13:11], row a[10:0]
   * - Working memory A
     - fakeram7_256x256
     - 2
     - Word w (0 to 511) in bank parity(w), row w >> 1
   * - Working memory B
     - fakeram7_256x256
     - 2
     - As A
   * - Per-tone store
     - fakeram7_256x256
     - 4
     - Store word s (0 to 1,023) in macro s[9:8], row s[7:0]

The macros are single-port and have no write mask, so every write is a whole
word. A read issued at edge t gives its data in the following cycle, and the
data is registered at edge t + 1. The read data is undefined after a write or an
idle cycle and is never used then. Every chip enable is gated with ``!scan_en``.

A capture word is {parity, eop, sop, Q[17:0], I[17:0]} with the parity in bit 38
chosen so that the XOR of all 39 bits is 0. Replay checks it and reports a
mismatch in the summary.

A working-memory word holds eight samples. Lane j (0 to 7) is bits
[32j + 31 : 32j], with I in the low 16 bits and Q in the high 16 bits. FFT input
sample n goes to word n >> 3, lane n & 7 of memory A. parity(w) is the XOR of
the nine bits of w. The two words of a radix-2 pair differ in one address bit,
so they always lie in different banks and are read in one cycle.

A store word holds two pair records of 128 bits, pair 2s in bits 127:0 and pair
2s + 1 in bits 255:128. The record is given in the interface specification.


FFT
===

The FFT is radix-2 decimation in frequency with N = 2^L points, L = 8 to 12.
Stage s (0 to L - 1) has span h = N >> (s + 1). For every i with (i & h) = 0 it
takes u = a(i) and v = a(i + h) after the stage's input scaling and writes

.. math::

   a(i) = u + v, \qquad a(i + h) = (u - v)\,W^{m}, \qquad
   m = (i \;\mathrm{mod}\; h) \ll s, \qquad W^{m} = e^{-j 2\pi m / N}.

Stage s reads memory A when s is even and B when s is odd, and writes the other
at the same word addresses. The result of an L-stage FFT lies in A for even L
and in B for odd L, in bit-reversed order, with tone t at position
bitrev_L(t), word bitrev_L(t) >> 3, lane bitrev_L(t) & 7.

For h of 8 or more, a word pair is (w, w + h/8) with bit log2(h/8) of w clear and
lanes matched. For h below 8 it is (w, w + 1) with w even, and the butterflies
stay inside each word. The B butterflies of a cycle take B of a pair's eight, so
the pair is read 8/B times, once for each group, and is never held between
groups. Both result words are assembled and written once complete.

Twiddles are 16-bit, (round(32,767 cos(2 pi m / N)), round(-32,767 sin(2 pi m /
N))), from a table at 4,096-point resolution indexed by m x 4,096 / N. Each
butterfly has its own table, and octant symmetry may be used.

Read to write-back
------------------

A word is written back at most seven cycles after the read that supplies its
last operands. The edges are counted from the read.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Cycle
     - Work
     - Registered at its end
   * - 1
     - SRAM access (218 ps clock to output), bus to the logic
     - Read data
   * - 2
     - Operand select and input scaling
     - Operands
   * - 3
     - Add and subtract
     - Sum and difference
   * - 4
     - Twiddle product, first half
     - Partial products
   * - 5
     - Twiddle product, second half
     - Products
   * - 6
     - Rounding, saturation, word assembly
     - Write register
   * - 7
     - Bus to the macro pins (50 ps setup)
     - Written in the SRAM at edge 7

The two SRAM cycles carry no logic, so the 256-bit buses have most of a cycle to
cross the channel. With 30 ps of setup uncertainty, the read wire and the read
register's setup share 1,000 - 218 - 30 = 752 ps, and the write register's clock
to output and the write wire share 1,000 - 50 - 30 = 920 ps. The macro's hold
of 50 ps on every input needs hold buffers at the channel mouths. The 218 ps
and 50 ps come from the macro's only Liberty view, which serves every corner, so
they are estimates.

A stage drains before the next one reads. The next stage reads the memory that
this stage writes, and its data depend on every output of this stage through the
block scaling decision. The last write lands seven cycles after the last read,
and the macro has one port, so the next stage's first read comes at the eighth
edge. That costs 7 L cycles a symbol, which the symbol count above includes.

Block scaling
-------------

A stage scales its inputs by 1/2 when the largest abs(I) + abs(Q) over all
outputs of the previous stage reached 2^14. For stage 0 the previous stage is
the derotator. Each component is halved and rounded half to even, as
x -> (x + (x[1] & x[0])) >>> 1, so an odd value goes to the even one of its
two neighbours and the halving adds no mean. The block exponent e counts the
scaled stages, and the true spectrum is the output times 2^e. Every output
keeps a modulus under 2^15. When the previous stage's largest
abs(I) + abs(Q) is under 2^14, so is every input's modulus, since that sum bounds
the modulus. When it is not, the halving brings a modulus under 2^15 under 2^14.
A radix-2 butterfly at most doubles the modulus and the twiddle keeps it, so no
output passes full scale. Sums and products saturate to 16 bits all the same,
and a saturation sets the summary's saturation flag. Products round as
t = (d W + 2^14) >>> 15 for each component.


Precision and error floor
=========================

Samples enter at 18 bits. The derotator's output and the FFT data are 16 bits
with a block exponent. The analyzer's own floor must stay at -50 dB or lower on
a clean 4096-QAM packet, 12 dB under the -38 dB that 4096-QAM needs. The
testbench prints it as ``FIGURE floor_db``.

Derotator
---------

The sample at capture address a is turned by the phase phi(a) = (f a) mod 2^32
in units of 2^-32 turn, where f is the pass's offset per sample. The
accumulator is loaded with f a0 at the start of each window and again at the
start of the second copy of a repeated window, then adds f for each sample. The
phase is therefore tied to the sample's time in the packet, and guard samples
between the windows count. The output is

.. math::

   y = x\, e^{-j 2\pi \phi / 2^{32}} / 8,

rounded to 16 bits. The CORDIC rotates a quadrant first, negating parts exactly,
then makes 16 micro-rotations, then corrects its gain K by the factor round(2^16
/ (8K)). The division by 8 costs one bit against a full-scale component (2^17 /
8 = 2^14 in a 16-bit word), and leaves room for the rotation. The largest
modulus, a full-scale sample at 45 degrees, leaves at 23,170, under 32,767. The
residual angle of 16 micro-rotations is under atan(2^-15), which is at -90 dB
and is left out below.

The quadrant is the phase rounded to the nearest quarter turn, with a phase
half-way between two quadrants going to the higher one, and the residual is the
rest of the phase truncated toward minus infinity to 2^-24 turn. The
micro-rotations work on 24-bit words that hold the sample with 4 guard bits, and
their shifts truncate. Micro-rotation k (0 to 15) uses atan(2^-k) rounded to
2^-24 turn. It turns the sample clockwise when the remaining residual is zero or
positive, and counterclockwise when it is negative. The gain correction
multiplies by 4,975, and the product is divided by 2^20 and rounded half up.
These rules fix the derotator's output to the bit.

Rounding noise in the FFT
-------------------------

The noise model is the standard one for rounding in a radix-2 FFT with block
scaling (Formal Analysis and Verification of an OFDM Modem Design, chapter 5).
The figures below are derived here for this FFT and this packet. Each rounding
adds an error that is independent of the data, and an error that enters at the
input of stage s reaches every output through L - s stages, with a power gain of
2^(L - s) before the later scalings.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Rounding
     - Error power (LSB^2)
     - Where
   * - Derotator output
     - 1/6
     - Every sample
   * - Halving
     - 1/4
     - Every sample of a scaled stage
   * - Twiddle product
     - 1/6
     - Every difference output where W^m is neither 1 nor -j

The powers are for the complex 16-bit word. A halving leaves an even component
exact and moves an odd one by half an LSB, up or down with equal chance, so its
error has no mean. The last two stages have only the twiddles 1 and -j and add
no product noise.

The packet for the figures is a 320 MHz 4096-QAM packet with 3,984 populated
tones, a 2x LTF, a flat channel, no offset, and an RMS modulus at capture of
-12 dBFS (2^15 against a full-scale component of 2^17, with OFDM peaks then
reaching full scale). On such data about every second stage scales. A
typical data symbol scales at stages 1, 2, 5, 6, 9 and 11 (e_D = 6), and the
2,048-point LTF at stages 1, 2, 5 and 7 (e_L = 4). Against the mean power of a
populated tone, each stage of the data FFT adds the following.

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - Stage
     - Scaled
     - Halving (dB)
     - Products (dB)
   * - 0
     -
     -
     - -86.2
   * - 1
     - yes
     - -75.4
     - -83.2
   * - 2
     - yes
     - -72.4
     - -80.2
   * - 3
     -
     -
     - -83.2
   * - 4
     -
     -
     - -86.3
   * - 5
     - yes
     - -75.4
     - -83.3
   * - 6
     - yes
     - -72.4
     - -80.5
   * - 7
     -
     -
     - -83.8
   * - 8
     -
     -
     - -87.5
   * - 9
     - yes
     - -75.4
     - -86.2
   * - 10
     -
     -
     -
   * - 11
     - yes
     - -75.4
     -

Referred to the unscaled output, a halving at stage s costs 2^(L - s) 4^k times
1/4 LSB^2, where k counts the scaled stages up to and including s. With about
every second stage scaled, the halvings cost about the same wherever they fall,
and one that directly follows another costs 3 dB more. The halvings dominate,
and the products add about a fifth as much.

The reference model measures the FFT's own error against an exact DFT of the
same derotated samples of the floor packet (the clean 320 MHz 4096-QAM packet
at an offset of exactly FREQ_OFFSET, 40 kHz), after removing the gain of
32,767/32,768 that each lower branch adds. You get these figures from
``python3 model/make_cases.py --out tests/cases`` at commit 16c5d51. The
analysis column takes the stages that the window actually scaled and counts
product noise in every stage.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 22 22 20

   * - Window
     - N
     - e
     - Measured (dB)
     - Analysis (dB)
     - Measured with round half up (dB)
   * - LTF
     - 2,048
     - 5
     - -67.1
     - -66.5
     - -64.7
   * - Data 0
     - 4,096
     - 5
     - -66.0
     - -65.8
     - -63.9
   * - Data 1
     - 4,096
     - 5
     - -66.8
     - -66.5
     - -64.8

The analysis now matches the measurement within 0.6 dB, and it errs high
because it counts product noise in the last two stages. The last column is the
same measurement with the halving rounded half up (the model at commit
7be6f45). Its mean of a quarter LSB adds coherently on tones whose index has
few bits set, which made up the 2 dB.

Floor on a clean 4096-QAM packet
--------------------------------

The equalized tone is Z = Y C 2^(e_D - e_L) Phi, so both the data FFT's error
and the channel estimate's error appear in it. The odd tones of a 2x LTF average
two even estimates, which halves their error power, so the LTF counts at 3/4.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Source
     - Error power (dB)
   * - Derotator output rounding
     - -80.2
   * - Data FFT halvings
     - -66.4
   * - Data FFT products
     - -73.4
   * - LTF FFT (derotator, halvings and products, at 3/4)
     - -68.5
   * - Coefficient rounding, 12-bit mantissa of at least 1,024, worst case
     - -68.0
   * - Equalizer, phasor and error rounding (8 fractional bits, and 2^-14 for
       Y C 2^(e_D - e_L), with EQ_GAIN near 52, which maps a unit-power tone
       onto the 4096-QAM grid)
     - -86.1
   * - Floor
     - -62.3

The floor is 12.3 dB under the -50 dB goal. The model measures -62.9 dB
(-62.94) on the floor packet, where the FFT's share is -64.3 dB, and the
testbench compares its ``floor_db`` with the same packet. The derived floor is
0.6 dB higher because it takes the coefficient rounding at its worst case.
With the halving rounded half up the measured floor was -62.5 dB (-62.48), and
the FFT's share -63.7 dB. Both measured figures come from
``python3 model/make_cases.py --out tests/cases`` (commit 16c5d51 and
7be6f45). At lower levels the FFT scales
later, and the products of the unscaled early stages keep their size while the
signal falls. Below about -20 dBFS the floor therefore rises by up to 1 dB for
each dB of level. It is -60.8 dB at -24 dBFS and -57.3 dB at
-30 dBFS, and it reaches -50 dB near -38 dBFS.

.. note::

   The model's measured floor for this packet, and the testbench's
   ``floor_db``, are kept in runs/ with the run that measured them. The model
   measures the total in the last row and shows whether any stage saturates.
   The split between sources is derived only.

Center-tone leakage floor
-------------------------

Summary word 5 is the center-tone reading, and word 5 over word 6 gives the LO
leakage in dBc of the populated tones' power. On a clean packet with no
leakage the DC tone holds only rounding error. Tone 0 takes the sum output of
every butterfly, so no product rounding reaches it. Its error is the
derotator's and the halvings' share of the per-tone error above, which is
-66.2 dB against the mean populated tone for the typical data symbol (-66.4 dB
from the halvings and -80.2 dB from the derotator). With 3,984 populated tones
that is an expected reading of -102.2 dBc. Because the halvings have no mean,
this error is noise like that of any other tone and does not add up
coherently at DC.

Word 5 is rounded to its unit for each symbol, so one count is 2^16 / 4^e_D
in mantissa^2. At e_D = 5 a count is 64, while the DC error power that the
analysis gives for the floor packet's two data symbols is 14.7 and 12.7
(scaled stages 1, 3, 4, 6 and 9, and 1, 3, 5, 7 and 8). Word 5 of a clean
packet therefore mostly reads 0.

.. list-table:: Center-tone reading of the floor packet
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Round half to even
     - Round half up
   * - Word 5
     - 0
     - 299
   * - Word 5 over word 6
     - below -99.4 dBc (one count)
     - -74.6 dBc
   * - Bound that a testbench holds
     - word 5 at most 4 (-93.4 dBc)
     -

The figures are words 5 and 6 of the floor packet's committed summary, which
``python3 model/make_cases.py --out tests/cases`` writes (commit 16c5d51, and
7be6f45 for round half up). From 16c5d51 on, the command also prints the
reading. Word 6 of the packet is 8,682,020,314.

The bound is derived from the analysis. The DC error of a symbol is complex
Gaussian, so abs(Y_0)^2 is exponential, and the sum X over two symbols, each
taken at the larger mean of 15, exceeds x with the probability
e^(-x/15) (1 + x/15). Each symbol's rounding adds at most half a count, so word
5 reaches 5 only when X reaches 4 x 64 = 256, and that happens with a
probability of 7 x 10^-7. A word 5 of 5 or more on this packet therefore shows
a mean in the FFT or the derotator, or a wrong DC sum. The same reading on
a packet with LO leakage is the leakage, and the impaired 64-QAM test packet
at -35.0 dBc reads -34.9 dBc.

Phasor
------

The sequencer forms the phasor without an angle in between. A CORDIC in
vectoring mode turns the pilot sum P onto the positive real axis, and every turn
that it makes is applied to the gain as well. P is scaled by the largest power
of two that keeps both parts within a 20-bit word, truncated, and given 2 guard
bits. A quarter turn then brings it into the right half-plane, and 16
micro-rotations follow with truncating shifts. The quarter turn and each
micro-rotation are clockwise when the imaginary part is zero or positive, and
the quarter turn negates a part by inverting its bits. A clockwise quarter turn
takes the gain from (G, 0) to (0, -G - 1), a counterclockwise one to (0, G). The
gain starts on the real axis as EQ_GAIN times 39,797 (round(2^16 / K)), which is
EQ_GAIN / K with 16 fractional bits after the lowest 8 bits are dropped, and the
rotations restore the factor K. The phasor is the result rounded half up to 8
fractional bits and saturated to 16 bits, which is EQ_GAIN e^(-j angle(P))
within the residual angle atan(2^-15). With no pilots, or with P = 0, the phasor
is EQ_GAIN. The pilot phase theta for the refit is the sum of the turns' angles,
taken at 2^-20 turn (atan(2^-k) rounded) and rounded half up to 2^-16 turn.

Reciprocal
----------

The LTF sweep turns each tone's estimate into its coefficient C = 1/H, kept as
two 12-bit mantissas with a shared 4-bit exponent (interface specification,
Pair record). The input is h = 2H as the interpolation leaves it, 18 bits a
part. Every step below is exact in integers, and the model follows it bit for
bit. A rounding half up adds half an LSB and then truncates toward minus
infinity, negative values included.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Operation
   * - Normalize
     - Take each part's magnitude as x for x >= 0 and as the inverted bits
       -x - 1 for x < 0. With b the highest set bit of the two magnitudes ORed
       (0 when none is set), the shift is s = 16 - b. Each part of
       T = h 2^s / 4 is rounded half up to an integer, and a part of +32,768
       is saturated to 32,767. The larger part of T then lies from 2^14 to
       2^15.
   * - Power
     - p = T_i^2 + T_q^2, 32 bits unsigned. The octave k is 3, 2 or 1 when
       bit 31, 30 or 29 of p is its highest set bit, and 0 otherwise. p is
       shifted left by 3 - k and kept to 32 bits, so its highest bit is bit
       31. Bits 30:24 give the interval j (0 to 127), bits 23:14 the fraction
       f, and bits 13:0 are dropped.
   * - Chord
     - The inverse is v = start_j - floor((slope_j f + 512) / 1,024), close
       to 2^18 / m for the normalized power m = 1 + (j + f / 1,024) / 128.
   * - Product
     - P = v T for each part. With both magnitudes taken as above and ORed,
       l is 2 when bit 32 is set, 1 when bit 31 is set, and 0 otherwise.
       Each part is P / 2^(20 + l) rounded half up and clamped to +/-2,047.
       The imaginary part is then negated, because v T is a multiple of
       T / abs(T)^2 = 1 / conj(T).
   * - Exponent
     - E = 13 + k - l - s. From 0 to 15 it is coef_exp, and above 15 it is
       given as 15. Below 0 (a small estimate) both mantissas are shifted
       left by min(-E, 7), clamped to +/-2,047 again, and coef_exp is 0.
   * - Zero
     - When both parts of h are 0, coef_i, coef_q and coef_exp are 0. Any
       other h, even +/-1, takes the steps above with s = 16.

The table has 128 entries, one for each interval of the normalized power
m = 1 + j / 128. With M = 128 + j, both ends of the chord of 1/m are lowered by
2^22 / M^3, which is half the chord's largest gap to the curve, so that the
interpolation error is centred on zero:

.. math::

   \mathrm{start}_j = \left\lfloor \frac{2^{26} M^2 - 2^{23} + M^3}{2 M^3} \right\rfloor,
   \qquad
   \mathrm{slope}_j = \mathrm{start}_j
   - \left\lfloor \frac{2^{26} M^3 - 2^{23} (M + 1) + (M + 1) M^3}{2 (M + 1) M^3} \right\rfloor.

Each quotient is 2^25 / M (or 2^25 / (M + 1)) less 2^22 / M^3, rounded half
up. start_j is 18 bits (262,142 for j = 0, 131,586 for j = 127) and slope_j
is 11 bits, at most 2,032. The RTL computes both at elaboration.

Equalizer
---------

The equalizer shifts the phasor left by s bits, so that the highest bit of
either part that differs from its sign bit lands on bit 14 (s = 14 when there is
none). Y C 2^(e_D - e_L) is rounded half up to 2^(s - 15) and saturated to 20
bits, and its product with the shifted phasor is rounded half up to 2^-8 and
saturated to 17 bits to give Z. The pilot sum P adds the first rounding's values
at s = 0, and a saturation in either step on a data tone sets the summary's
saturation flag.

Slicer
------

Z is in grid units, where the constellation points are the odd integers from
-(M - 1) to M - 1 on each axis, with M = 2^QAM_LEVELS levels an axis. The
decision is, for each axis,

.. math::

   D = \mathrm{clamp}\left(2 \lfloor Z / 2 \rfloor + 1,\; -(M - 1),\; M - 1\right),

which gives the decision regions of the QAM demapping in Formal Analysis and
Verification of an OFDM Modem Design, section 4.4, extended from 8 to 64 levels
an axis. The boundaries are the even integers, and the outer regions are open.
The error e = Z - D has 8 fractional bits.


Per-tone pipeline
=================

A sweep takes one tone a cycle in pairs of increasing k, tone a = k and then
tone b = N - k (pair 0 takes tones 0 and N/2). A store word covers two pairs,
so it is read once before its first tone and written once after its fourth. The
FFT read port answers three cycles after a request and the store two cycles
after a read, and the two requests are timed so that a word's data and its
first tone arrive together. Every word is read and written once a sweep, so the
read-modify-write needs no bypass. A sweep starts only after the previous one
has written its last word.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Main sweep (data symbol)
   * - Fetch
     - Y from the FFT port, and the store word with both tones' coefficients
   * - Equalize
     - Y times C, shift by e_D - e_L, times the phasor Phi
   * - Slice
     - D and e for each axis, for a populated non-pilot tone
   * - Accumulate
     - abs(e)^2 into the tone's sum, abs(Y)^2 for a null tone, power and
       error sums for the summary, Y_a Y_b after each pair
   * - Write
     - Assemble the word with the sums and image re-encoded, write it back

Before the main sweep, the pilot pre-sweep reads Y and C of each pilot table
entry, one a cycle, and forms P = sum of Y C g pol. The sequencer returns the
phasor Phi = EQ_GAIN e^(-j angle(P)) from a sequential CORDIC. In the LTF sweep
the fetch takes the LTF bin and the roles, and the equalize step forms H and
its reciprocal.

An odd tone after a 2x LTF needs its upper neighbor, which belongs to the next
pair. The LTF sweep therefore reads word s + 1 before it writes word s, and
keeps pair 0's estimates and roles for the whole sweep, because tone N/2 is the
upper neighbor of tone N/2 - 1 and tone 0 that of tone N - 1. The neighbors'
roles decide the interpolation. An odd tone takes the mean of both even
neighbors of its own user, the nearer one alone when only one is populated
(zero-order extrapolation), and no estimate (coefficient 0) when neither is.
Interpolation never crosses a tone whose role has the user-start bit, and never
uses a null tone. Release 1.1 also skips a populated even neighbor whose
estimate is exactly 0 (a dead tone), which is a functional ECO of release 1.0.1.
Release 1.0.1 looks at the role alone, so such a neighbor is averaged in and
halves the odd tone's estimate (interface specification, Dead tones).


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 14 42

   * - Clock
     - Port
     - Functional
     - Shift
     - Domain
   * - Core
     - ``clk``
     - 1.0 GHz
     - 100 MHz
     - Everything but the AHB slave
   * - Fabric
     - ``hclk``
     - 500 MHz, asynchronous to ``clk``
     - 100 MHz
     - ``ahb_port`` and the ``irq`` register

Every flop has a synchronous, active-high reset, because ASAP7's scan flops
have no asynchronous reset. ``rst_n`` is asynchronous and passes a two-flop
``reset_sync`` on ``clk`` to become ``core_reset``. It must stay low for at
least two ``clk`` cycles so that the synchronizer samples it. ``hresetn`` is
synchronous to ``hclk`` as on any AHB, and ``fabric_reset = !hresetn`` resets
the slave directly, so the slave leaves reset on the same edge as the bus. One
``hclk`` cycle low is enough. Each domain also takes the other domain's reset
through a ``reset_sync`` of its own. Every clock gate is enabled while its
domain's reset is asserted, so that the synchronous reset reaches the gated
registers.

A core reset alone clears the whole core: datapath, registers, capture,
sequencer and summary. The SRAM contents stay as they were. A fabric reset
alone clears the AHB slave and ``irq``, and the core keeps its measurement and
its configuration.

The AHB slave holds one transfer at a time. It puts the address, the write flag
and the write data into holding registers and toggles ``req``, which crosses to
the core through ``sync_bits``. The core performs the access and toggles
``ack`` back. Read data and the response stay stable while ``ack`` crosses.

Clock gating
------------

Every register group that holds its value on most cycles is clocked through a
``clock_gate`` instance. The enable of a gate is the condition under which some
register of its group can change, taken from the registers' own enables, and it
always includes the domain's reset. The registers keep their own enables, so a
gate that is open while its group holds (in reset, or with ``scan_en`` high)
changes nothing. A group of a few flops that loads every cycle stays on the
free clock, since its gate would be open in nearly every cycle.

.. list-table:: Gated groups (flops from the synthesized netlist)
   :header-rows: 1
   :widths: 12 20 40 22 6

   * - Unit
     - Gate
     - Registers
     - Enable
     - Flops
   * - ``regs``
     - ``config_gate``
     - Configuration registers and the pilot table
     - ``register_write``
     - 633
   * - ``regs``
     - ``access_gate``
     - ``access_write``, ``access_address``, ``access_data``
     - ``state == IDLE``
     - 47
   * - ``regs``
     - ``forward_gate``
     - ``bus_write``, ``bus_address``, ``bus_lane``, ``bus_write_data``
     - ``store_start``
     - 46
   * - ``regs``
     - ``response_gate``
     - ``response_error``, ``response_data``
     - ``finish``
     - 33
   * - ``ahb_port``
     - ``holding_gate``
     - ``request_address``, ``request_write``, ``request_write_data``, ``ahb_rdata``
     - ``start``, ``state == CAPTURE`` or a read that completes (``read_return``)
     - 79
   * - ``capture``
     - ``sample_gate``
     - Port and skid words, packet framing, ``write_address``, ``write_data``
     - ``cap_valid``, ``port_beat`` or ``take_skid``
     - 147
   * - ``capture``
     - ``replay_gate``
     - ``replay_data``, ``read_parity``
     - ``read_pending``
     - 39
   * - ``derotator``
     - ``pipeline_gate``
     - CORDIC pipeline and output samples
     - ``busy``
     - 1,209
   * - ``derotator``
     - ``window_gate``
     - Window, multiply and read address registers
     - ``start`` in IDLE, MULTIPLY or READ
     - 171
   * - ``derotator``
     - ``phase_gate``
     - ``phase_accumulator``
     - ``replay_valid``
     - 32
   * - ``fft``
     - ``datapath_gate``
     - Butterflies, twiddles, assembly, read words, the control's sequencing,
       counters, tag pipelines and flags, and the input count
     - ``busy | start``
     - 1,828
   * - ``fft``
     - ``address_gate``
     - ``bank_address``
     - a stage read or write, an input write, or a tone read while idle
     - 32
   * - ``fft``
     - ``tone_port.tone_gate``
     - ``tone_i``, ``tone_q``
     - ``data_valid``
     - 32
   * - ``sequencer``
     - ``step_gate``
     - Sequence state, windows, offsets, counts and start pulses
     - a state's exit condition (``step_event``) or a pulse to clear (``step_pulse``)
     - 226
   * - ``sequencer``
     - ``cycle_gate``
     - ``symbol_active``, ``symbol_cycles``
     - ``symbol_active``, ``advance`` or ``summary_packet_start``
     - 33
   * - ``sequencer``
     - ``cordic``, ``refit`` and ``divider`` gates
     - Their datapaths
     - Unchanged
     - 648
   * - ``summary``
     - ``accumulate_gate``, ``stream_gate``
     - Sums and the result register
     - Unchanged
     - 603
   * - ``summary``
     - ``count_gate``
     - ``sending``, ``word_index``, ``packet_count``
     - ``done``, ``emit`` or ``sending & load``
     - 37
   * - ``tone``
     - ``datapath_gate``
     - Per-tone datapath
     - Unchanged
     - 4,109
   * - ``tone_store``
     - ``read_gate``, ``record_gate``
     - Read and merge records
     - Unchanged
     - 512
   * - ``tone_store``
     - ``bus_gate``
     - ``bus_is_write``, ``bus_word``, ``bus_slot``, ``bus_data``, ``bus_read_data``
     - A request taken in BUS_IDLE, or a read in BUS_READ_DATA
     - 78

Every other flop stays on the free clock.

.. list-table:: Groups on the free clock
   :header-rows: 1
   :widths: 16 54 30

   * - Unit
     - Registers
     - Reason
   * - Reset synchronizers, ``regs.fabric_sync``, ``ahb_port.core_sync``
     - Two flops for each synchronized bit
     - Synchronizer
   * - ``regs``
     - ``state``, ``ack_toggle``, ``abandoned``, ``request_seen``, ``core_pending``,
       ``bus_request``, ``irq_status``, ``irq_level``
     - Small control, loads every cycle
   * - ``ahb_port``
     - ``state``, ``ahb_readyout``, ``ahb_resp``, ``request_toggle``, ``ack_seen``,
       ``fabric_pending``, ``irq``
     - Small control, loads every cycle
   * - ``capture``
     - Valid, ready and hold flags, ``write_enable``, ``read_pending``,
       ``read_bank_held``, parity flags
     - Loads every cycle
   * - ``derotator``
     - ``state``, ``replay_read``, ``drain_count``, ``copy_start``, ``valid``, ``saturated``
     - Loads every cycle
   * - ``fft``
     - ``bank_enable``, ``bank_write``, the control's ``done``, ``saturated`` and
       ``exponent``, ``held_valid``, the tone port's valid flags and lane tags
     - Loads every cycle (``done`` must fall in the first idle cycle)
   * - ``sequencer``
     - ``next_end``, ``symbol_available``, ``next_fits``, ``symbol_distance``,
       ``result_pending``, the control of ``cordic``, ``refit`` and ``divider``
     - Loads every cycle
   * - ``summary``
     - ``done``, ``pending``, ``parity_seen``, ``saturation_seen``
     - Loads every cycle
   * - ``tone``
     - State, valid pipelines, counters and tags (118 flops)
     - Control of the per-tone unit, not reviewed for gating
   * - ``tone_store``
     - ``bus_state``, ``bus_done``, read tags and valid flags
     - Loads every cycle

Three groups hold a value that the free clock would have replaced, and none of
these values reaches a port. The capture port word loads only with
``cap_valid``, because it is read only behind ``port_valid``. The derotator's
``base_phase`` and ``step`` keep the last product until the start edge clears
them. The FFT control's tag pipelines hold while idle, when their sources hold
and every valid bit is 0. Note that the hold branches of the gated registers are
now taken only in reset. Branch coverage (``signoff run signoff/potomac.toml
--only lock,design,bench,coverage``) fell from 97.0% at commit e433b60 to 96.7%
at commit b40b03c for that reason.

You can measure the share with ``make clock-gate-share``, which runs
``scripts/clock_gate_share.py`` on ``CHECK_NETLIST``. The check traces each
flop's clock through buffers and inverters to a clock port or a clock gate.
It fails when the netlist cannot be read, when a clock cannot be traced, or when
fewer than 97% of all flops are gated. The free groups above hold about 300
flops (2.8%), so the floor catches the loss of any gate of about 25 flops or
more.

.. list-table:: Gated share of the flops (``scripts/clock_gate_share.py``)
   :header-rows: 1
   :widths: 16 14 14 14 14

   * - Unit
     - Flops
     - Before, synthesized
     - Before, final
     - After, synthesized
   * - ``ahb_port``
     - 96
     - 0.0%
     - 0.0%
     - 82.3%
   * - ``capture``
     - 201
     - 0.0%
     - 0.0%
     - 92.5%
   * - ``derotator``
     - 1,441
     - 83.9%
     - 83.9%
     - 98.0%
   * - ``fft``
     - 1,918
     - 82.0%
     - 82.0%
     - 98.6%
   * - ``regs``
     - 779
     - 0.0%
     - 0.0%
     - 97.4%
   * - ``sequencer``
     - 968
     - 66.9%
     - 66.9%
     - 93.7%
   * - ``summary``
     - 644
     - 93.6%
     - 93.6%
     - 99.4%
   * - ``tone``
     - 4,227
     - 97.2%
     - 97.2%
     - 97.2%
   * - ``tone_store``
     - 599
     - 85.5%
     - 85.5%
     - 98.5%
   * - Reset synchronizers
     - 6
     - 0.0%
     - 0.0%
     - 0.0%
   * - Total
     - 10,879
     - 79.5%
     - 79.5%
     - 97.2%

The before figures come from commit e433b60, on its synthesized netlist
(``synth/potomac.v``) and its final netlist after the ECO (``11_eco.v``). The
after figures come from ``make synth SYNTH_THREADS=2`` at commit b40b03c. The
final netlist of the closure build (commit 5d3c5f3, ``11_eco.v``) gives the
same shares, with 980 flops in the sequencer (93.8%) after the centered refit,
and 10,586 of 10,891 flops gated in all (97.2%).

Reset alignment
---------------

Both ends of the handshake must be clear before a new transfer crosses. Each
domain keeps a flag, ``core_reset_pending`` and ``fabric_reset_pending``, which
is 1 from reset and is cleared only after the other domain has acknowledged it
through a synchronized level.

* While the core's flag, as seen in the fabric domain, or the slave's
  acknowledge of it is up, the slave clears its ``req`` end and answers every
  transfer with ERROR, including one cut off in flight.
* While the fabric's own flag or the core's acknowledge of it is up, the slave
  holds HREADYOUT low, and it performs the transfer normally once aligned. The
  core clears its ``ack`` end when it sees the fabric's flag.

A transfer in the first cycle after ``hresetn`` rises is therefore taken with
wait states, never dropped, and no write is performed twice. Because the flags
are levels held until acknowledged, any reset pulse that its own domain samples
gives the whole sequence, however short it is against the other clock.

The core can still be busy with the cut-off access when the crossing is
aligned, because a store read waits for the per-tone unit, and the pilot
pre-sweep takes the store for up to 32 cycles in a row. The core marks such an
access abandoned while the fabric's flag is up, finishes it without toggling
``ack``, and only then takes the next request. The reset_fabric run tests this
on store reads that the pre-sweep holds for 16 ``hclk`` cycles, cut off by a
fabric reset of one and of two cycles at every cycle of their data phase. The
reset_fabric_slow run repeats the fabric reset steps with ``clk`` at 3 ns, so
that a one-cycle fabric reset is shorter than the core's early copy needs and
the crossing rests on the two flags alone. At the functional clocks the early
copy clears the core's ``ack`` end before the slave samples it, so there the
slave's wait changes only the number of wait states (run record "Fabric reset
over a held store read").

Modes
-----

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1, every
clock runs at 10 ns and only the scan paths are timed. ``scan_en`` is the test
enable of every clock gate and blocks every SRAM chip enable, so the memories
neither read nor write during shift.


Outline
=======

The outline is a rectangle 1.5 times as wide as tall, sized for 52% utilization
of macros and standard cells together at the floorplan, and fixed at RTL
freeze.

.. math::

   A_{core} = \frac{A_{macros} + A_{cells}}{0.52}, \qquad
   W = \sqrt{1.5\,A_{core}}, \qquad H = W / 1.5

The cell area A_cells is the one input that changes with the RTL. The plan's
estimate of 7,500 um^2 gave a core of 380.4 x 253.6 um. The table gives the
synthesized area after scan of the frozen RTL, and the outline is now fixed at
the core it gives: 386.424 x 257.850 um (99,639 um^2) inside a die of
390.744 x 262.170 um (102,441 um^2), with a 2.16 um margin on every side. The
floorplan stage still derives the 52% core from each synthesis and reports the
utilization that the fixed core gives (51.9% for the frozen RTL).

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Quantity
     - Value
   * - A_macros = 8 x 33.25 x 84.0 + 6 x 20.33 x 166.6
     - 42,666 um^2
   * - A_cells, standard cells after scan (synthesis at B = 1, 8,298 um^2 of
       cells and 793 um^2 for the scan flops)
     - 9,091 um^2
   * - A_core
     - 99,533 um^2
   * - Core W x H, snapped to rows and sites
     - 386.4 x 257.9 um
   * - Three bays with halos and channels
     - 371.0 um
   * - Left for the two bay boundaries, W - 371.0
     - 15.4 um

Floorplan
---------

The floorplan follows the data flow from west to east in three bays, with the
macros along the south edge and control along the north. The macros' pins all
lie on one edge (M4), so every macro faces a pin channel, mirrored (MY) where
its pins must face east. The macros block M1 to M4 only, so the buses turn up to
M5 at the pins and cross over the macros on M5 to M7. Every macro has a 2 um
halo on its sides without pins. The 8 um capture channels leave 4 um between
the halos, too narrow for rows, and are left to routing. The 12 um store
channel keeps its rows (8 um between the halos, a tap at each end) under a soft
blockage, which keeps global placement out and leaves them to the SRAM clock
leaf buffers and to what repair and legalization put there. The 60 um channel
is open to placement for the FFT datapath, with soft blockages 6 um deep along
its pins.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Bay
     - Contents
     - Width (um)
   * - West
     - Six capture SRAMs upright, as three mirrored pairs around 8 um pin
       channels, with capture and the derotator above them by the west pins
     - 2 + 3 x 48.66 + 2 x 4 + 2 = 158.0
   * - Center
     - Four working-memory SRAMs in two columns of two, the west column
       mirrored, memory A in one column and B in the other, facing a 60 um
       channel that holds the butterflies, twiddle tables and word registers
     - 2 + 33.25 + 60 + 33.25 + 2 = 130.5
   * - East
     - Four store SRAMs in two columns facing a 12 um pin channel, with the
       per-tone unit and store logic north of them
     - 2 + 33.25 + 12 + 33.25 + 2 = 82.5

A capture pair is 20.33 + 8 + 20.33 = 48.66 um, and the pairs stand 4 um apart
(two halos). The bays total 371.0 um against the core width in the outline
table (design review, row 5). If the restated width no longer leaves room, the
floorplan is redesigned, never the outline. The working-memory channel takes 2,048 bus pins and has
about 6,000 horizontal tracks on M4 and M6 and 3,800 vertical tracks on M3, M5
and M7 before straps. The sequencer, summary, registers and the AHB slave sit
in the north strip under their pins. A script places the macros by master and
instance name and checks pin edges, orientation and halos on every run, and the
floorplan check in CI holds the placed design to them.

Capture and the derotator are held above the capture SRAMs by a placement
region, because the placer alone pulls the derotator to the north centre
toward the sequencer and the FFT. Global placement derives the region from the
capture SRAMs and the ``cap_*`` pins. It spans the west bay from the core's
west edge to the east edge of the last capture SRAM, and rises from the SRAMs'
halo to the highest capture pin, or further if its cells would fill more than
half of it. Its members are the cells named ``capture.*`` and ``derotator.*``
and the unnamed logic and port buffers that drive only members. Cells of other
units may enter it. The floorplan check fails when a named cell of either unit
lies outside the area above the capture SRAMs. You find the region's box and
fill in the global placement log, on the line that begins ``Capture region:``.

Note that the SRAMs' read data pins (``rd_out``) lie on the lowest 68 um of
each capture SRAM, so the read data climbs the capture channels to the region.
This makes the capture SRAM nets about 15% longer than where the placer would
put the read registers, at the south end of the butterfly channel, while
timing and routing close as before (run record "Capture and the derotator over
the capture SRAMs").

Spare cells
~~~~~~~~~~~

From release 1.2 the block carries spare cells, so that a fix after tape-out
can be made in the metal layers alone. In release 1.4 they are placed with the
standard cells, after legalization and before the clock tree
(``spares_at_placement``), as in the two-butterfly derivative. Release 1.2
added them to the routed layout of its functional ECO, in sites that fill
held. Every input of a spare is tied through a tie cell, the spare
flop's clock is tied low and its reset held, and every output is left open.
The spares are on no scan chain and in no clock tree, and they count as cells
in the SLVT share and in the utilization.

The set is sized for the fixes that the block must be able to take. The
minimal patch of the dead-neighbour change, an OR over 64 estimate bits and
one AND for each of the two usable flags, came out of synthesis and repair as
50 cells and 12 buffers, 37 of them AND4x1 (run record "Minimal patch for the
dead-neighbor ECO"). The design's own mix is mostly complex AND-OR gates (28%
of the 67,550 logic cells), inverters (22%), flops (16%), buffers (10%) and
AND and OR gates (10%). A fix is built from simple gates, so a cluster holds
the simple forms of each of these, every type of the patch above, and AND4x1
four times over. The kit has no MUX2, so a mux is an AO22 with an inverter
for the select. The flop has an asynchronous set and reset, because every
functional flop is a scan flop without one and takes its reset through logic.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Type
     - Cells in a cluster
     - Drive
   * - Inverters
     - 2, 1
     - x1, x2
   * - Buffers
     - 2, 2, 1
     - x2, x3, x6f
   * - NAND of 2, 3 and 4 inputs
     - 2, 1, 1
     - x1, x1, xp75
   * - NOR of 2, 3 and 4 inputs
     - 2, 1, 1
     - x1, x1, xp75
   * - AND of 2, 3 and 4 inputs
     - 1, 1, 4 + 1
     - x2, x2, x1 and x2
   * - OR of 2, 3 and 4 inputs
     - 1, 1, 2
     - x2, x1, x1
   * - AOI21, AOI22, OAI21, OAI22
     - 1 each
     - x1
   * - AO22 (mux), OA21
     - 2, 1
     - x1 and x2, x2
   * - XOR2, XNOR2
     - 1 each
     - x1
   * - Flop with set and reset (DFFASRHQN)
     - 1
     - x1
   * - Tie cells, high and low
     - 1, 5
     - 24 inputs at most on each

Every spare is LVT, because a fix lands on a path that must still close at
speed, and the patch's cells all came out of repair in LVT. The list of types
stands in a single table in ``flow/settings/spares.tcl``. Add a row there for
every type that a planned fix needs, because a metal-only fix can use only what
the clusters hold.

The spares make up 2.5% of the logic cells, fill, taps, decaps and macros
aside, which gives 1,668 cells or 45 clusters of 37 on release 1.2's layout. A patch like the one
above then draws on about eight neighbouring clusters for its four-input
ANDs, and the clusters of the per-tone region hold enough for three such fixes.

The clusters are placed on a grid of 32 um tiles over the core. Each tile gets
clusters in proportion to its logic cells, at least one where it holds 150 or
more, and a tile with several splits its logic into equal shares along x and
aims a cluster at the centre of each share. Logic in a keep-out (the store
channel's clock and hold buffers) is not counted. A cluster takes the free
sites nearest its aim in a window of 6 um, which grows by 2 um up to 16 um
while the cluster does not fit. It never enters a macro, its halo or a
placement blockage, hard or soft. Fill under the new cells is removed and the
gaps are filled again with fillers alone. The layout script lists each
cluster in ``reports/13_spares_clusters.txt`` and the fill that it replaced in
``reports/13_spares_fillers.txt``.

The layout of release 1.2 gets 48 clusters, three more than the share,
because each tile rounds its own share and takes at least one. That makes
1,776 spares and 288 tie cells, 2.66% of the logic cells (3.09% with the tie
cells) and 224.6 um^2. Half of the logic cells have a cluster's aim within
9.8 um (Manhattan), and 95% within 17.9 um, a short route on M2 to M4. The
largest distance, 67.5 um, belongs to the few cells of tiles under the floor.
On release 1.1's layout, where the same grid gave 49 clusters, 24 served the
per-tone unit and 9 the FFT, 6 the derotator, 5 the sequencer and 5 the
registers and summary, by the unit that holds most registers within 32 um.

Most of the fill that the spares replace is decap cells. On release 1.2's
layout they take 1,547 decaps and 673 fillers, and the report of removed fill
agrees cell by cell with the decaps and fillers that are gone between
``12_eco.def`` and ``13_spares.def``. The kit's Liberty gives a decap no
capacitance, so each decap master is simulated from the kit's extracted
netlist and BSIM-CMG models at the voltage and temperature of each corner's
Liberty, and its capacitance between VDD and VSS is read at 1 MHz. Every
transistor of a decap is on, so the figure is mostly gate capacitance. At the
1 GHz clock every master reads within 0.02% of it. The three threshold
flavours of one size differ by 2% at most. ``make decap-figures`` gives you
the figures below (run at commit 91cd69b on the release build's
``12_eco.def`` and ``13_spares.def``).

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 16 26

   * - Decap cells
     - Each at TT
     - Before
     - After
     - Removed
   * - DECAPx1
     - 0.560 to 0.571 fF
     - 5,565
     - 5,457
     - 108 (1.94%)
   * - DECAPx2
     - 1.134 to 1.155 fF
     - 8,655
     - 8,196
     - 459 (5.30%)
   * - DECAPx4
     - 2.191 to 2.234 fF
     - 3,881
     - 3,606
     - 275 (7.09%)
   * - DECAPx6
     - 3.248 to 3.312 fF
     - 5,783
     - 5,524
     - 259 (4.48%)
   * - DECAPx10
     - 5.360 to 5.467 fF
     - 96,823
     - 96,377
     - 446 (0.46%)
   * - All decaps
     -
     - 120,707
     - 119,160
     - 1,547 (1.28%)
   * - Capacitance at TT (0.7 V, 25 C)
     -
     - 564.1 pF
     - 559.6 pF
     - 4.4 pF (0.78%)
   * - Capacitance at SS (0.63 V, 100 C)
     -
     - 490.0 pF
     - 486.2 pF
     - 3.9 pF (0.79%)
   * - Capacitance at FF (0.77 V, 0 C)
     -
     - 670.4 pF
     - 665.1 pF
     - 5.3 pF (0.78%)

The spares therefore remove under 0.8% of the decap capacitance between VDD
and VSS on the die, at every corner. Of the decaps removed, 1,101 are DECAPx1
to DECAPx6, whose counts fall by 1.9% to 7.1%, while the DECAPx10 cells, which
hold 93% of the capacitance, lose 0.46%. The capacitance of the spare and tie
cells themselves, and of the logic cells, is not counted.

As a check on DECAPx1_ASAP7_75t_R, which has three fins in each of its two
transistors, the TT model's 1 nm equivalent oxide over a gate of 70.5 nm (both
sides of the 32 nm fin and its 6.5 nm top) by 21 nm a fin, with the overlap
capacitance, gives 0.44 fF. The kit's schematic netlist simulates to 0.40 fF,
and the extracted wiring brings the cell to 0.56 fF. Note that the kit's model
cards are written for BSIM-CMG 107, and the model that the simulator loads
(111) ignores their ``version``, ``coremod``, ``capmod`` and ``nseg``.

On the two-butterfly derivative, whose spares are placed before the clock
tree, you run ``make b2-decap-figures``, which counts the final layout alone,
named by ``B2_DECAP_DEF`` (``build/potomac_b2/11_eco.def`` by default). Its
figures are not yet taken, because that layout has not been built.

A layout whose spares are designed in, such as the two-butterfly derivative's,
takes them at placement instead. With ``spares_at_placement`` set to 1 in the
derivative's settings, the detailed placement stage adds the clusters after
legalization and before the clock tree, with the same kit, share, grid, floor
and windows. The free sites are then the gaps of the legalized rows, and no
other cell moves. Few of these gaps are as long as the spare flop (1.40 um),
so each cluster is packed widest cell first. In the kit's order, 2 of the 46
clusters of release 1.2's placement found no room within 16 um. The spares and
their tie nets are FIRM and dont_touch, so that repair neither resizes a spare
nor buffers a tie net, and the router routes the tie nets with the design. The
clock tree and the scan chains leave the spares out as on the ECO's layout,
and the stage's endpoint check passes a spare flop's clock pin only when a
spare tie cell drives it. The clusters are listed in
``reports/6_place_spares_clusters.txt``. Such a layout takes no ``eco-spares``
stage, which stops on a layout that already holds spares.

On release 1.2's placement the same rule gives 46 clusters, 1,702 spares and
276 tie cells, 2.68% of the 63,599 logic cells (3.11% with the tie cells), and
the median distance from a logic cell to a cluster's aim is 9.9 um (run record
"Spare cells at placement").

Pins and port budgets
---------------------

Port budgets count from the mean clock arrival at the block's registers,
because the front-end and the measurement processor share ``clk`` and balance
to this block's insertion delay. Every port is driven by BUFx2_ASAP7_75t_R and
loaded with 5 fF. The clock uncertainty is 30 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Interface
     - Edge
     - Clock
     - Input and output delay
   * - Capture
     - West
     - ``clk``
     - 0.4 ns
   * - Results
     - North
     - ``clk``
     - 0.5 ns
   * - AHB-Lite and ``hresetn``
     - North
     - ``hclk``
     - 1.0 ns
   * - ``irq``
     - North
     - ``hclk``
     - 1.0 ns (output)
   * - Clocks and ``rst_n``
     - North
     -
     -
   * - Scan
     - South
     - shift
     - 5.0 ns

Power grid
----------

Supply comes only from the package bumps. They lie on a fixed 50 um grid at
(25 + 50i, 25 + 50j) um from the die's lower-left corner, VDD where i + j is
even and VSS where it is odd, over the whole die. The estimated outline holds
8 x 5 bumps, 20 of each net.

* M9 runs north to south. Under each bump, straps of the bump's own net fill
  its 16 um footprint, in segments one bump long.
* M8 runs east to west, with straps of both nets alternating, and spreads the
  current between bumps.
* M7, M6 and M5 straps bring it down to the M1 and M2 rails and to the SRAMs'
  M4 supply stripes. Every M5 and M6 strap pair crosses the butterfly channel,
  whose FFT datapath draws the densest current, and one M7 pair in three, which
  leaves vertical tracks for the 256-bit buses. Every M5 pair crosses the store
  channel, so that the rails of its rows are fed, and one M6 and M7 pair in
  three. A first grid with one pair in three on every layer over both channels
  dropped 2.42% in the butterfly channel (run record "Supply straps over the
  butterfly channel and rows in the store channel").

ASAP7 limits M8 and M9 straps to 2 um in width, and sign-off takes 0.4 ohm a
square on M7 to M9 and 6.3 ohm a V8 cut, so the grid uses many narrow straps
with full via arrays. Starting widths are 1.6 um on M8 and M9 and 0.544 um on
M7. Sign-off feeds each rail only at the M9 points of its own bumps, from a
source file that a script writes from the bump map.

The limit is 3% of supply per rail at 1.25 times the sustained run's power.
Static drop scales with current, so that is 2.4% (16.8 mV of 0.7 V) at the
sustained run's power, shared between the layer groups as follows.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Layer group
     - Share
     - Drop
   * - M9 and M8, spreading from the bump footprints
     - 1.2%
     - 8.4 mV
   * - M7 to M5 straps
     - 0.8%
     - 5.6 mV
   * - Rails, SRAM supply stripes and via stacks
     - 0.4%
     - 2.8 mV

The first share rests on grids of this kind measured in ASAP7, as given in the
sign-off command's closing notes. With each rail's bumps 50 um apart at
1.6 W/mm^2, a grid fed at one point a bump dropped 2.7%, and one fed at the strap
points under a 16 um pad dropped 1.3%. One point a bump would take about the
whole budget, so every M9 strap point inside a footprint is a source.

The SRAM models carry no power, so each 256x256 counts at 9 mW and each 2048x39
at 5 mW at full access, as estimates. That is 8 x 9 + 6 x 5 = 102 mW of macros.
With about 40 mW of standard cells (an estimate until the sustained run's
activity is read), the block draws about 140 mW, or 1.5 W/mm^2 over the core,
close to the density of the measured grids.

Clock tree
----------

``clk`` enters at the middle of the north edge. Its trunk ends in three taps,
one above each bay of SRAMs, 2.5 um above the bay's macros and at the middle of
the bay: over the middle capture pair's channel (84.0, 171.2 um), over the
butterfly channel (238.0, 174.7 um) and at the top of the store channel
(349.3, 174.7 um). Every SRAM clock pin lies on its macro's top edge, so each
tap stands beside its bay's pins and below the registers of the north strip.
Every clock pin on ``clk`` is driven from the tap of the bay that its x falls
in, with the edges half-way between neighbouring bays. The tree builder drives
the taps from a root buffer at the port, balances them against each other and
builds the tree below each tap. Every buffer of the tree is SLVT, and the
trunk and the upper levels use wider wires (the tree builder's non-default
rule), routed mostly on M5 to M7. The tree's wires are estimated on M5. With
LVT buffers the gated design's tree reached 339.2 ps at SS, and with SLVT
284.9 ps (run record "Clock insertion at the lower store SRAMs").

The farthest sinks are the lower store SRAMs' clock pins at the foot of the
store channel, about 154 + 176 um from the port. From the east tap they lie 89 um
straight down the channel. A trunk that ended at the die center stood in the
butterfly channel below most of the sinks, so the branches to the lower SRAMs
ran south twice, over about 460 um of wire (run record "Clock insertion at the
lower store SRAMs").

Each of the fourteen SRAM clock pins (25 fF, as much as about 56 flops) is a
sink of the register tree with a leaf buffer of its own. The leaf buffers are
placed at the pins before the tree is built, so that the tree builder balances
them with the flops and never puts the SRAMs on a separate macro tree. The
clock-tree stage stops if legalization moves a leaf buffer more than 30 um from
its pin. The capture region fills the rows over the capture SRAMs, where a leaf
buffer has been moved 21 um. The tree builder balances the leaf buffer's input,
and the leaf and its wire come after it, so on a routed layout an SRAM pin can
still end the tree. Where the settings ask for it (release 1.4), the ECO stage
then upsizes the tree buffer ahead of that leaf, one size a step, until no SRAM
pin arrives after the latest flop at SS. Clock gates sit beside the registers
they gate. Most registers are behind a gate, and the gated branches set the
depth of the tree, so the ungated registers and the SRAM pins are delayed to
meet them.

Insertion delay must be 350 ps or less and skew 80 ps or less at every corner,
counting the registers and the SRAM clock pins. Sign-off's clock figures leave
the SRAM pins out, so the project's insertion and skew script measures both.
At the clock-tree stage it estimates wires from placement and reads 40 to 50 ps
high at SS, so the figure that counts is the one on routed parasitics.

The tree is budgeted by the latest arrival at SS at each point along it, and
aims at 320 ps at the sinks, which leaves 30 ps for a rebuild to move. The
tree builder is held to 40 ps of skew, which leaves the rest of the 80 ps to
routing. The third column comes from ``make eco`` on commit da930e8, before
the clock gates and with LVT buffers, and the script on the parasitics of the
routed timing run. The last column comes from the closure build's own check
on the whole sign-off run's parasitics (run record "Closure sign-off"), which
measures the sinks only.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Point in the tree
     - Latest arrival
     - Routed, SS, da930e8 (LVT)
     - Closure build, SS (SLVT)
   * - Outputs of the bay taps
     - 200 ps
     - 101.3 to 195.0 ps
     -
   * - Outputs of the clock gates
     - 230 ps
     - 136.6 to 216.1 ps
     -
   * - SRAM clock pins
     - 320 ps
     - 255.4 to 274.9 ps
     - 251.5 to 279.4 ps
   * - Register clock pins
     - 320 ps
     - 243.7 to 283.1 ps
     - up to 284.9 ps
   * - Limit at every sink
     - 350 ps
     -
     -

The centre tap is the earliest because the gated branches below it are the
deepest. On the same run the skew was 39.4 ps at SS, 29.6 ps at TT and 24.7 ps
at FF, and the insertion 211.6 ps at TT and 172.6 ps at FF.

``hclk`` has a small tree of its own near the north pins.

Scan
----

Every flop is a mux-D scan flop. After the floorplan a script swaps the flops
for SDFH cells, and after global placement it stitches 16 chains by location.
Chains 0 to 14 hold the core domain, balanced within one flop, and chain 15
holds the fabric domain. Each chain stays in one clock domain, so no chain
needs a lockup latch. SDFH has only an inverted output, so a chain delivers its
input inverted when it holds an odd number of flops, and the shift simulation
accounts for it. No chain ends on the first stage of a synchronizer.
``scan_en`` gets a buffer tree.

Threshold voltage
-----------------

SLVT cells may be at most 28% of the cells, and LVT and RVT are free. Only the
clock tree's buffers are SLVT, about 500 cells. Every other SLVT cell is kept
from synthesis and repair, so the share stays under 1%. The project's own
script counts the share on the final layout.


Two-butterfly derivative
========================

The two-butterfly derivative (``potomac_b2``) is release 1.2's function with
release 1.4's exact error sum and BUTTERFLIES = 2, the count that the
requirements plan. It has no flatness floor. Its RTL is the frozen RTL with the
ECO's patches, ``derivative/two_butterflies.patch``, which sets the top's
default to 2, because sign-off elaborates the top without parameter overrides,
and ``eco/exact_error.patch`` (section "Exact error sum"). ``make b2-rtl``
writes that copy to
``build/potomac_b2/rtl``, and every stage target of the release runs on it as
``make b2-<stage>`` (for example ``make b2-place`` or ``make b2-signoff``). Its
settings file ``flow/settings/potomac_b2.tcl`` holds every number that differs
from the release's, and each stage reads it after its own settings. Ports,
clocks, modes, constraints, port budgets and limits are the release's. The
testbench is release 1.2's with ``derivative/exact_error_bench.patch``, which
adds the run error_sum (section "Exact error sum") and lets a run join tests
with '+'. The sign-off configuration is ``signoff/potomac_b2.toml``, with the
design file ``derivative/design.json`` and its twelve bench runs, in which
ahb and malformed share one run.

The second butterfly cuts a 4,096-point symbol from 32,983 to 20,695 cycles in
the sustained run (1.0105 times 8,192 + 12,288), and a four-pass packet from
345,908 to 225,076 cycles (65.1%), against the plan's 345,300 and 224,500.
Replay and the per-tone sweeps do not shrink with the butterfly count, so the
packet gains less than the symbol.

Size
----

Synthesis of the whole derivative gives 65,003 cells, 11,366 of them
registers, and 51,230 um^2 with the macros. The table gives each unit of the
derivative's RTL synthesized alone at SS against the 1.0 ns clock, at one and
two butterflies (``make unit-cells``). Only the FFT grows; the registers' unit
changes by the build register's constant.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cells, B = 1
     - Cells, B = 2
     - Registers, B = 1
     - Registers, B = 2
   * - ``capture``
     - 911
     - 911
     - 201
     - 201
   * - ``derotator``
     - 6,803
     - 6,803
     - 1,441
     - 1,441
   * - ``fft``
     - 11,036
     - 16,633
     - 1,918
     - 2,381
   * - ``tone``
     - 23,882
     - 23,882
     - 4,227
     - 4,227
   * - ``tone_store``
     - 2,503
     - 2,503
     - 599
     - 599
   * - ``sequencer``
     - 5,954
     - 5,954
     - 980
     - 980
   * - ``summary``
     - 3,067
     - 3,067
     - 656
     - 656
   * - ``regs``
     - 3,016
     - 3,023
     - 779
     - 779
   * - ``ahb_port``
     - 319
     - 319
     - 98
     - 98

The FFT alone grows by 5,597 cells, 463 registers and 715 um^2 of standard
cells, the second butterfly with its twiddle table and multipliers.

Outline
-------

The derivative's RTL is final before its first layout, so the outline is
derived from its first synthesis and fixed in its settings file before the
floorplan, as the release's was at RTL freeze. It is 1.5 times as wide as tall
at 52% starting utilization of macros, standard cells after scan and spare
cells together. The spare cells are placed with the standard cells, so they
count from the start. Their estimate is the release's rule applied to the
derivative: 2.5% of about 73,000 logic cells (the synthesized count times the
1.13 that the release grew by from synthesis to sign-off) in clusters of 37,
about 49 clusters, and about 52 after each tile rounds its own share, at
4.68 um^2 a cluster with its tie cells.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Quantity
     - Value
   * - A_macros
     - 42,666 um^2
   * - Standard cells after synthesis
     - 9,054 um^2
   * - Scan flops, 11,354 at 0.073 um^2 more each
     - 828 um^2
   * - Spare cells, estimate
     - 245 um^2
   * - A_core = (42,666 + 9,054 + 828 + 245) / 0.52
     - 101,525 um^2
   * - Core W x H, snapped up to sites and rows
     - 390.258 x 260.280 um
   * - Die, with the release's 2.16 um margin
     - 394.578 x 264.600 um (104,405 um^2)

The table holds the figures of the first synthesis, from which the outline was
fixed. The floorplan stage prints the same derivation from the netlist on every
run and the utilization that the fixed core gives: with the exact error sum it
reads 9,092 um^2 of cells and 829 um^2 of scan on 11,366 flops, 52.0% of the
fixed core. The die lies within 1% of the planned 104,300 um^2, and the bumps
stay the release's 8 x 5 grid of 50 um, written to
``signoff/potomac_b2.power_sources.toml`` by the grid stage. The placed layout
gives 50 clusters and 234.0 um^2 of spare and tie cells, 4% under the
estimate.

Floorplan
---------

The derivative keeps the release's three bays, macro order, halos, pin
channels and the 8.86 um between macros that stand back to back. The core is
3.834 um wider than the release's, and all of it goes to the butterfly
channel, which becomes 63.834 um. The channel holds both butterflies, their
twiddle tables and the word registers that they share. The second butterfly
adds 715 um^2 of cells, and the wider channel adds 3.834 x 170.2 um = 653 um^2
of rows between the working memories, so the channel's density stays near the
release's. The placer had judged routability against full tracks, while the
router keeps a quarter of each layer, and a dense first placement left global
routing of the clock-tree database with 5 tracks of overflow on 7 full gcell
edges in the channel. The derivative's placement therefore takes the router's
layer adjustment, a density of 0.70 and a routability aim of 0.9 (run record
"Derivative: global-route overflow in the butterfly channel"). On the layout
with the exact error sum, ``make b2-capture-figures`` reads a mean density of
0.298 in the channel at placement (peak bin 0.760) and 0.313 (0.763) with the
spares and the clock tree's buffers, and global routing of the clock-tree
database ends with no overflow; both global routes of the routing stage end
without the router's overflow error. The channel is the tightest place of the
derivative, but no other bay holds congestion that would justify taking width
from it. The scan pins in the channel's south edge and the taps of the clock
trunk move with it.

The capture SRAMs stand flipped top to bottom (R180 and MX), so that their data
pins, which lie on the lowest 68 um of each SRAM's pin edge, face the capture
logic in the strip above them. Their clock pin then lies at the bottom, where
the release has no rows, so the SRAMs are lifted by 16 rows (4.32 um) and the
rows under them take the clock leaf buffers. On the derivative's placement
this cut the capture SRAM nets from 62,311 to 35,711 um of half-perimeter and
from 63,765 to 36,664 um of global route, and placed setup was +37.1 ps
against +28.1 ps with the release's orientation (run record "Two-butterfly
derivative: first synthesis and floorplan"). Since their clock pins face the
bottom of the bay while the bay's clock tap stands above it, the clock-tree
stage gives them a second tap under the bay, beside their leaf buffers
(``sram_pin_taps``). Reached from the tap above, around the macros, they had
set the whole tree's latency at 350 to 379 ps at SS (run record
"Two-butterfly derivative release 1.1").

The spare cells are designed in: ``spares_at_placement`` puts the release's
kit, share, grid and windows into the legalized placement before the clock
tree, as the section "Spare cells" describes.

Power and IR drop
-----------------

The sustained run at B = 2 is the derivative's heaviest draw, and its power and
static IR drop are measured from that run's activity. The SRAMs count at their
fixed estimates (141.9 mW of the total), the FFT reads each word pair four
times a stage instead of eight, and only the logic's share can change, so the
drop was expected near the release's 1.58%. The grid is the release's, with no
straps added over the butterfly channel. The figures of the signed-off layout
stand in the run record "Two-butterfly derivative: whole sign-off runs".


Flatness floor (release 1.3)
============================

Release 1.3 is a metal-only fix on release 1.2's final layout
(built at commit 8c8ef49), made from its spare cells. It changes one rule of the
flatness results, so that flat 0 tells you that a populated tone's estimate is
exactly 0. That is a dead tone, an odd tone after a 2x LTF without a usable
neighbor, or an odd tone whose two usable neighbors cancel (1,200 + 400j and
-1,200 - 400j, say). A populated tone whose estimate is not exactly 0 reads at
least 1 in the store's flat field and at least 1 in its term of summary words
9[31:0], 9[63:32] and 10. A null tone and a tone without an estimate keep 0.

The RTL change is ``eco/flat_floor.patch``, applied after release 1.2's
patches. The reciprocal already tests its input, the estimate 2H, for 0, and
the patch brings that flag out at the two stages where the floor is applied.
The summary's floor sits ahead of ``flat_value_4`` rather than behind it, so
that the compares and the 48-bit sum keep release 1.2's timing.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Point
     - Floor
     - Zero flag
   * - Store flat, per-tone pipeline stage 12
     - ``flat_code[12]`` is 1 where ``flat_code[11]`` is 0 and the estimate is
       not, else ``flat_code[11]``
     - ``reciprocal.zero_10``
   * - Summary term, stage 4
     - ``flat_value_4`` takes 1 where its input (``flat_rounded[33:10]``) is 0
       and the estimate is not, else its input. The largest and smallest
       compares and the sum behind it are unchanged
     - ``reciprocal.zero_2``

The store's flat field is abs(H)^2 x 2^-10 rounded to nearest, which is 0 for
abs(H)^2 under 512, that is abs(H) under 22.6 LSB of the LTF mantissa. The
summary's term is abs(H)^2 x 2^-8 rounded, which is 0 for abs(H)^2 under 128,
that is abs(H) under 11.3 LSB. Between 11.3 and 22.6 LSB only the store's field
is lifted, because the term already reads 1 or more there.

Everything else stays as in release 1.2: every other store field and summary
word, the coefficient of a weak tone, the populated count, every cycle count,
and the behavior of every port. Rows M1 to M3 of the design review give what
the metal-only layout must keep.

The model takes the floor as an option (``model.METAL``), and
``python3 model/make_cases.py --metal`` writes ``eco/floor_cases/``. That folder
holds release 1.2's cases written again with the floor and the four floor
cases, which aim a tone at each condition at 256 and 4,096 points after a 1x
and a 2x LTF. The generator refuses a floor case unless the models of release
1.2 and 1.3 show each aimed condition. The fix's testbench patch
(``eco/flat_floor_bench.patch``) compares the flat field and words 9 and 10 of
every case exactly, checks in every store read that a populated tone reads
flat 0 exactly where its coefficient is 0 and a null tone reads 0, and runs the
floor cases in the run flat_floor with the whole summary (but the cycle count)
and store compared exactly.


Exact error sum (release 1.4)
=============================

Word 3 is the exact error power sum of the last pass for every legal input. A
data tone's error is under 2^16 on each axis in 2^-8 grid, since the slicer
subtracts an odd grid point from a 17-bit Z, so its power is under 2^33 in
grid^2 x 2^-16. The per-tone unit sums a symbol's at most 4,096 tones in 46 bits
(under 2^45) and hands all 46 to the summary. The summary adds the low 32 bits
at once and the high 14 a cycle later with the carry, as for the other sums,
into a 52-bit total that holds 64 symbols (under 2^51), and word 3 is that total
with 12 zero bits above it.

The RTL change is ``eco/exact_error.patch``, applied after release 1.3's
patches. It adds 6 bits to the held high half and 6 to the total, so 12 flops,
and changes no other result. Release 1.4 is laid out anew from the patched copy
by the release's scripts in ``build/exact``, with the spare cells placed before
the clock tree and the ECO stage's balance of the SRAM clock pins
(``flow/settings/potomac_exact.tcl``), and judged by
``signoff/potomac-exact.toml`` with the release's limits. Its testbench patch
(``eco/exact_error_bench.patch``) adds the run error_sum, which measures one
QPSK data window 24 times with a gain that puts each symbol's error sum past
2^40 and word 3 past 2^46, and compares the whole summary (but the cycle count)
and the store exactly. The case is written by ``python3 model/make_cases.py
--metal`` into ``eco/floor_cases/``, beside the cases of release 1.3, and the
generator refuses it unless a symbol's sum in the model passes 2^40 and word 3
passes 2^46.

The two-butterfly derivative takes the same RTL patch after its own patches,
where it applies line for line, and is laid out anew by the release's scripts
in ``build/potomac_b2``. Its testbench patch
(``derivative/exact_error_bench.patch``) adds the same run error_sum, and its
case is written by ``python3 model/make_cases.py --b2`` into
``derivative/cases/`` with the ECO's arithmetic, since the derivative has no
flatness floor. ``make b2-bench-old-rtl`` runs it on the derivative's RTL
without the patch, where it must fail on word 3 alone.


Mutants that no test can show
=============================

The sign-off mutant check runs the testbench on one-bit changes to the RTL. The
mutants below survive it because no input at the ports can make them change an
output.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port shows it
   * - 13, ``derotator.rounded_q[14]`` stuck at 0 in ``rounded_q > 32767``
     - Bit 14 cannot decide that comparison for any value, and the derotator's
       output never comes near full scale.
   * - 19 (18 in earlier runs), ``tone.qam[2]`` stuck at 0 in the slicer's ``3'd3`` item
     - Only a QAM_LEVELS of 7 reaches it, and the register resets to 6 and
       refuses 7.
   * - 93, ``replay_read`` stuck at 1 in a capture bank enable
     - It adds reads of the capture buffer while replay is idle, and their
       data is never taken, because the read data register still follows
       ``replay_read``.
   * - 102, and 108 (seed 1), ``state == IDLE && start`` stuck at 1 for
       ``derotator.length`` and ``derotator.start_address``
     - The sequencer changes the window length and address only in the cycle in
       which it starts the derotator, which is idle then, so the values held are
       the same.
   * - 110, ``symbol_result_valid && result_ltf`` stuck at 1 for
       ``summary.ltf_flat_max``
     - The per-tone unit's largest flatness changes only in an LTF sweep, and
       each pass's LTF result loads it after its pass start has cleared it. The
       extra loads after each data result repeat the same value.
   * - 15 (seed 3), ``derotator.remaining[1]`` inverted
     - The count still reaches its last read after exactly ``length`` reads
       whenever the length is a multiple of 4, and every window is a power of
       two from 128 to 4,096 samples long.
   * - 17 (seed 3), ``summary.dc_high[10]`` stuck at 0
     - The bit is bit 42 of a center-tone power, which is a mantissa power
       under 2^31 scaled by 4^e_D and 2^-16. With e_D at most 12 (one halving
       a stage) the power stays under 2^40.
   * - 101 (seed 2) and 94 (seed 1), ``fft_done`` stuck at 1 for
       ``sequencer.tone_exponent_data``
     - The per-tone unit takes this exponent only when a sweep starts and uses
       it only in a data sweep. Every data sweep starts in the cycle after the
       done pulse of its own transform has loaded the right value.
   * - 113 (seed 4) and 90 (seed 1), ``SETUP`` read as ``IDLE`` for
       ``sequencer.tone_ltf_mode`` and ``sequencer.ltf_log2_size``
     - The last load in ``IDLE`` comes with ``packet_done``, one cycle before
       ``SETUP``, and the configuration is locked from the start beat, so the
       same value is loaded.
   * - 17 (seed 2) and 26 (seed 1), ``busy | start`` stuck at 1 in the FFT's
       datapath clock gate enable
     - Every register behind the gate keeps its own load condition or is
       reloaded before it is used, as the section on clock gating requires,
       so the extra edges while idle change only power.
   * - 12 (seed 4), ``stage_write`` stuck at 1 in the chip enable of FFT
       bank 3
     - It adds reads of bank 3 at its held address while the bank has no
       request. Their data is never used, because the butterflies and the
       tone port use a bank's output only in the cycle after a requested read,
       which returns the same word with or without the mutant.
   * - 28 (seed 3), clock inverted at ``tone_store.bus_gate``
     - The bus request and read lane registers then load at the falling edge
       before the rising edge at which they would load, with the same values.
       Nothing samples them in that half cycle, so only static timing sees
       the change.
   * - 21 (seed 2), ``tone.new_sum_12[8]`` stuck at 0 in the running sum's leading-bit search
     - The search result only picks the encoder's shift once the leading bit is above 15.
       Losing bit 8 changes the result only when bit 8 leads, and any result up to 15
       gives the same shift and no overflow.
   * - 100 (seed 3), ``~tone_access`` stuck at 1 in ``tone_store.bus_write_fire``
     - The store takes an AHB write only while the block is idle, and the per-tone unit
       reaches the store only while it is busy. A write accepted as a packet starts ends
       thousands of cycles before the first sweep, so the two never meet.
   * - 104 (seed 3), ``fft.tone_port.tone_valid`` stuck at 1
     - The per-tone unit is its only load, and it registers ``tone_i`` and ``tone_q``
       whenever the flag is set. Those outputs change only in a cycle in which the flag is
       set, or in reset, and every sweep begins with a read, so a held or cleared value is
       never used.
   * - 105 (seed 4), ``state == IDLE && start`` stuck at 1 for ``tone.ltf_kind``
     - The sequencer writes ``tone_ltf_mode`` only in SETUP, before the per-tone unit
       starts on the packet, so following it in every cycle holds the same value through
       each LTF sweep. Data sweeps do not read it.
   * - 95 (seed 5), constant bit 0 inverted in the reset value of ``tone.tone_read``
     - The FFT's tone port is held in reset by the same core reset, so the read it sees in
       the first cycle after reset only loads the port's output register. No sweep uses
       that value, because the unit's valid pipeline is empty.
   * - 17 (seed 1), bit 0 inverted in a stage of ``tone.sum_encoder``'s leading-bit search
     - The stage is one of those for bits 8 to 15, and the inverted value is the position
       found below it, so the result stays at 15 or less. Any result up to 15 gives the
       encoder the same shift and no overflow.
   * - 28 (seed 1), bit 1 of the reset value of ``regs.fabric_sync.q`` inverted
     - The bit is the core's view of the fabric reset flag. The core ignores it while in
       reset and reloads it on the first edge after. The slave sees the core acknowledge its
       flag during a core reset, so after overlapping resets it clears the flag earlier and
       the first transfer waits fewer cycles. The number of wait states is not fixed.

Mutant 24 of seed 4 (``fabric_reset_core.meta`` stuck at 0) removes the core's
early copy of the fabric reset. The fabric's pending flag, which holds through
the reset, still blocks the core two cycles later. The difference is only
whether a write cut off in flight by a fabric reset is performed, and the
interface allows it to be performed once or not at all, so no test can require
either outcome.

Mutant 90 of seed 5 (``sequencer.cordic.scaled_gain[0]`` stuck at 0) lowers
the phasor's gain by one part in 39,797, which moves the phasor by less than one
LSB. The phasor case of the sizes run compares its summary and store to the bit
and catches it.

Mutant 113 of seed 3 (the core reset lost from ``tone.store_write``) changes an
output, but no test can require the difference. It lets the per-tone unit finish
the store write that it requested in the cycle in which the core reset takes
effect. The reset_core run resets the core on every cycle of an LTF sweep's
store writes, and the mutant passes it. With the mutant, the first store word is
seen written when the reset comes 1,403 cycles after the packet's end beat
instead of 1,404, and every other check holds. The interface lets a sweep's
store writes go on for up to 4 ``clk`` cycles after ``rst_n`` falls. The
block's last write lands at the third ``clk`` edge after the fall and the
mutant's at the fourth, so no test can require 1,404.

Three former survivors are caught since the section Reciprocal fixes the
reciprocal to the bit and the testbench compares the coefficient fields
exactly. Mutant 4 (``tone.reciprocal.step_6[10]`` stuck at 0) raises the
inverse by one 2^-18 step, mutant 11 of seed 3 (bit 7 of ``slope_table`` entry
53 inverted) moves it by up to 128 steps in that interval, and mutant 20 of
seed 1 (``tone.reciprocal.rounded_top_i[3]`` stuck at 1) moves the normalized
estimate. Each moved coefficients by one or two LSBs, inside the one LSB and 2%
that the store comparison allowed before. With any of these changes made by
hand to a copy of the RTL, the bench fails on a coefficient field in four of
its runs (run records "Reciprocal to the bit and the dead tone" and "Six draws
of mutants on the final tests").
