Third routing: the router's memory, and the third tree routed in full
=====================================================================

The build folder of the earlier runs did not survive to this session, so every stage ran again from the committed
files at commit ``6a78d8b``: by the stages' logs synthesis and floorplan took 9 minutes, placement 17 minutes (four
threads) and the clock tree with its repair 45 minutes (eight threads). The tree's repair ended where the third tree's record has it
(``runs/cts-first.rst``): the same figures to the last digit, so the stages repeat exactly at their pinned thread counts.

::

        final | ... |  -17.301 |  -172686.3 |     -207.0 |     59 | u_level_b.u_buffer.g_head\[0\].u_head_gate.u_icg/ENA
        final | ... |   4995 |            0 |    +1.1% |   5.014 |   0.000 | g_lane[0].u_lane.segment_tied[3]$_SDFFE_PP0P_/SI

Why detailed routing needed 48.9 GB
-----------------------------------

The two earlier routing records (``runs/route-first.rst``, ``runs/route-second.rst``) saw the router's first pass grow
to 40 GB and more and then slow down, whatever the thread count. A block of 135,000 cells on a 313 x 210 um die
should not need that much, and the router reports its memory as the process's resident size, which also counts memory
that the program has freed but the C library's allocator has not handed back. The probe in ``flow/probe/`` tells the
two apart: it routes the placed database of this session (``3_place.odb``) globally, with its unbuffered clock net
disconnected (``grt.tcl``, 1,160 mm of wire, no overflow), and runs the first pass of detailed routing on it at four
threads twice side by side, once under the C library's allocator (run A) and once with jemalloc preloaded (run B,
``LD_PRELOAD=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2``, from Debian's ``libjemalloc2``), with the resident size
sampled every 20 s (``run.sh``). Both runs started at 14:31 UTC beside the clock-tree stage.

The router's own lines:

::

    run A (C library allocator)                        run B (jemalloc)
    pin access: elapsed time = 00:27:57                pin access: elapsed time = 00:18:08
    Completing 10% ... memory =  8039.21 (MB)          Completing 10% ... memory =  7651.83 (MB)
    Completing 20% ... memory = 14536.05 (MB)          Completing 20% ... memory = 13822.95 (MB)
    Completing 30% with 10079 violations.              Completing 30% with 10079 violations.
        elapsed time = 00:13:24, memory = 17722.16 (MB)    elapsed time = 00:12:36, memory =  4864.47 (MB)
    (stopped)                                          Completing 50% ... memory = 18385.13 (MB)
                                                       Completing 60% ... memory =  8830.08 (MB)
                                                       Completing 80% ... memory =  5842.88 (MB)
                                                       Completing 100% with 34913 violations.
                                                           elapsed time = 00:45:04, memory = 4002.76 (MB)
                                                       [INFO DRT-0199]   Number of violations = 51134.
                                                       cpu time = 02:57:51, elapsed time = 00:45:13,
                                                           memory = 3429.84 (MB), peak = 21250.19 (MB)

Both runs found the same violations at the same points of the pass (10,079 at 30%), so the routing is the same. The
router works in batches of regions over the whole block: within a batch both runs grew alike, to about 14 GB at four
threads, but at the end of a batch run B's resident size fell back to 3 to 6 GB, while run A's stayed where it was and
grew on from there with the next batch. Under the C library's allocator the memory of every finished batch is kept,
which is how the earlier runs climbed to 48.9 GB and then into the swap file. jemalloc also made pin access a third
faster (18 minutes against 28 at four threads, both runs sharing the machine with the clock-tree stage), and run B
took its whole first pass in 45 minutes at four threads, where the earlier runs at twelve threads had needed two hours
for nine tenths of it.

Run A was stopped at 30% of its pass, and run B after its first pass; neither wrote a database, since they were
probes on a database without a clock tree.

