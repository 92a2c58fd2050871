Timing model at the ports
=========================

The Liberty models of release 1.0 read more port slack than flat sign-off at
every corner, 21.3 ps of setup and 10.1 ps of hold at SS on the worst ports, and
covered the functional mode only. The cause was traced port group by port group
and fixed in ``flow/views.tcl``, ``scripts/resolve_sdc.tcl`` and the new
``scripts/latency_free_arcs.py``. The layout did not change. Every run below
used the release 1.0 build of commit 603883d and its sign-off run with the
release bars.

Cause
-----

The sign-off constraints count each port budget from a reference flop near the
mean clock arrival (``-reference_pin``). In on-chip variation the timer takes
that pin's late arrival for ``-max`` delays and its early arrival for ``-min``
delays. The resolved constraints of the views wrote the mean over the flops into
both, 267.3 ps for ``clk`` at SS, where sign-off used 290.2 and 244.5 ps. Every
input therefore read 22.8 ps optimistic on ``clk`` at SS (10.2 ps on ``hclk``)
for setup and hold alike, and every output about as much pessimistic. A flat
run of the router's timer with the same resolved constraints gave the model's
figures to within 1.4 ps, which ruled out the model's arcs, the port drivers,
the derates and the SRAMs' derate::

    model,        mean arrival:       cap_* in setup 135.91   hold 113.42
    flat, router, mean arrival:       cap_* in setup 137.25   hold 113.23
    flat, sign-off:                   cap_* in setup 114.62   hold  90.62
    sign-off path: 290.17 ^ tone.late_record[0][179]$_DFFE_PP_/CLK
                   400.00  690.17 ^ input external delay

``rst_n`` showed a second cause once the budgets were right. It is bounded by
``set_max_delay -ignore_clock_latency``, and a Liberty setup arc counts from the
clock pin, so the model's arc takes the block's insertion off (-155 ps on
``clk``), which the bound at the top never adds back: 84 ps optimistic at SS.

The clock tree path arcs were right. Their mean, 252.1 ps at SS, counts from the
block's pin, and the layout's mean arrival of 267.3 ps counts from the port's
BUFx2_ASAP7_75t_R, which adds 16.7 ps in front of the pin.

Fix
---

- ``flow/views.tcl`` reads the reference pin of each clock from the sign-off
  run's constraints of the same mode and corner, measures its early and late
  arrival with the derates and port drivers, and passes both to
  ``scripts/resolve_sdc.tcl``, which writes the late one into ``-max`` delays
  and the early one into ``-min`` delays.
- Inputs bounded without clock latency (``rst_n``, and ``hresetn`` into
  ``clk``) get setup arcs equal to the delay from the pin to the capturing flop
  plus setup, measured in the same session, with the table's data-slew column
  kept and the clock-slew rows made equal, because such a bound ignores the
  clock.
- The shift mode gets its own models, ``potomac_shift_SS.lib`` and the others.
- ``scripts/views_check.py`` compares the worst setup and hold slack of every
  port group in both modes at every corner with the sign-off run's, and fails
  beyond 2 ps above or 15 ps below. It also fails where the model's ``clk``
  insertion plus the arrival at the pin lies more than 5 ps from the layout's
  mean arrival.

Result
------

The check fails on the views of release 1.0 (with the new shift models added,
which 1.0 did not have) and passes on the new views::

    views_check: outside the bounds: SS func cap_* in setup: model 135.9 ps, sign-off 114.6 ps (+21.3)
    views_check: outside the bounds: SS func rst_n in setup: model 977.5 ps, sign-off 893.6 ps (+83.8)
    views_check: FAIL: 85 comparisons lie outside the bounds

    views_check: FF shift: 11 port groups compared
    views_check: PASS

Worst differences, model minus sign-off, over the 11 port groups, in ps:

.. list-table::
   :header-rows: 1

   * - Views
     - Most optimistic
     - Most pessimistic
     - ``clk`` insertion against the layout
   * - Release 1.0
     - +83.8 (``rst_n`` setup, SS), +22.9 without ``rst_n``
     - -24.4 (``scan_out`` setup, SS)
     - -15.2 at SS (arc alone)
   * - New, functional mode
     - +0.3 (``ahb_*`` output hold, TT)
     - -14.5 (``res_ready`` hold, SS)
     - +1.5 at SS (arc plus the pin's arrival)
   * - New, shift mode
     - +0.3 (``ahb_*`` output hold, TT)
     - -14.5 (``res_ready`` hold, SS)
     - +1.5 at SS

The remaining 14.5 ps on ``res_ready`` hold lie in the timers, not in the model.
The router's timer, in which the model is written, reads 54.3 ps of hold on that
path flat, as the model does, and sign-off's timer 68.7 ps. The early path's
AO32x1 (``_084494_``) takes 18.9 ps in the one and 32.5 ps in the other. This
stays inside the bound and on the safe side. ``hresetn`` into ``clk`` registers,
which no group shows apart because ``hclk`` paths are worse, was compared by
hand at SS: 725.5 ps in the model, 725.6 ps at sign-off.

Not checked: the models at other port drivers and loads than the constraints',
and ports that no path reaches (``scan_en``, held by case analysis in both
modes). ``scripts/latency_free_arcs.py`` was seen to fail on a pin that the
model does not have, on a clock that the pin has no setup arc to, and on an
argument that it cannot read.
