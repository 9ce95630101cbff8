Second routing: the third tree to GDS
=====================================

Routing of the third clock tree (``runs/cts-first.rst``, ``4_cts.odb`` of ``e25ef69``) with the repair after global
routing bounded, at twelve threads with the machine otherwise idle (``make route``).

Global routing with repair
--------------------------

The first attempt in this session ran two copies of the stage side by side for its first 35 minutes: stopping the top
``make`` left the flow's own ``make`` behind, which went on into global routing while the restarted target began a
second copy. Both wrote the same log (``tee -a``), so its first part has every line twice, and the stray copy's exit
moved the log, so the surviving stage ended in ``mv: cannot stat 'build/flow/logs/asap7/gju/base/5_1_grt.tmp.log'``
after it had written ``5_1_grt.odb`` and ``5_1_grt.sdc``. The stray copy was stopped during its design repair, before
it wrote anything. Pin access took 22 minutes for each copy, with the two sharing the machine.

The routing itself matched the earlier run of this tree: no overflow, 1,704,210 um of wire.

The repair pass was bounded at the worst endpoint (``TNS_END_PERCENT = 0``), since the earlier run over the worst
fifth of the endpoints had spent more than half an hour after -46 ps without moving the worst path. The tool's lines:

::

    repair_design: Inserted 1130 buffers in 520 nets, resized 15 instances      (1145 s)
    [INFO RSZ-0099] Repairing 1 out of 4484 (0.00%) violating endpoints...
           0* | ... |  -166.289 |  -184722.9 |  -257599.9 |   4484 | g_lane\[1\].u_lane.u_heads.g_compare\[12\].field\[41\...
        final | ... |   -41.255 |  -175627.4 |   -32155.1 |   2226 | u_input.main_rows\[165\]$_DFF_P_/D
    [INFO RSZ-0045] Inserted 40 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 989 instances: 69 up, 0 up match, 0 down, 920 VT
    [INFO RSZ-0046] Found 675 endpoints with hold violations.
            0 | ... | -66.504 | -4840.307 | g_lane[1].u_lane.u_buffer.g_slot[15].row[62]$_DFF_P_/SI
        final | ... |   5.009 |     0.000 | g_lane[0].u_lane.u_heads.g_compare[10].field[71]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 1031 hold buffers.
    Took 2561 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 0 -skip_last_gasp -verbose
    Elapsed time: 1:40:51[h:]min:sec. ... Peak memory: 6042348KB.

Repairing the worst endpoint alone still brought the endpoint TNS from -257.6 to -32.2 ns and halved the failing
endpoints, since the worst paths share their lane logic. Its last step swapped the threshold voltage of 920 cells.
With global-route parasitics, hold failed on 675 endpoints, nearly all scan inputs (``SI``): the chains grouped by clock
net hop between leaf nets, and the global-route wire moved the leaves' arrivals apart by up to 66 ps. The repair
added 1,031 hold buffers, each of them more wire for the detailed router.

``flow/report_timing.tcl`` on ``5_1_grt.odb`` (propagated clocks, global-route parasitics, slow corner, functional
mode) then read:

::

    MODE func slow: setup WNS -41.2 ps, TNS -43731.1 ps, 2812 failing endpoints, hold WNS 13.9 ps

    max slew: scan_out_buffer_12/Y  320.00  334.85  -14.85 (VIOLATED)  and four more scan_out buffers

The worst path now runs inside the level-B buffer (``u_level_b.u_buffer.g_head[1].count[2]`` to ``room``, 949 ps of
data against 943 ps of clocked window) with 57 ps of clock skew against it; the next are a lane merge's clock-gate
enable (``u_merge_8.g_list[1].u_head_gate``, a 35-load buffer and a 24-load AND behind it) and the lane head array.
The scan output buffers (``BUFx2``) drive the long wires to the west-edge ports at up to 335 ps of slew against the
320 ps limit.

Detailed routing
----------------

Detailed routing started from this database at 06:50 UTC, alone on the machine at twelve threads, with the pass count
bounded at 20 (``DETAILED_ROUTE_END_ITERATION``). Pin access took 12 minutes (20 at six threads before). The first
pass, as the router reported it:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:05:32, memory = 19107.05 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:10:36, memory = 33486.58 (MB).
        Completing 30% with 21610 violations.
        elapsed time = 00:18:56, memory = 40120.66 (MB).
        Completing 40% with 21610 violations.
        elapsed time = 00:29:54, memory = 40147.20 (MB).
        Completing 50% with 21610 violations.
        elapsed time = 00:40:22, memory = 44199.71 (MB).
        Completing 60% with 41687 violations.
        elapsed time = 00:58:39, memory = 44982.47 (MB).
        Completing 70% with 41687 violations.
        elapsed time = 01:12:49, memory = 45890.59 (MB).

Twelve threads took the first half of the pass in 40 minutes against 60 at six, and the memory grew the same way as
in the first routing, to 40 GB by 30% of the pass and on from there. At 46 GB the machine's 47 GB were used up and
the swap file took 8 GB by 70% of the pass; the next tenth took 27 minutes (``Completing 80% with 56749 violations``,
``elapsed time = 01:39:27, memory = 46673.95 (MB)``). The process then ran at ten of its twelve threads with no
paging traffic, so the pass is slow in its own right and not held up by the swap file. The router hands out its work
units in a checkerboard over the whole block (``optimizationFlow`` in its source), so each tenth of the pass covers
the whole block sparsely and the slower tenths are no region of it.

The last tenth of the pass had not ended after 38 minutes. By then the process held 46 GB of memory and 12 GB of swap,
ran at 42% of one core against ``kswapd0`` at 75%, and paged about 35 MB/s in each direction (``vmstat``). It had
become bound by the swap file, with 19 more passes to come after the first, so it could not end within the working
session, and the router writes nothing before it ends. It was stopped at 2 hours 51 minutes:

::

        Completing 90% with 56749 violations.
        elapsed time = 02:03:04, memory = 47332.87 (MB).
    Command terminated by signal 15
    Elapsed time: 2:51:08[h:]min:sec. CPU time: user 109147.69 sys 1082.32 (1073%). Peak memory: 48911364KB.

Findings for the next routing run:

- The router's first pass over this block needs more than the machine's 47 GB (48.9 GB peak), whatever the thread
  count; the swap file keeps it alive but makes its end crawl. Less wire and fewer nets are what reduce it.
- The repaired global-route database (``5_1_grt.odb`` of ``d08e541``) is kept in the build folder, so the next run can
  start detailed routing at once, with the pass count bounded further so that a database is written with its
  violations listed.
- The chain order by clock net added 322 mm of wire (``runs/route-first.rst``) and, with global-route parasitics, still
  left 675 scan-input hold failures. A run of the plain order by location, out along the lower half of each band and
  back along the upper half, so that each chain ends beside its west-edge port, is judged at global route in
  ``runs/chains-second.rst``.