The fix: detailed routing and the stages after it run OpenROAD through ``flow/openroad_route.sh``, which preloads
jemalloc and fails with the package's name when the library is missing, at fourteen threads (``ORFS_DRT`` in the
``Makefile``). The pass count is bounded at 12 (``DETAILED_ROUTE_END_ITERATION``) so that the run ends within the
working session.

Detailed routing of the third tree under jemalloc
-------------------------------------------------

Global routing with its repair then ran again on the rebuilt tree at twelve threads (74 minutes) and ended where the
second routing record has it, to the last digit: 1,704,210 um of wire with no overflow, 1,130 buffers from the design
repair, setup -41.255 ps at the worst endpoint, 1,031 hold buffers and +5.009 ps of hold, both corners.

Detailed routing started from it at 16:25 UTC under jemalloc at fourteen threads, with the machine otherwise running
only a bench check at two threads. Pin access took 7 minutes. The first pass, as the router reported it:

::

    Completing 10% with 0 violations.        elapsed time = 00:04:28, memory = 18378.80 (MB).
    Completing 20% with 0 violations.        elapsed time = 00:08:58, memory = 32300.73 (MB).
    Completing 30% with 21610 violations.    elapsed time = 00:16:03, memory = 12401.64 (MB).
    Completing 40% with 21610 violations.    elapsed time = 00:26:42, memory = 27542.08 (MB).
    Completing 50% with 21610 violations.    elapsed time = 00:36:59, memory = 41856.45 (MB).
    Completing 60% with 41687 violations.    elapsed time = 00:57:12, memory = 22437.08 (MB).
    Completing 70% with 41687 violations.    elapsed time = 01:10:28, memory = 40661.46 (MB).
    Completing 80% with 56749 violations.    elapsed time = 01:30:45, memory = 13475.43 (MB).

The violation counts at each tenth are those of the stopped run in ``runs/route-second.rst``, so the allocator changed
nothing in the routing. The memory now rises within each batch and falls back at its end; the machine's used memory
peaked at 38 GB and the swap file stayed empty. The pass itself is no faster than before: the later tenths still take
15 to 20 minutes each, so the first pass needs a little over two hours at fourteen threads. The probe's first pass on
the placed database took 3 CPU-hours by the router's count, where this one had spent about 21 by its 80% mark
(elapsed time times fourteen threads, with the load average near 15). The global-route database
holds 4,709 clock nets with 42,625 pins, the gated leaf nets of about 31,000 registers among them, and every one of
them routes on M4 to M7 (``MIN_CLK_ROUTING_LAYER``), so the router must drop a via stack from M4 onto each register's
clock pin on M1 in the densest rows. The tree also adds 6,026 hold buffers and 1,170 repair buffers (144,429
instances, 132,416 signal nets). Which of these costs the router most is not measured yet; the clock layers are the
first suspect, and a probe with the leaf nets allowed down to M2 would tell.

With twelve passes allowed, the run could not end within the working session, and the router writes nothing before it
ends. It was stopped at 18:10 UTC in the last fifth of its first pass and started again from the same global-route
database with the pass count bounded at one, so that it writes a routed database with its violations listed, which the
next run of the router can take up.

The first pass in full
----------------------

The second run started at 18:11 UTC with ``DETAILED_ROUTE_END_ITERATION = 1``. Pin access took 8 minutes and the first
pass ran through its tenths at the same points as before (21,610 violations at 30%, 56,749 at 80%, 69,717 at 100%):

::

    [INFO DRT-0199]   Number of violations = 91903.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      3      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0      0   1395      0    861      0    124      0     69      0
    EOL                  0      0   4578      0   1217      0    848      0     99      0     22      0      4
    Metal Spacing      726      0   2143      0   6387      0   2476      0    788      0    201      0     26
    Recheck             47      0  11195      0   7726      0   2567      0    506      0    133      0     12
    Short                0      1   7837    445   2515    103   2296    117    548     43    353     12     11
    eolKeepOut           0      0  24043      0   4279      0   4512      0    495      0    125      0     15
    [INFO DRT-0267] cpu time = 25:00:09, elapsed time = 02:04:54, memory = 3796.23 (MB), peak = 47794.64 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.

