=====================
Potomac-VSA interface
=====================

Potomac-VSA has two clock domains. The capture stream, the result stream and
all measurement logic run on the core clock ``clk``. The AHB-Lite slave and the
interrupt output run on the fabric clock ``hclk``, which is asynchronous to
``clk``. The registers and the per-tone store live in the core domain and are
reached through a request and acknowledge crossing.

You configure a measurement over AHB, set CTRL.enable, and feed packets on the
capture stream. For every packet the block sends a summary of eleven 64-bit
words on the result stream, and the per-tone store then holds the results of
the packet's last pass.


Operation
=========

1. Write the configuration registers, the pilot table and the role lanes of the
   store while the block is idle.
2. Set CTRL.enable. ``cap_ready`` rises and the block waits for a beat with the
   start flag.
3. From the packet's start beat until its summary has left, STATUS.busy is 1.
   Writes to the configuration registers and to the store get ERROR in that
   time.
4. The block measures the packet in one to four passes and sends the summary.
   IRQ_STATUS bit 0 (summary sent) is set when the summary's last word is
   taken.
5. Read the summary, then the store. Without CTRL.hold_store, capture takes the
   next packet as soon as the summary has left, and that packet's LTF sweep
   overwrites the store. With CTRL.hold_store set, ``cap_ready`` stays low after
   the summary until you write COMMAND.release, so you can read the whole store
   and rewrite roles first.


Ports
=====

