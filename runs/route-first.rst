First routing: global route and the router's memory
====================================================

Routing started from the second clock tree (``runs/cts-first.rst``, commit ``9fe37cb``), with the flow's incremental
repair after global routing switched off (``SKIP_INCREMENTAL_REPAIR``), because the tree's repair is the last one
before the ECO stage on the routed database.

Global routing
--------------

Global routing took 6 minutes and left no overflow on any layer. The block is far from congested: M2 and M3 carry
most of the demand and M7 almost none.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1298615        534768           41.18%             0 /  0 /  0
    M3             1833493        646433           35.26%             0 /  0 /  0
    M4             1417619        424180           29.92%             0 /  0 /  0
    M5             1472632        151581           10.29%             0 /  0 /  0
    M6             1032479        135415           13.12%             0 /  0 /  0
    M7             1077462          5384            0.50%             0 /  0 /  0
    Total          8132300       1897761           23.34%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1382862 um
    [INFO GRT-0014] Routed nets: 142298

Timing with global-route parasitics
-----------------------------------

``make tree-reports`` (``flow/report_timing.tcl`` with propagated clocks and ``estimate_parasitics
-global_routing``) on this database gave a far worse picture than the tree's placement estimates:

::

    MODE func slow: setup WNS -149.5 ps, TNS -107301.6 ps, 3043 failing endpoints, hold WNS -116.4 ps

    -149.5   1836  g_lane[*].u_lane -> g_lane[*].u_lane
     -67.0     81  u_result -> u_result
     -66.8    165  probe_valid -> u_input
     -59.3    852  g_ram_a[*].u_ram -> g_lane[*].u_lane
     -55.0      2  u_join -> u_level_b

The worst path runs from ``g_lane[1].u_lane.landing_select[1]`` into the read forecast
(``u_forecast.g_row[13].g_pair[15].first_ahead``). One stage of it, a ``BUFx3`` driving 11 loads and the
``OA222x2`` behind it, takes 274 ps, most of it in the wire, which the placement estimate had put far lower. The
estimate uses one resistance per layer, while the router puts much of the lane logic's wiring on M2 and M3. The path
also sees 62 ps of clock skew, less 40 ps of common path. Because the tree's repair works from the placement estimate,
global routing must repair again: the flow now does, over the worst fifth of the failing endpoints
(``TNS_END_PERCENT``), without the last gasp, which bounds its run time.

Detailed routing memory
-----------------------

At eight threads the router's first pass grew to 32 GB by 20% of the block (``Completing 20% with 0 violations``,
``memory = 32169.73 (MB)``) and was still growing by about 1.5 GB a minute, with 6 GB left on the 48 GB machine. It
was stopped before the kernel did it. At six threads it grew the same way, by about 1.2 GB a minute, to 39.7 GB at
20% of the block, and then held there through the rest of the pass. The growth does not follow the thread count. The route
target keeps six threads, and a 24 GB swap file was added to the machine for this run as a guard; it stayed unused. Pin access before routing took 20 minutes at both thread counts.

The first pass at six threads, as the router reported it:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:08:04, memory = 17273.42 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:16:09, memory = 31985.71 (MB).
        Completing 30% with 15597 violations.
        elapsed time = 00:27:40, memory = 38707.75 (MB).
        Completing 40% with 15597 violations.
        elapsed time = 00:45:14, memory = 38567.90 (MB).
        Completing 50% with 15597 violations.
        elapsed time = 00:59:58, memory = 43183.79 (MB).

The pass slowed from 8 minutes per tenth of its work to 15 and then more than 20, and the process reached 44.5 GB.
(An earlier version of this record placed the slow tenths in the middle of the block. The router's source, read
since, hands out its work units in a checkerboard over the whole block, so a tenth of the pass is no region of it.) At that rate the first pass alone would have
taken about three hours, and the later passes would not have ended within the working session, so routing was
stopped at 50% of the first pass and no routed database exists. The time went instead into a third clock tree with
the fixes of ``runs/cts-first.rst`` (SRAM clock buffers, chains grouped by clock net), which also removes most of the
12,431 hold buffers that the router would otherwise have to route.

What this means for the next routing run:

- Detailed routing of this block needs about 45 GB and several hours, so it must start early in a working session
  and run alone on the machine.
- The 24 GB swap file guards against the peak. It is set up by hand on the machine and is not part of the flow.

Global routing of the third tree
--------------------------------

The third tree (``e25ef69``) routed globally with no overflow either, but with 27% more demand and 23% more wire:

::

    M2             1298615        608138           46.83%             0 /  0 /  0
    M3             1833493        757793           41.33%             0 /  0 /  0
    M4             1417619        536244           37.83%             0 /  0 /  0
    M5             1472632        265396           18.02%             0 /  0 /  0
    M6             1032479        220188           21.33%             0 /  0 /  0
    M7             1077462         18507            1.72%             0 /  0 /  0
    Total          8132300       2406266           29.59%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1704210 um

The placement is the same and the third tree has 7,436 fewer hold buffers, so the 322 mm come from the chain order.
Grouping the flops of one clock net together makes each chain cross its band once for every gated net, and the
ungated net's flops are spread over the whole band. The hold buffers that the grouping saved cost far less wire than
this. The next stitching should go back to the plain serpentine order, which gave the 1,383 mm of the second tree,
and group only inside a neighbourhood (for example, order by clock net within each column), or order along the
leaves once the tree exists, in a session of its own.

With global-route parasitics the third tree read -166.3 ps at the slow corner before repair, with 4,484 failing
endpoints and -257.6 ns of endpoint TNS, the worst again in the lane head array (``u_heads.g_compare[12]``). The
repair after global routing first added 1,130 buffers on 520 nets for slew and capacitance (18.6 minutes), then
started on the worst 896 endpoints; by its fiftieth move it was at -113.2 ps. At move 966 it stood at -46.1 ps and -32.5 ns of
endpoint TNS, still in its pass over the endpoints, with hold repair and the incremental reroute to follow. The
working session ended before the stage wrote its database, so the global-route database of the third tree is still
to be made; the clock-tree database it starts from (``4_cts.odb`` of ``e25ef69``) is kept in the build folder.