The router's ``-droute_end_iter 1`` allows a second pass after the first, so the run went on into pass 1 at 20:27 UTC
instead of writing its database. That pass would have ended after the working session, so the run was stopped. The
flow now passes 0 (``DETAILED_ROUTE_END_ITERATION``), which should end the run after its first pass; that value is not
tried yet. The peak of 47.8 GB is the router's own figure; the machine's used memory stayed at or below 42 GB by
``free`` and the swap file stayed empty.

Against the probe's pass on the placed database, the rebuilt tree's pass took 8.4 times the CPU time and left 1.8 times
the violations, and the growth sits in the layers that a clock pin's via stack from M4 crosses:

.. list-table::
   :header-rows: 1

   * - Violations after the first pass
     - Placed database (probe, no clock nets)
     - Clock-tree database
   * - Shorts on M2 / M3 / M4
     - 3,183 / 291 / 500
     - 7,837 / 2,515 / 2,296
   * - Shorts on V2 / V3
     - 33 / 18
     - 445 / 103
   * - Cut spacing on V3 / V4
     - 356 / 438
     - 1,395 / 861
   * - Metal spacing on M3 / M4
     - 2,414 / 222
     - 6,387 / 2,476
   * - All
     - 51,134
     - 91,903
   * - CPU time of the pass
     - 2:57:51
     - 25:00:09

Clock nets on the signal layers
-------------------------------

The clock layer range was then probed directly. ``flow/probe/grt.tcl`` routed the global-route database again
without constraints, so that the global router found no clock nets and put the tree's nets on M2 to M7 with the
rest (2 min 39 s, 1,638,899 um, no overflow, 137,091 nets), and ``flow/probe/run.sh`` ran the first pass of detailed
routing on it at fourteen threads under jemalloc, alone on the machine, from 20:31 UTC:

::

    Completing 10% with 0 violations.        elapsed time = 00:04:35, memory = 17119.32 (MB).
    Completing 20% with 0 violations.        elapsed time = 00:08:44, memory = 31052.05 (MB).
    Completing 30% with 21790 violations.    elapsed time = 00:14:30, memory = 11190.58 (MB).

Against the two runs with the clock nets on M4 to M7 (21,610 violations at 30%, after 16:03 and 12:52 of the
pass), the pass is neither faster nor cleaner, so the clock layer range is not what makes this database costly. The
probe was stopped at 30%. What the placed-database probe left out is the tree itself: its clock net was disconnected,
so none of the 42,625 clock-net pins had to be reached, and the 7,196 hold and repair buffers were not yet there.

Without the hold buffers
------------------------

``flow/probe/no_hold.tcl`` then removed all 6,026 hold buffers from a copy of the global-route database, moving each
buffer's loads onto its driver's net, and the same global routing (1,666,698 um, no overflow, 131,065 nets) and first
pass followed, from 20:58 UTC:

::

    Completing 10% with 0 violations.        elapsed time = 00:03:56, memory = 17189.41 (MB).
    Completing 20% with 0 violations.        elapsed time = 00:07:43, memory = 30889.93 (MB).
    Completing 30% with 20672 violations.    elapsed time = 00:13:45, memory = 11155.09 (MB).

That is 5% fewer violations and 5% less time than with them (21,790 after 14:30), so the hold buffers are not the
cause either. The probe was stopped at 30%.

What this means for the next routing run:

- The router's memory is solved; its time is now the limit, and neither the clock layer range nor the hold buffers
  explain it. What is left between the two databases is the tree's connection to the clock pins of about 31,000
  registers, which the placed-database probe never routed, and the placement changes of the tree's repair. The
  violation table points at M2 end-of-line keep-outs and shorts in the densest rows; the next step is to read the
  router's violation report by region against the placement density map.
- The first pass must be started with about two and a half hours left in a working session, alone on the machine,
  with ``DETAILED_ROUTE_END_ITERATION = 0`` so that it writes its database after that pass.