Every output comes from a register. The stream and AHB inputs are registered at
the port, except ``res_ready``, ``ahb_ready``, ``ahb_sel`` and ``ahb_trans``,
which go straight to the enables of the registers they control. ``hresetn`` is
the synchronous reset of the AHB slave without a register between.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 8 63

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz (100 MHz in shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside on ``clk``
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, synchronous (HRESETn)
   * - ``cap_valid``
     - in
     - 1
     - ``clk``
     - A sample is offered
   * - ``cap_ready``
     - out
     - 1
     - ``clk``
     - The block takes a sample
   * - ``cap_i``, ``cap_q``
     - in
     - 18
     - ``clk``
     - Sample, two's complement
   * - ``cap_sop``, ``cap_eop``
     - in
     - 1
     - ``clk``
     - Start and end flags, valid with ``cap_valid``
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - A summary word is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes a word
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - Summary word
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - High with word 10, the last of a summary
   * - ``ahb_sel``
     - in
     - 1
     - ``hclk``
     - HSEL
   * - ``ahb_addr``
     - in
     - 16
     - ``hclk``
     - HADDR, byte address
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - HTRANS, bit 1 starts a transfer (NONSEQ or SEQ)
   * - ``ahb_write``
     - in
     - 1
     - ``hclk``
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - ``hclk``
     - HSIZE, only 3'b010 (word)
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - HREADY of the bus
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - HRESP, 0 OKAY, 1 ERROR
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - HRDATA
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - Interrupt, active-high level
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, 0 in the RTL before chains are stitched

A transfer on either stream happens at a rising ``clk`` edge where valid and
ready are both 1, and exactly once for that edge.


Capture stream
==============

A beat is a cycle with ``cap_valid`` and ``cap_ready`` both 1. ``cap_i``,
``cap_q``, ``cap_sop`` and ``cap_eop`` are taken with the beat.

``cap_ready`` is 1 when the core is out of reset, CTRL.enable is 1 and no packet
is held in the buffer. A packet is held from its end-flag beat until the
summary has left, and with CTRL.hold_store set, until COMMAND.release. When the
end-flag beat comes in cycle T, ``cap_ready`` is still 1 in cycle T + 1 and 0
from cycle T + 2. A beat taken in cycle T + 1 is kept in a skid register and is
the first beat that capture sees when it next takes beats.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State and beat
     - Effect
   * - Waiting, beat without ``cap_sop``
     - Discarded
   * - Waiting, beat with ``cap_sop``
     - Written at address 0 and starts a packet. With ``cap_eop`` as well, the
       packet is one sample long.
   * - In a packet, beat without flags
     - Written at the next address
   * - In a packet, beat with ``cap_sop``
     - Written at address 0, restarts the packet and sets the restarted flag.
       With ``cap_eop`` as well, the packet ends one sample long.
   * - In a packet, beat with ``cap_eop``
     - Written at the next address and ends the packet
   * - In a packet, beat without ``cap_sop`` that would be sample 12,289 or
       later
     - Discarded and sets the truncated flag. Every beat is then discarded up to
       and including the next end-flag beat, which ends the packet. A start
       flag in this stretch is ignored.

The captured length is the number of samples held, 1 to 12,288, counted from the
last start. ``cap_ready`` stays 1 while a truncated packet's tail is discarded.
A packet offered while the previous one is held simply waits, because
``cap_ready`` is 0. Clearing CTRL.enable in a packet stalls it (``cap_ready``
falls) and it continues when CTRL.enable is set again.

Capture addresses count from the packet's first sample. LTF_START, DATA_START
and SYMBOL_STRIDE are given in these addresses. Replay checks the parity that
capture stores with every sample. A mismatch can only come from the memory and
sets the parity error flag. A testbench can provoke it only by corrupting the
capture memory's contents.


Result stream
=============

A summary is eleven words, word 0 first, with ``res_last`` high on word 10. A
word is offered with ``res_valid`` and held until it is taken. ``res_valid``
may be 0 between the words of a summary. ``res_ready`` may change in any
cycle. The block stays busy, and takes no new packet, until word 10 has been
taken.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Word
     - Bits
     - Content
   * - 0
     - 63:48
     - Packet number, 0 for the first summary after a core reset, then
       incremented by one for each summary (modulo 2^16)
   * - 0
     - 47:32
     - Flags: bit 32 truncated, 33 restarted, 34 parity error, 35 saturation,
       36 converged, 37 short, bits 47:38 are 0
   * - 0
     - 31:28
     - log2 N
   * - 0
     - 27:24
     - Passes run
   * - 0
     - 23:16
     - Data symbols measured in each pass (S)
   * - 0
     - 15:14
     - 0
   * - 0
     - 13:0
     - Captured length in samples
   * - 1
     - 63:32
     - Offset used in the last pass, 2^-32 turn a sample
   * - 1
     - 31:0
     - Last refit correction delta, signed, same unit
   * - 2
     - 63:32
     - Cycles spent in data symbols over all passes, from the start of replay
       to the last store write of each symbol
   * - 2
     - 31:24
     - LTF block exponent e_L of the last pass
   * - 2
     - 23:16
     - 0
   * - 2
     - 15:0
     - Data symbols processed over all passes
   * - 3
     - 63:0
     - Error power sum of the last pass, unsigned, grid^2 x 2^-16
   * - 4
     - 63:32
     - Tone-symbols counted in word 3
   * - 4
     - 31:16
     - 0
   * - 4
     - 15:0
     - Populated tones in the LTF of the last pass
   * - 5
     - 63:0
     - DC tone power sum of the last pass, mantissa^2 x 4^e_D x 2^-16
   * - 6
     - 63:0
     - Populated tones' power sum of the last pass, same unit
   * - 7
     - 63:0
     - Image sum, real part, signed, Y_a Y_b x 4^e_D x 2^-16
   * - 8
     - 63:0
     - Image sum, imaginary part, signed, same unit
   * - 9
     - 63:32
     - Largest flatness over populated tones, (LTF mantissa)^2 x 2^-8
   * - 9
     - 31:0
     - Smallest flatness over populated tones, same unit
   * - 10
     - 63:0
     - Sum of flatness over populated tones, same unit

A populated tone is one whose role has the LTF reference +1 or -1. Pilots are
populated. The power sums and the image sum run over the last pass's data
symbols, each symbol's terms scaled by 4^e_D with its own block exponent e_D.
Every rounding to nearest in the store and the summary goes half up.
Word 3 sums abs(e)^2 over every populated non-pilot tone of every data symbol of
the last pass, and word 4[63:32] counts those tone-symbols. The image sum runs
over every pair of the store. With no populated tone, words 9 and 10 are 0.
With M = 2^QAM_LEVELS levels an axis, the EVM is

.. math::

   \mathrm{EVM\ (dB)} = 10 \log_{10}
   \frac{w_3\, 2^{-16}}{w_4[63{:}32]\cdot \tfrac{2}{3}\,(M^2 - 1)}.

Flags are set for the whole packet. Saturation is set if, in any pass, the
derotator or the FFT saturated or the per-tone unit saturated on a data tone,
and parity error if any replay met a parity mismatch. Converged is set when the
last pass's refit met CONV_THRESH.

A packet is short when its LTF window is not wholly captured. It is not
measured, its summary is sent at once with the short flag, passes run 0, S 0,
word 1 holding FREQ_OFFSET and a delta of 0, and words 2 to 10 all 0. A packet
with no complete data window is measured in one pass with delta 0 and is
converged.


AHB-Lite slave
==============

A transfer starts at a rising ``hclk`` edge where ``ahb_sel``,
``ahb_trans[1]`` and ``ahb_ready`` are all 1. ``ahb_addr``, ``ahb_write`` and
``ahb_size`` are taken at that edge. HTRANS IDLE and BUSY start nothing, and a
SEQ transfer is handled as a NONSEQ one. The slave holds one transfer at a
time.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Slave outputs
   * - Address phase
     - HREADYOUT 1 (idle)
   * - First data cycle
     - HREADYOUT 0. A write's data is taken from ``ahb_wdata`` at the end of
       this cycle.
   * - Wait cycles
     - HREADYOUT 0, HRESP 0
   * - Last data cycle, OKAY
     - HREADYOUT 1, HRESP 0, HRDATA valid for a read
   * - Last two cycles, ERROR
     - HREADYOUT 0 with HRESP 1, then HREADYOUT 1 with HRESP 1

Every transfer therefore has at least one wait state, and the number of wait
states is not fixed. HRDATA holds a read's data until the next transfer
completes. Its value after a write or an ERROR is not specified. A write is
performed in the core before its transfer completes, so a later read sees it.
When the crossing is aligned and the block is idle, a register transfer
completes within 16 ``hclk`` cycles.

A transfer gets ERROR, and has no effect, when any of these holds.

* ``ahb_size`` is not 3'b010, or ``ahb_addr[1:0]`` is not 0.
* It is a write to a read-only or unmapped address below 0x8000.
* It is a write to a configuration register (0x020 to 0x054, 0x080 to 0x0FC) or
  to the store while the block is busy.
* It is a write of a value out of range: FFT_SIZE outside 8 to 12, PASS_CONFIG 0
  or above 4, QAM_LEVELS 0 or 7, SYMBOL_COUNT above 64, PILOT_COUNT above 32.
* The core is in reset, or the crossing has not yet been aligned after a core
  reset (see Resets).

Every other read gets OKAY, and a read of an unmapped address below 0x8000
returns 0. Bits outside a register's fields are
ignored on write and read 0.


Registers
=========

Addresses are byte addresses of 32-bit words. The registers are in the core
domain and are reset by a core reset only.

.. list-table::
   :header-rows: 1
   :widths: 10 19 8 13 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x504F5641
     -
   * - 0x004
     - BUILD
     - RO
     - 0x10 + B
     - [3:0] BUTTERFLIES, [7:4] version 1
   * - 0x008
     - CTRL
     - RW
     - 0
     - [0] enable, [1] hold_store
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] busy, [1] capturing, [2] store held, [3] configuration locked,
       [11:8] e_L, [14:12] passes run
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] summary sent, [1] truncated, [2] restarted, [3] parity error,
       [4] saturation, [5] not converged
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - [5:0], one bit for each IRQ_STATUS bit
   * - 0x018
     - COMMAND
     - WO
     -
     - [0] release the held store, reads 0
   * - 0x020
     - FFT_SIZE
     - RW
     - 12
     - [3:0] log2 N, 8 to 12
   * - 0x024
     - LTF_START
     - RW
     - 0
     - [13:0] capture address of the LTF window
   * - 0x028
     - LTF_MODE
     - RW
     - 0
     - [0] 2x LTF
   * - 0x02C
     - DATA_START
     - RW
     - 0
     - [13:0] capture address of data window 0
   * - 0x030
     - SYMBOL_STRIDE
     - RW
     - 0
     - [13:0] samples from one data window to the next
   * - 0x034
     - SYMBOL_COUNT
     - RW
     - 0
     - [6:0] data symbols to measure, 0 to 64
   * - 0x038
     - FREQ_OFFSET
     - RW
     - 0
     - [31:0] signed offset of the first pass, 2^-32 turn a sample
   * - 0x03C
     - PASS_CONFIG
     - RW
     - 4
     - [2:0] largest number of passes, 1 to 4
   * - 0x040
     - CONV_THRESH
     - RW
     - 0
     - [31:0] unsigned, 2^-32 turn a sample
   * - 0x044
     - QAM_LEVELS
     - RW
     - 6
     - [2:0] n, 1 to 6, for 2^n levels an axis (QPSK to 4096-QAM)
   * - 0x048
     - EQ_GAIN
     - RW
     - 0
     - [14:0] unsigned, 8 fractional bits
   * - 0x04C
     - PILOT_COUNT
     - RW
     - 0
     - [5:0] pilot table entries used, 0 to 32
   * - 0x050
     - PILOT_POLARITY_LO
     - RW
     - 0
     - [31:0] bit s for data symbol s, 0 to 31
   * - 0x054
     - PILOT_POLARITY_HI
     - RW
     - 0
     - [31:0] bit s - 32 for data symbol s, 32 to 63
   * - 0x058
     - PACKET_COUNT
     - RO
     - 0
     - [31:0] summaries sent since core reset
   * - 0x05C
     - LAST_OFFSET
     - RO
     - 0
     - [31:0] offset of the last pass of the last packet (word 1[63:32]),
       loaded when the packet's summary starts
   * - 0x080 + 4j
     - PILOT[j], j = 0 to 31
     - RW
     - 0
     - [11:0] tone (FFT bin, taken modulo N), [16] sign, 1 for -1
   * - 0x8000 to 0xFFFF
     - Store
     - RW
     -
     - See Per-tone store

