Zero-mean halving and the centered refit
========================================

Two arithmetic faults were fixed in the specification, the model and the RTL
together, and the cases were regenerated.

Cause
-----

The FFT halved a scaled stage's inputs as (x + 1) >>> 1. An odd component
always went up by half an LSB, which is a mean of a quarter LSB. The mean adds
coherently in the DC tone, so the floor packet's word 5 read 299
(-74.6 dBc), about 28 dB above the noise that the rounding analysis predicts.
That reading is the floor of the LO leakage measurement. The same mean put
the FFT's measured noise 2 dB over the analysis.

The refit timed every window from its start. A window's phase belongs to its
center, and a 2x LTF window is N/2 long, so every data window sat N/4 further
from the LTF than the fit assumed. Each correction overshot by 1.185 on the
floor packet, and 2x-LTF packets took a pass more than needed.

Fix
---

The halving now rounds half to even (it adds 1 only when both low bits are
set), and the refit adds (N - N_L)/2 to every symbol distance. With a 2x LTF
that is N/4, and with a 1x LTF it is 0. In the RTL the distance is formed in
the refit from the two window lengths, which the sequencer already holds.

With a CONV_THRESH of 0 the sustained run still runs four passes, but a
converged fit now leaves deltas of a few pilot phase steps instead of the
overshoot's alternating corrections. The case generator's margin for that
threshold became one phase step in every symbol (11), and the second sustained
packet moved from 39.6 to 39.65 kHz, whose deltas (8,743, -14, -13, 17) keep it.
At 39.6 kHz its second and third deltas were -7, which one phase step could
bring to 0 and end the run a pass early.

Runs
----

The bench and coverage on commit 3ef5ba1 with the regenerated cases:

::

    PASS  bench        14 of 14 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 114 s
    figures: bench_butterflies=1 bench_symbol_cycles=32983 bench_floor_db=-62.94

    summary 1 (workload packet 0): packet 0, flags 0x00, N 4096, passes 4, S 2, length 11584, ok
    summary 2 (workload packet 1): packet 1, flags 0x00, N 4096, passes 4, S 2, length 11584, ok

The same bench with the old halving alone put back failed floor, ltf2x,
impair, overflow and sizes, and with the old refit alone failed sizes and
impair on the passes field:

::

    FAIL floor packet 0: summary word 3 is 0x00000000000c308f,
         model 0x00000000000af9cd (3% or 0.3 dB plus 2^10)
    FAIL sizes packet 0: summary word 0 is 0x0000001083060750,
         model 0x0000001082060750 (exact)

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before (7be6f45)
     - After (3ef5ba1)
   * - Floor packet, word 5
     - 299 (-74.6 dBc)
     - 0 (under -99.4 dBc)
   * - Error floor, testbench ``floor_db``
     - -62.48 dB
     - -62.94 dB
   * - FFT noise of data symbol 0 (model, analysis -65.8 dB)
     - -63.9 dB
     - -66.0 dB
   * - Floor packet 1 kHz off, CONV_THRESH 2^11
     - 3 passes, 194.8 Hz left after pass 1
     - 2 passes, 7.2 Hz left after pass 1
   * - Passes of the 256- and 1,024-point 2x-LTF packets and of impair
     - 3, 3 and 3
     - 2, 2 and 2
   * - ``symbol_cycles`` and its ratio to the plan (limit 1.02)
     - 32,983 and 1.0066
     - 32,983 and 1.0066
   * - Synthesis at B = 1, cells and area with macros
     - 58,558 and 50,436.0 um^2
     - 58,872 and 50,459.2 um^2

The model figures come from ``python3 model/make_cases.py --out tests/cases``
and ``python3 model/refit_passes.py --error-hz 1000``. The bench ran as
``signoff run signoff/potomac.toml -j 2 --only lock,design,bench,coverage``.
``make reset-x`` passed on 3ef5ba1. The synthesis estimate still misses the
clock by a few tens of ps on a port path, as before the change, and neither
the refit nor the halving is among its 20 worst paths.

Bench cases held to the specification
-------------------------------------

Two cases replay the floor packet. ``center`` holds its word 5 to at most 4
(specification, Center-tone leakage floor), and ``converge`` sets FREQ_OFFSET
1 kHz below the true offset and requires two passes, the converged flag and a
last offset within 268 of the true one (interface specification, Refit
convergence). On the RTL of 2002666, with its own model's cases (commit
03786b6), the floor run failed only on these bounds::

    FAIL center: center-tone reading 299 counts (-74.6 dBc) on a clean packet, above 4
    FAIL converge: 3 passes with converged 1, expected 2 converged
    FAIL converge: last offset 0x00082f32 is -501 from the true 0x00083127, more than 268
    BENCH FAIL: 3 failures in run floor

On the new RTL (commit df705f8) the same run passed::

    floor: center: word 5 is 0 (below -99.4 dBc), at most 4 allowed
    floor: converge: 2 passes, converged 1, last offset 0x00083188, error 97, last delta -95
    FIGURE floor_db -62.94
    PASS  bench        14 of 14 items passed, 56 s

Both runs were ``signoff run signoff/potomac.toml -j 2 --only bench``.

Not checked
-----------

The general summary comparison takes word 5 within 2^10, so only the
``center`` case holds it to the floor. Mutants, gate-level simulation, equivalence, the layout and timing sign-off
were not run on these commits alone. They ran on the RTL frozen after the
clock-gating change, whose records give them.
