First synthesis and the butterfly count
=======================================

The whole RTL was synthesized at the SS corner against the 1.0 ns clock, with
every register kept under its RTL name, once for each butterfly count. The
count sets the size of the FFT datapath and nothing else.

.. list-table::
   :header-rows: 1

   * - BUTTERFLIES
     - Cells
     - Registers
     - Area with macros (um^2)
     - Synthesis estimate against 1,000 ps
   * - 1
     - 57,500
     - 10,839
     - 50,294.5
     - missed by 23 ps
   * - 2
     - 63,257
     - 11,302
     - 51,029.0
     - missed by 27 ps
   * - 4
     - 74,411
     -
     -
     -

The plan sets BUTTERFLIES to whichever count comes nearest the 50,000-cell
estimate, which is 1. The excess over the estimate lies mainly in the per-tone
unit (23,585 cells synthesized alone, against 13,500 planned), the sequencer
(5,869 against 3,000) and the summary (3,051 against 1,000). Nothing was
removed or added to move the count.

With one butterfly the sustained run measured 32,983 cycles for each 4,096-point
data symbol (``FIGURE symbol_cycles``), 1.0066 times 8,192 + 24,576. At two
butterflies it had measured 20,695, 1.0105 times 8,192 + 12,288. Both are under
the specification's 1.02.

The synthesis estimate's misses of 23 and 27 ps count wires and port buffers
that the layout adds. Placed timing at SS met in both cases, with a worst setup
slack of +38.0 ps at two butterflies (``sequencer.ltf_length[0]`` to
``sequencer.ltf_end[12]``) and +34.4 ps at one.

Placed timing of the frozen RTL
-------------------------------

After the reciprocal fix the frozen RTL synthesized to 58,558 cells, and its
placed timing at SS (ideal clocks, 5% OCV, 30 ps uncertainty) met with +39.9 ps.
The worst path runs through the equalizer's rotation multiplier (build of commit
88606bc, ``build/potomac/reports/6_place_worst.txt``, middle stages cut)::

    Startpoint: tone.phasor_normal_q[2]$_DFFE_PP_
    Endpoint: tone.equalizer.rotated_qq[28]$_DFF_P_
         0.0    0.0 ^ tone.phasor_normal_q[2]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
        56.0   56.0 v tone.phasor_normal_q[2]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
        27.1  291.2 ^ _099534_/Y (INVx5_ASAP7_75t_L)
        79.6  625.4 v _109808_/SN (FAx1_ASAP7_75t_L)
        42.3  816.0 v _111737_/Y (AO22x1_ASAP7_75t_L)
         0.0  887.7 ^ tone.equalizer.rotated_qq[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
             927.6   data required time
              39.9   slack (MET)