Every other address below 0x8000 is unmapped.

Control and status
------------------

CTRL and COMMAND can be written at any time. CTRL.enable only gates the capture
of beats. A packet already captured is measured and its summary is sent whatever
CTRL.enable is. CTRL.hold_store is sampled when a summary's last word is taken.
If it is 1 then, the store is held. STATUS bit 2 (store held) is then 1, the
block is not busy, and configuration and store writes are accepted. A write of 1
to COMMAND[0] releases a held store. It is ignored when the store is not held,
and clearing CTRL.hold_store does not release it.

STATUS.busy is 1 from the beat that starts a packet until the packet's summary
has been taken. When a start beat waits in the skid register, busy may drop for
as little as one cycle between the two packets. STATUS.capturing is 1 from the
beat that starts a packet to the beat that ends it. STATUS bit 3 (configuration
locked) equals busy. From one clk cycle after STATUS.capturing falls,
STATUS[14:12] counts the packet's passes begun and STATUS[11:8] holds the e_L
of its latest LTF transform, both from 0. Until then, and between packets, they
show those of the last summary sent.

Measurement configuration
-------------------------

The block measures a packet with the register contents at its start beat, since
configuration writes are refused from then until the summary has left. Let
N = 2^FFT_SIZE. The LTF window starts at LTF_START and is N samples long, or N/2
with LTF_MODE set. Data window s (s = 0 to S - 1) is
[DATA_START + s x SYMBOL_STRIDE, DATA_START + s x SYMBOL_STRIDE + N). S is the
number of these windows that lie wholly inside the captured samples, and at
most SYMBOL_COUNT.

