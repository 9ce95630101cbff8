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
