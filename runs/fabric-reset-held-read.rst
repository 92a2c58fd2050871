Fabric reset over a held store read
===================================

Two hand-made changes on the fabric side passed the whole bench of release
1.0.1: the core not marking a cut-off access as abandoned, and the slave not
waiting for alignment after a fabric reset (run record "Surviving mutants of six
draws and reset sweeps"). The record expected both to show once the core
finishes a cut-off store read after the fabric reset flag has been
acknowledged, about ten core cycles after the reset, and no read of the busy
sweep was held that long.

The changes stand as patches in ``eco/mutants/`` and are never applied to the
design:

::

    abandoned_lost.patch   regs.v      abandoned <= 1'b1  becomes  abandoned <= 1'b0
    no_fabric_wait.patch   ahb_port.v  fabric_wait = fabric_pending | fabric_ack_seen  becomes  1'b0

Held reads
----------

A store read waits for the per-tone unit, and the pilot pre-sweep takes the
store on 32 cycles in a row. The testbench patch ``eco/held_read.patch`` ends
reset_fabric with silent 256-point packets of one symbol and 32 pilots. Twelve
probe packets read lane 3 of store word 100 back to back from the end beat,
each started one ``hclk`` cycle later, and the read that waits longest is kept.
Every later packet repeats the same reads, so that read starts at the same
cycle, and a fabric reset of one and then of two cycles comes at each cycle of
its data phase. The transfer in the first cycle after ``hresetn`` rises reads
ID or writes IRQ_ENABLE, in turn. The run fails if no read waits 16 cycles, if
no held read is cut off, or if no transfer after a reset waits longer than the
shortest by 4 cycles or more, since the case then misses its purpose.

::

    reset_fabric: fabric reset sweep: the read from 1518 cycles after the end beat waits longest, 26 cycles
    reset_fabric: fabric reset of width 1, 1 cycles into a held store read: read from 1518 cycles after the end beat   cut off, the write after the reset took 23 cycles
    reset_fabric: fabric reset sweep: 52 resets over held reads, 50 reads cut off, the transfer after the reset took 12 to 23 cycles

A read that is not held has a data phase of 10 cycles. The transfer after the
reset takes 12 cycles when the core is idle, and up to 23 when the core is
still waiting for the store with the cut-off read.

On the lost ``abandoned`` flag the core toggles ``ack`` when the cut-off read
finishes, after the crossing is aligned. The slave takes that as the answer to
the next transfer, which is then never performed:

::

    FAIL register 0x0014 fabric reset of width 1, 1 cycles into a held store read reads 0x00000003, expected 0x00000001 (mask 0xffffffff)
    FAIL fabric reset of width 1, 2 cycles into a held store read: ID read in the first cycle after hresetn rose gave 0x5af09433
    BENCH FAIL: 17 failures in run reset_fabric

0x5af09433 is the held read's lane 3.

The slave change
----------------

The slave that does not wait passed the held reads as well. The earlier
record's reasoning does not hold for it. The core blocks every request while
its view of the fabric reset flag is up and finishes a cut-off access without
toggling ``ack``, whether the next request arrives early or late. The slave's
wait protects only the read of the core's ``ack`` end, which must be cleared
before the slave compares it. At the functional clocks the core's early copy of
the fabric reset (``fabric_reset_core``) clears it 1 to 2 ns before the slave
first samples it after a one-cycle reset. The only difference is then that the
transfer after the reset takes 8 cycles instead of 12, and the interface does
not fix the number of wait states.

The early copy needs ``hresetn`` low for two ``clk`` cycles, and the plan
(Reset alignment) requires the sequence to work for any reset that its own
domain samples, however short against the other clock. The patch therefore adds
the run reset_fabric_slow: the fabric reset steps of reset_fabric with ``clk``
at 3 ns, without the busy and held sweeps and without the core resets, whose
fixed phases assume a 1 ns clock. There a one-cycle fabric reset reaches the
core through the flags alone, and the slave that does not wait reads the
previous transfer's data:

::

    reset_fabric_slow: fabric reset sweep: 42 resets over a data phase of 20 cycles, 38 reads cut off
    FAIL register 0x0020 after a fabric reset reads 0x00000000, expected 0x00000008 (mask 0x0000000f)
    FAIL register 0x0028 after a fabric reset reads 0x00000030, expected 0x00000001 (mask 0x00000001)
    BENCH FAIL: 62 failures in run reset_fabric_slow

The whole reset_fabric run at ``+period_ns=3`` also fails on the frozen RTL,
in the short core resets (``cap_ready high while CTRL.enable is 0``), which is
why the slow run leaves them out.

Results
-------

The testbench was built with Verilator (``--binary --timing``, ``-O1`` for the
frozen testbench and ``-O0`` for the patched one) on copies of the RTL in
``build/``, at commit 9f37236 for the frozen testbench. The patched runs were
built with the patch of commit 9cc4fa3, whose slow run set ``clk`` to 3 ns when
no period was given, and again with the testbench that ``make eco-rtl`` writes
at commit 49b5ec9, run with ``+cases=eco/cases`` and ``+period_ns=1`` as the
sign-off command gives them. Both gave the counts in the table, but the lost
``abandoned`` flag was run in reset_fabric_slow on the second only.

.. list-table::
   :header-rows: 1

   * - RTL
     - Frozen testbench, 11 runs
     - reset_fabric, patched
     - reset_fabric_slow
   * - Frozen
     - 11 of 11
     - pass (405 us simulated)
     - pass (146 us simulated)
   * - ``abandoned_lost.patch``
     - 11 of 11
     - fails, 17 failures
     - fails, 34 failures
   * - ``no_fabric_wait.patch``
     - 11 of 11
     - pass
     - fails, 62 failures

With the slow core clock the core also finishes the cut-off reads of the
earlier steps after the crossing is aligned, so the lost ``abandoned`` flag
fails there too:

::

    FAIL register 0x0020 after a fabric reset reads 0x504f5641, expected 0x00000008 (mask 0x0000000f)

On the ECO's patched RTL the sign-off command ran the bench at commit 49b5ec9
(``make eco-rtl && signoff run signoff/potomac-eco.toml -j 4 --only
design,bench``), with both new runs:

::

    reset_fabric: fabric reset sweep: 52 resets over held reads, 50 reads cut off, the transfer after the reset took 12 to 23 cycles
    potomac_tb: run reset_fabric_slow, clk 3.000 ns, hclk 2.000 ns rising from 2.05 ns
    reset_fabric_slow: fabric reset sweep: 42 resets over a data phase of 20 cycles, 38 reads cut off
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 90 s

The first such run, at commit 614aaaa, passed as well, but its slow run had
``clk`` at 1 ns, because the sign-off command passes ``+period_ns=1`` and the
slow run took that as an override. It now takes three times the given period.

The groups that CI runs passed on the ECO's configuration at commit 77dec99,
whose testbench is that of commit 49b5ec9 (``signoff run
signoff/potomac-eco.toml -j 4 --only lock,design,bench,coverage,mutants``).
Coverage stays at 98.6% of lines and 96.7% of branches, and the default draw
of mutants at 28 of 30 and 17 of 20, with the same survivors as before (13,
19, 93, 102, 110). The sign-off's design check counts 12 bench runs, its
limit, so a further run needs one of these to be merged.

::

    PASS  bench        16 of 16 items passed, 260 s
    PASS  coverage     3 of 3 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 696 s

Not checked
-----------

- The gate-level bench (``gatesim``) was not run with the new runs.
- The frozen testbench of release 1.0.1, which ``signoff/potomac.toml`` runs,
  still passes both hand-made changes.
- reset_fabric_slow needs its bench entry in ``eco/design.json``, which this
  change adds. The sign-off configuration itself was not changed.