A pass derotates the sample at capture address a by the phase f a (modulo
2^32, in 2^-32 turn), where f is the pass's offset. The phase is tied to the
sample's place in the packet, so guard samples between windows count, and both
copies of a repeated 20 MHz LTF start at the same phase. The first pass uses
f = FREQ_OFFSET.

A pass ends with a refit from the pilot phases. theta_s, the angle of data
symbol s's pilot sum in 2^-16 turn, is unwrapped against the previous symbol,
with 0 for the LTF. A residual offset turns every sample of a window, and the
transform averages that turn, so the phase that a window's tones show is the
phase at the window's center. The refit therefore measures time between window
centers. With N_L the LTF window's length (N/2 with LTF_MODE set, otherwise N),

.. math::

   dt_s = \mathrm{DATA\_START} + s \cdot \mathrm{SYMBOL\_STRIDE} + N/2
          - \mathrm{LTF\_START} - N_L/2,

which adds N/4 to the distance between window starts when LTF_MODE is set. A
repeated 20 MHz LTF counts as one window of N/2 samples, because both copies
start at the same phase. The correction is

.. math::

   \delta = \mathrm{round}\left(2^{16}\,
   \frac{\sum_s dt_s\,\theta_s}{\sum_s dt_s^2}\right)

in 2^-32 turn a sample, rounded half away from zero and saturated to +/-(2^31 -
1). The sums are exact. Every measured window lies in the 12,288 captured
samples, so abs(dt_s) is at most 12,288 - (N + N_L)/2, which is 12,096 at N =
256 and 9,216 at N = 4,096. With the 127 symbols that SYMBOL_COUNT can hold,
sum(dt_s^2) stays under 2^35 and abs(theta_s) under 2^22, and abs(sum(dt_s
theta_s)) stays under 2^43. The pass has converged when abs(delta) is at most
CONV_THRESH. The correction delta is 0 when sum(dt_s^2) is 0. The summary is
sent when the pass has converged or PASS_CONFIG passes have run, and otherwise
the next pass uses f + delta modulo 2^32.

The pilot table's first PILOT_COUNT entries give the tones and signs whose
equalized values set each data symbol's common phase. Bit s of PILOT_POLARITY
inverts the pilots of data symbol s. The phasor applied to a symbol is
EQ_GAIN e^(-j theta), with theta the angle of the pilot sum, or EQ_GAIN alone
when PILOT_COUNT is 0. EQ_GAIN maps the equalized tone onto the constellation
grid, where the points are the odd integers from -(M - 1) to M - 1 on each axis.

Refit convergence
-----------------

Timed from window centers, the fit is unbiased, so the first pass removes the
offset error up to what the data tones leak into the pilots, and the second
pass only confirms it. A 2x-LTF packet with a known offset error converges in
two passes when that residual is within CONV_THRESH. Timed from window starts,
each correction would overshoot by 1 + (N/4) sum(dt) / sum(dt^2), which is
1.185 on the packet below, and the packet would need three passes.

