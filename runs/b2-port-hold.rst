Derivative: hold at the capture and result inputs
=================================================

In the derivative's sign-off run on the build of c7d73a2, the worst hold paths
were capture and result inputs at FF, +8.0 ps (``cap_q[16]`` to
``capture.port_q[16]``, ``res_ready`` to ``summary.done``), where the same run
without spares had +11.7 ps on a register-to-register path and release 1.2 has
+12.2 ps. ``scripts/hold_trace.tcl`` reports these paths with both clocks
expanded and a row for each wire, on a stage's database with the flow's
estimates or with sign-off's parasitics (``make b2-hold-trace HOLD_STAGE=...
HOLD_PARASITICS=...``), and ``scripts/hold_trace.py`` sums each path.

Cause
-----

An input's hold budget counts from the clock arrival at a reference register
near the mean arrival. Sign-off times each corner alone on extracted wires and
takes the register nearest that corner's mean. The flow's constraints pick
their register when they are read, before any parasitics exist, and over the
three corners at once. On the layout of c7d73a2, with sign-off's parasitics
loaded, the two references and the path from ``cap_q[16]`` read as follows at
FF (early arrivals, ps)::

    sign-off:  launch tone.equalizer.rotated_ii[27]/CLK  157.2   slack  8.0
    flow:      launch derotator.x[12][1]/CLK             162.3   slack 12.8

    hold_trace: endpoint                        slack  launch capture  cells  wires hold bufs  hold
    hold_trace: capture.port_q[16]$_DFFE_PP_     12.8   162.3   178.1   42.1    2.7      11.6   8.1
    hold_trace: summary.done$_SDFF_PP0_          13.1   162.3   180.8   40.2    5.0       0.0   5.6

The capture clock (178.1 ps through ``capture.sample_gate``), the data path
(the port buffer ``input82``, one AO32 and the hold buffer ``hold11464`` that
the routing stage's repair inserted, 42.1 ps of cells and 2.7 ps of wire) and
the hold time are the same in both views. Only the launch reference differs,
by 5.1 ps, so the routing stage's hold repair, which aims at 15 ps on global
routes, stopped where sign-off reads 8 ps.

The flow's pick is effectively arbitrary with respect to FF. In the build
without spares it was ``tone.ltf_slot[11][0]``, which launched about 2 ps
earlier than sign-off's reference, so the repair padded the inputs beyond
need and sign-off read +26.5 ps on them (``res_ready``), with the worst hold
on a register-to-register path. The spares moved the placement and the tree,
the pick moved to a register that launches late at FF, and the inputs became
the worst paths. The spares themselves are on no input path.

Fix
---

When ``port_reference_corners`` is set (the derivative's settings give
``{min FF max SS}``), the clock tree, routing and ECO stages add every port
budget once more, after the stage's parasitics exist, against the register
nearest the mean of the corner that binds it (``add_corner_port_references``
in ``flow/common.tcl``). The repairs then meet the stricter of the two
references. The flow's constraint files and sign-off's are unchanged, and
release 1.2 does not set the variable, so its stages give the same files.

.. list-table::
   :header-rows: 1

   * - Build (route stage, sign-off ``--only slack`` on ``10_final``)
     - Worst input hold at FF
     - Worst hold at FF
     - Setup at SS
   * - c7d73a2, spares at placement
     - +8.0 ps (``cap_q[16]``)
     - +8.0 ps
     - +53.4 ps
   * - No spares (as the first whole run)
     - +26.5 ps (``res_ready``)
     - +11.7 ps
     - +41.3 ps
   * - c7d73a2 placement, references added
     - +17.9 ps (``res_ready``)
     - +10.3 ps
     - +40.3 ps
   * - Final settings (with the placement of "Derivative: global-route
       overflow in the butterfly channel")
     - +25.7 ps (``res_ready``)
     - +10.6 ps
     - +36.4 ps

With the references added, the worst hold at FF is a register-to-register
path (``fft.sample_writer.load_sample[3]`` to ``tone.pilot_sum_i[30]``), which
the repair margins of 10 ps after the tree and 15 ps on global routes set, as
on release 1.2. The whole sign-off run of the final layout is in "Two-butterfly
derivative: whole sign-off runs".

The trial builds ran in folders outside the project's build, with the
derivative's settings plus the setting under test, and each was timed by
``signoff run ... --only slack`` on its ``10_final`` layout. Their figures are
not in ``runs/signoff.csv``. Release 1.2 was not rebuilt with the references
added, so whether its own +12.2 ps would move is not known.
