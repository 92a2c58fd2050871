Hand-off figures from the released views
========================================

Release 1.1 handed off the ECO's layout, but the integration notes' tables of
clock arrival, insertion, IR drop and the models against sign-off, the README's
layout picture and the IR maps in ``doc/`` were still those of release 1.0.1's
views, copied in by hand. Release 1.2 changes the layout again (the minimal
patch and the spare cells), so the copies would have drifted further.

Fix
---

``make handoff-docs`` runs ``scripts/handoff_docs.py`` on ``build/eco/views``
once ``make views`` has written and checked them. It writes the tables into
``doc/handoff/*.rst``, which the integration notes include, copies the IR maps
to ``doc/ir_vdd.png`` and ``doc/ir_vss.png`` and draws ``doc/layout.png`` from
the views' DEF, the same picture as ``make image``. Every file says in its
first lines (the PNG files in a text chunk) that it is generated, from which
views, and the hash of their GDS. The views now carry the final DEF, and the
model comparison names the reference flop of each clock and corner.

The script stops on a missing view and on a table line that it cannot read.
Both were seen: with ``ir_drop.tsv`` removed from a copy of the views it ended
``FAIL: .../ir_drop.tsv is missing or empty``, and with one slack replaced by
``n/a`` it ended ``FAIL: 144 table lines in model_vs_layout.txt, but only 143
parsed``. Two runs on the same views wrote the same bytes.

Before and after
----------------

Before: the notes of commit 9af2b9b, from release 1.0.1's views. After: ``make
views`` and ``make handoff-docs`` on the main checkout's build of commit
36c75d0 (the ECO with the minimal patch and the spare cells), GDS
``7774bfac87810f70``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release 1.0.1's views)
     - After (release 1.2's views)
   * - ``clk`` insertion and skew at SS (ps)
     - 284.9, 33.4
     - 285.0, 33.4
   * - ``clk`` reference flop at SS, early and late (ps)
     - ``tone.late_record[0][179]``, 244.5, 290.2
     - ``tone.store_write_data[46]``, 244.7, 290.1
   * - ``clk`` mean arrival at SS, TT, FF (ps)
     - 267.3, 205.3, 172.7
     - 267.4, 205.3, 172.8
   * - Models against sign-off (ps)
     - -14.5 to +0.3
     - -14.5 to +0.3
   * - Model insertion plus pin arrival against the mean arrival
     - within 1.5 ps
     - within 1.4 ps
   * - IR drop at 1.25 times power, VDD and VSS worst (mV)
     - 13.81, 10.90
     - 13.81, 10.90
   * - Layout picture
     - placed cells of commit 5d3c5f3 (``make image``)
     - placed cells of the views' DEF, spares included

What stays open
---------------

The power shares in the integration notes (macros, clock network, flops and
logic) are copied from the sign-off report by hand. They read the same as in
release 1.0.1 (141.8, 2.2, 4.0 and 3.1 mW of 151.1 mW). The views of release
1.0.1 in ``build/potomac/views`` are written as before, and no document is
generated from them.