The packet is the floor packet: 320 MHz, 2x LTF, 4096-QAM, 32 pilots, two data
symbols, clean, and with a true offset of 0x00083127 (40,000.007 Hz). It is
measured with CONV_THRESH 0x800 (152.6 Hz) and PASS_CONFIG 4, with
FREQ_OFFSET set below the true offset by the error in the table. The offset
error is the pass's offset minus the true offset, in 2^-32 turn a sample.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 20 22

   * - FREQ_OFFSET (error)
     - Passes run
     - Pass 2 offset error
     - Pass 2 delta
     - Timed from starts
   * - 0x0007FCB9 (1 kHz)
     - 2, converged
     - 97 (7.2 Hz)
     - -95
     - 3 passes, pass 2 error 2,614 (194.8 Hz)
   * - 0x000793DE (3 kHz)
     - 2, converged
     - 302 (22.5 Hz)
     - -288
     - 3 passes, pass 2 error 7,838 (584.0 Hz)

A testbench holds the 1 kHz run to this: the summary shows 2 passes with the
converged flag, and the offset of the last pass (word 1[63:32]) lies within
268 (20 Hz, 2% of the error) of the true offset. The residual after one pass is
under 0.8% of the error in both runs, and the bound leaves room for the hardware's
pilot phases to differ from the model's by a step. You get these figures from
``python3 model/refit_passes.py --error-hz 1000`` (and ``--error-hz 3000``) at
commit 16c5d51, and the last column from the same script run on the model of
commit 7be6f45.

Interrupt
---------

IRQ_STATUS bits are set when a summary's last word is taken. Bit 0 is set by
every summary. Bits 1 to 4 are set when the summary carries the truncated,
restarted, parity error or saturation flag, and bit 5 when its converged flag is
clear, which includes a short packet. Writing
1 to a bit clears it. A bit set and cleared in the same cycle stays set.
``irq`` is 1 while any bit of IRQ_STATUS and IRQ_ENABLE is 1 in both. It follows
a change of either register within 4 ``hclk`` cycles after the transfer that
made it completes, or after the summary's last word for a new event.


Per-tone store
==============

The store holds N/4 words of 256 bits for an N-point measurement, two mirror
pair records in each. Pair k (0 to N/2 - 1) holds tone a = k and tone b = N - k,
except pair 0, whose tone b is N/2. Tones are FFT bin indices, so a negative
frequency -f is bin N - f. Store word s holds pair 2s in bits 127:0 and pair
2s + 1 in bits 255:128.

Over AHB, store word s is at 0x8000 + 32 s, and lane l (0 to 7) of it, bits
[32l + 31 : 32l], at 0x8000 + 32 s + 4 l. The role lanes are lanes 0 and 4.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Tone t
     - Pair
     - Half
     - Role bits at 0x8000 + 16 x pair
   * - 0
     - 0
     - a
     - 3:0
   * - 1 to N/2 - 1
     - t
     - a
     - 3:0
   * - N/2
     - 0
     - b
     - 7:4
   * - N/2 + 1 to N - 1
     - N - t
     - b
     - 7:4

Pair record
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Bits
     - Field
     - Format
     - Content
   * - 3:0
     - role_a
     - role
     - Written by software
   * - 7:4
     - role_b
     - role
     - Written by software
   * - 19:8
     - coef_a_i
     - signed 12
     - Tone a's coefficient, real
   * - 31:20
     - coef_a_q
     - signed 12
     - Tone a's coefficient, imaginary
   * - 43:32
     - coef_b_i
     - signed 12
     - Tone b's coefficient, real
   * - 55:44
     - coef_b_q
     - signed 12
     - Tone b's coefficient, imaginary
   * - 59:56
     - coef_a_exp
     - unsigned 4
     - Tone a's coefficient exponent
   * - 63:60
     - coef_b_exp
     - unsigned 4
     - Tone b's coefficient exponent
   * - 73:64
     - flat_a
     - uf10
     - Tone a's flatness
   * - 83:74
     - flat_b
     - uf10
     - Tone b's flatness
   * - 93:84
     - sum_a
     - uf10
     - Tone a's running sum
   * - 103:94
     - sum_b
     - uf10
     - Tone b's running sum
   * - 113:104
     - image_i
     - signed 10
     - Pair's image sum, real
   * - 123:114
     - image_q
     - signed 10
     - Pair's image sum, imaginary
   * - 127:124
     - image_exp
     - unsigned 4
     - Pair's image sum exponent

A role has four bits. Bits 1:0 give the LTF reference: 00 null (tone not used),
01 for +1, 11 for -1, and 10 is reserved and treated as null. Bit 2 marks a
pilot. Bit 3 marks a user start, the first tone of a new user's resource unit.
Interpolation and extrapolation never cross into it from the tone below. After a
2x LTF only null or populated matters for an odd tone, and its sign is ignored.

A uf10 value has the exponent e in bits 9:6 and the mantissa m in bits 5:0, for
m x 2^e. The block rounds to nearest when it encodes and saturates at 63 x 2^15.

* coef is C = 1/H for the tone, C = (coef_i + j coef_q) x 2^-(coef_exp + 14),
  against the mantissa of the LTF FFT (e_L is in summary word 2 and STATUS).
  max(abs(coef_i), abs(coef_q)) is in 1,024 to 2,047 unless coef_exp has
  saturated at 0 or 15. A tone without an estimate has coef 0 and flat 0.
* flat is abs(H)^2 in (LTF mantissa)^2 x 2^-10, with the reference sign removed.
  For an odd tone after a 2x LTF, H is the interpolated one. From release 1.3 a
  populated tone whose H is not exactly 0 reads at least 1 (Dead tones).
* sum, for a populated non-pilot tone, runs over the pass's data symbols and
  adds abs(e)^2 in grid^2 x 2^-8, where e is the equalized tone minus its
  decision. For a null tone it adds abs(Y)^2 of the unequalized FFT mantissa
  x 2^-10. For a pilot, whatever its reference, it stays 0.
* image runs over the pass's data symbols and adds Y_a Y_b (unequalized
  mantissas, complex product) x 2^-16, kept as (image_i + j image_q) x
  2^image_exp with max(abs(image_i), abs(image_q)) in 256 to 511 unless
  image_exp is 0.

A data sweep adds each term to the decoded field with all its fraction bits and
rounds only once, half up, when it writes the field back. The sum's exponent is
the lowest at which the rounded mantissa fits in 6 bits. The image's exponent
is taken from the leading bit of both parts before rounding (the ones'
complement stands in for a negative part's magnitude), and a mantissa that then
rounds to 512 is held at 511, or at -511 for -512.

Channel estimate
----------------

For a tone with an LTF reference, H = ref x L, where L is the LTF FFT's output
for that tone. With LTF_MODE clear, tone t uses bin t of an N-point FFT. With
LTF_MODE set, even tone 2m uses bin m of an N/2-point FFT, or for N = 256 bin 2m
of a 256-point FFT of the 128-sample window taken twice. An odd tone t whose own
role is populated is interpolated from its even neighbors P = t - 1 and
Q = t + 1 (modulo N). P is usable when its role is populated, t has no user
start bit and H_P is not exactly 0. Q is usable when its role is populated, Q
has no user start bit and H_Q is not exactly 0. H is (H_P + H_Q)/2 with both,
H_P or H_Q with one, and there is no estimate with neither. Release 1.0.1 does
not test H_P and H_Q for 0 (Dead tones).

An LTF sweep writes coef and flat, keeps the roles, and clears sum and image. A
data sweep updates sum and image. Words s of N/4 and above are not touched.

Store access
------------

A store read returns the lane as it is when the core performs the read. A store
write, accepted only while the block is idle, is a read-modify-write of the
whole word by the core, so the other seven lanes keep their contents.


Dead tones
==========

A transmitter may send nothing on a tone that the roles mark as populated.
When the LTF bin of such a tone is exactly 0, its estimate H is 0, and the
block still treats the tone as populated. You find it in the flatness results.
A populated odd tone after a 2x LTF that has no usable neighbor has no
estimate and gives the same results, and so does one whose two usable
neighbors cancel (1,200 + 400j and -1,200 - 400j, say), because their mean is
exactly 0.

In release 1.3, flat 0 means exactly this. A populated tone whose estimate is
not exactly 0 reads at least 1 in the store's flat field and at least 1 in its
term of word 9[31:0], word 9[63:32] and word 10, however small the estimate
is. A null tone and a tone without an estimate keep 0. Every other field,
every cycle count and the behavior of every port stay as in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Result
     - Dead tone
   * - Word 4[15:0], populated tones
     - Counted
   * - Word 9[31:0], smallest flatness
     - 0
   * - Word 9[63:32], largest flatness
     - Not changed (0 only when every populated tone is dead)
   * - Word 10, flatness sum
     - Adds 0, so the mean flatness (word 10 over word 4[15:0]) includes the
       tone
   * - Store coef and flat
     - coef_i, coef_q, coef_exp and flat are 0
   * - Equalized data tone
     - Z = 0, because C = 0. The decision is 1 + j, so e = -1 - j
   * - Words 3 and 4[63:32], error sum and count
     - The tone is counted, and adds abs(e)^2 = 2 grid^2 (131,072 in the
       word's unit) for each data symbol
   * - Store sum of a data tone
     - Adds 2 grid^2 (512 in the field's unit) for each data symbol
   * - Word 6, power sum
     - Adds abs(Y)^2 of the tone, which holds only noise
   * - Words 7 and 8, and the pair's image
     - The pair adds Y_a Y_b, to which the dead tone brings only its noise
   * - Pilot sum P
     - A dead pilot adds 0 (Y C = 0), so the phase comes from the other
       pilots. With every pilot dead, P = 0 and the phasor is EQ_GAIN
   * - Store sum of a dead pilot
     - Stays 0, as for every pilot

Note that the error words cannot show the power that a dead data tone lacks.
A received 0 decides to the innermost point, so on a 256-QAM packet the tone
adds 2 grid^2 against a mean symbol power of 170. Use word 9[31:0] and the
store's flat field to find dead tones.

A weak tone reads as follows in release 1.3. H is in LTF mantissa LSB.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Result
     - Populated tone with H not exactly 0
   * - Store flat
     - abs(H)^2 x 2^-10 rounded, or 1 where that rounds to 0 (abs(H) under
       22.6)
   * - Its term in words 9 and 10
     - abs(H)^2 x 2^-8 rounded, or 1 where that rounds to 0 (abs(H) under
       11.3)
   * - Word 9[31:0]
     - 0 only when a populated tone has an estimate of exactly 0, or when no
       tone is populated
   * - Store coef
     - Not 0. Below 6 LSB its larger part is +/-2,047 at exponent 0, because
       the reciprocal clamps the lifted mantissa

The floor cases of release 1.3 (floor_ltf2x, floor_ltf1x, floor_4096 and
floor_weak) hold a tone of each kind, at 256 and 4,096 points after a 1x and a
2x LTF. In floor_weak every one of the 16 populated tones lies under 11.3 LSB,
so word 9 reads 1 in both halves and word 10 reads 16. These figures come
from ``python3 model/make_cases.py --metal`` at commit 8bbae4f, and the
testbench matched them on the fix's RTL in the bench check of its sign-off
configuration.

Weak tones in release 1.2
-------------------------

Release 1.2 and the releases before it read flat 0 for a weak tone as for a
dead one. Check coef as well before you take a tone as dead there.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Result
     - Populated tone with H not exactly 0, release 1.2
   * - Store flat
     - abs(H)^2 x 2^-10 rounded, so 0 below 22.6 LSB
   * - Its term in words 9 and 10
     - abs(H)^2 x 2^-8 rounded, so 0 below 11.3 LSB, and word 9[31:0] then
       reads 0 with no dead tone in the packet
   * - Store coef
     - As in release 1.3

In small_estimates, release 1.2 reads flat 0 on the six tones of 0.5 to 4 LSB
where release 1.3 reads 1, and word 10 is 6 lower. In the last packet of orders,
whose second user lies 73 dB down, 62 tones read flat 0 and word 9[31:0] reads
0, against 1 in release 1.3.

Odd neighbors after a 2x LTF
----------------------------

After a 2x LTF, the interpolation (Channel estimate) skips an even neighbor
whose estimate is exactly 0 (both parts 0), as it skips a null tone, and the
odd tone takes its other neighbor's estimate alone. An odd tone whose two even
neighbors are both dead or null gets no estimate and reports as a dead tone.
Release 1.1 does this. It is made as a functional ECO of release 1.0.1, whose
RTL stays frozen in ``rtl/``, with the change in ``eco/``.

The dead_ltf2x case has nothing sent on data tone 238 (-18) of a 20 MHz 256-QAM
packet with two data symbols. In release 1.1 its odd neighbors 237 and 239 read
flat code 801 (33 x 2^12) and coef_exp 10, as tones 236 and 240 do, and the
packet's EVM is -42.9 dB. A dead data tone after a 1x LTF (dead_tone) leaves the
packet at -43.0 dB. These figures come from ``python3 model/make_cases.py
--eco`` at commit 1c9434d, and the testbench matched them on the patched RTL in
the bench check of the ECO's sign-off configuration.

Release 1.0.1
~~~~~~~~~~~~~

Release 1.0.1 decides from the roles alone whether a neighbor is usable, so a
populated odd tone next to a dead even tone takes the mean of that 0 and its
other neighbor. Its odd neighbors report as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Result
     - Odd neighbor of a dead even tone, release 1.0.1
   * - Estimate H
     - Half of its other neighbor's estimate
   * - Store coef
     - Twice the expected coefficient, so coef_exp is one lower
   * - Store flat, and its term in word 10
     - A quarter of the expected abs(H)^2, so the flatness reads 6 dB low
   * - Equalized data tone
     - Twice the transmitted point. Its error is largest for points in the
       outer half of each axis, because they clamp at the outer decision.
   * - Words 3 and 4[63:32], and the store sum
     - The tone is counted, and adds its error for each data symbol

In dead_ltf2x, release 1.0.1 reads flat code 673 (33 x 2^10) on tones 237 and
239 against 801 on tones 236 and 240, with coef_exp 9 against 10. The two
neighbors bring about 400 of the 407 grid^2 in word 3, and the packet's EVM is
-22.9 dB. These figures come from ``python3 model/make_cases.py --out
tests/cases`` at commit be66be2, and the testbench matched them on the frozen
RTL in the orders test.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AHB store read and the per-tone unit on one store word, while busy
     - The per-tone unit goes first, and the AHB access waits for a free store
       cycle. The read returns the lane either before or after the per-tone
       unit's update of that word for the current symbol. The order is free.
       Lanes of one word read in separate transfers can come from different
       updates.
   * - AHB store write while busy
     - ERROR, no effect
   * - AHB configuration write while busy
     - ERROR, no effect
   * - AHB write to CTRL, IRQ_STATUS, IRQ_ENABLE or COMMAND while busy
     - Performed, OKAY
   * - AHB configuration write in the cycle a packet starts
     - Either performed (OKAY) and used for that packet, or refused (ERROR).
       The order is free, and the response tells which.
   * - CTRL.enable cleared in mid-packet
     - ``cap_ready`` falls and the packet stalls. A packet already captured is
       measured and its summary is sent.
   * - CTRL.hold_store changed in mid-packet
     - Its value when the summary's last word is taken decides whether the store
       is held.
   * - CTRL.hold_store cleared while the store is held
     - The store stays held until COMMAND.release.
   * - COMMAND.release while the store is not held
     - Ignored, OKAY
   * - A packet offered while the previous one is measured
     - It waits, because ``cap_ready`` is 0. The beat after an end flag goes to
       the skid register and is not lost.
   * - A summary not taken (``res_ready`` held 0)
     - The block stays busy and the next packet waits.
   * - An IRQ event and a clearing write to the same bit in one cycle
     - The bit stays set.
   * - Reset of one domain with traffic on the other
     - See Resets.


Resets
======

The minimum reset widths are given in the specification (Clocks, resets and
modes). Both clocks must run while either reset is applied and for 16 ``hclk``
cycles after it, because every flop has a synchronous reset and the crossing
aligns through both domains.

No port takes a transfer while the logic behind it is in reset. ``cap_ready``
and ``res_valid`` are 0 while the core is in reset. The AHB slave ends every
transfer with ERROR and no effect while the core is in reset, and takes no
transfer while ``hresetn`` is low.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Core reset alone (``rst_n`` low)
     - Fabric reset alone (``hresetn`` low)
   * - Capture
     - ``cap_ready`` falls within 4 ``clk`` cycles and stays 0 after the reset
       until CTRL.enable is set. A packet in progress is lost, together with a
       beat taken before ``cap_ready`` fell.
     - Unaffected
   * - Result
     - ``res_valid`` falls within 4 ``clk`` cycles. The rest of a summary in
       progress is not sent.
     - Unaffected
   * - AHB
     - A transfer that starts while the core is in reset, or before the
       crossing is aligned after it, ends with ERROR and has no effect. One in
       flight when the reset begins also ends with ERROR, and the core may have
       performed it just before. That matters only for a store write, since the
       reset clears the registers. A transfer that the core performed before
       ``rst_n`` fell may still end OKAY up to 3 ``hclk`` cycles after
       ``rst_n`` falls. Transfers get OKAY again within 16 ``hclk``
       cycles after ``rst_n`` rises.
     - At the first edge with ``hresetn`` low, HREADYOUT is 1 and HRESP 0. A
       write cut off in flight is performed once or not at all, never twice.
       A transfer in the first cycle after ``hresetn`` rises is taken, held in
       wait states until the crossing is aligned, then performed. A register
       transfer so taken completes within 32 ``hclk`` cycles.
   * - ``irq``
     - Falls, because IRQ_STATUS is cleared
     - 0 from the first edge with ``hresetn`` low, then follows IRQ_STATUS and
       IRQ_ENABLE again after the reset
   * - State
     - Registers take their reset values, the packet number restarts at 0, and a
       measurement in progress is abandoned. A sweep's store writes stop within
       4 ``clk`` cycles after ``rst_n`` falls. The SRAM contents, the store
       included, are kept.
     - The core keeps its measurement, registers and store.

When both resets are applied together, the first transfers after them get ERROR
or wait states, depending on which reset ends last. Within 32 ``hclk`` cycles
after the later one ends, a register transfer gets OKAY.
