Fourth routing: the first pass written out, GDS and the first whole sign-off run
================================================================================

The build folder of the third routing record (``runs/route-third.rst``) survived into this run, with its
global-route database (``5_1_grt.odb``) of commit ``6a78d8b``. Nothing before detailed routing ran again: the flow's
dry run found every stage up to global routing up to date.

Two settings bound this run (commit ``5fa77b9``):

- ``DETAILED_ROUTE_END_ITERATION = 0``, so that the router ends after its first pass and writes its database.
- ``SKIP_ANTENNA_REPAIR_POST_DRT = 1``. By default the flow repairs antennas after detailed routing and routes again,
  up to five times (``MAX_REPAIR_ANTENNAS_ITER_DRT``); each of those rounds would be another pass of two hours or
  more. The flow's antenna check still runs and lists what remains, and so does sign-off's.

The first pass, written out
---------------------------

``make finish`` started at 22:05 UTC on 2026-12-21 with nothing else on the machine for the first three quarters of
an hour (the global-route probe below ran at one thread beside it). Pin access took 6 minutes, and the pass ran
through the same violation counts at every tenth as the two earlier runs, so it is the same routing:

::

    Completing 30% with 21610 violations.    elapsed time = 00:12:03, memory = 12264.81 (MB).
    Completing 50% with 21610 violations.    elapsed time = 00:28:02, memory = 41947.81 (MB).
    Completing 80% with 56749 violations.    elapsed time = 01:09:56, memory = 14304.05 (MB).
    Completing 100% with 69717 violations.   elapsed time = 01:46:25, memory = 6203.97 (MB).
    [INFO DRT-0199]   Number of violations = 91903.
    [INFO DRT-0267] cpu time = 22:33:08, elapsed time = 01:46:35, memory = 3765.44 (MB), peak = 47808.05 (MB)
    Total wire length = 1381365 um.
    Total wire length on LAYER M2 = 291013 um.      M3 = 452901 um.   M4 = 352807 um.
    Total wire length on LAYER M5 = 140179 um.      M6 = 132705 um.   M7 =  11757 um.

This time the router stopped after that pass and the flow wrote ``5_2_route.odb``: 1 hour 55 minutes for the stage,
20 minutes less than the run of the third record, which shared the machine with a bench check. The violations are
the third record's, class by class (``runs/route-third.rst``). The flow's antenna check found nothing
(``drt_antennas.log`` is empty), and every net is routed, with the shorts among them.

Filler cells (25 s), the fill stage (24 s), the final report with extraction, the flow's own drop analysis and the
netlist (12 minutes) and the GDS merge (48 s) followed, so that ``6_final.odb``, ``6_final.gds``, ``6_final.v`` and
``6_final.spef`` existed at 00:16 UTC on 2026-12-22. The layout picture (``runs/gju_final.png``, ``make picture``)
is from this GDS.

Where the violations are
------------------------

The router's report (``5_route_drc.rpt``) lists 49,941 violation markers, where its own count after the pass is
91,903 (``DRT-0199``); the report was read as written, and the difference between the two figures is not explained
here. ``flow/probe/cells.tcl`` wrote the placed cells of the global-route database by location, and
``flow/probe/drc_tiles.py`` set the markers against them in 10 um tiles (31 x 21 tiles over the core):

::

    by row of tiles, south to north (utilization over the row's free area):
           y violations  util  free um2
         2.2        946  0.29    3088.8
        12.2       1057  0.29    3088.8
        22.2       1047  0.25    3054.7
        32.2       1735  0.34    3005.2
        42.2       1639  0.31    3005.2
        52.2       2325  0.38    3005.2
        62.2       3687  0.48    3005.2
        72.2       5686  0.66    3005.2
        82.2       8469  0.67    3005.2
        92.2       5503  0.63    3062.7
       102.2       3808  0.56    3088.8
       112.2       3419  0.58    3088.8
       122.2       1679  0.51    1911.7
       ...                                  (rows between the level-A macros, 0.47 to 0.59)
       192.2        234  0.15    1751.2
       202.2         10  0.01     910.6

    violations per tile by cell utilization, in tenths of the tiles at least half free of macros:
              range  tiles violations  per tile
          0.42-0.52     51       4150      81.4
          0.52-0.55     52       5686     109.3
          0.60-0.62     52       6849     131.7
          0.65-0.86     52      13435     258.4

Five rows of tiles, from 62 to 112 um, just south of the level-A macro rows, hold 27,153 of the 49,941 markers (54%),
and there the cells fill 63 to 67% of the free area, with single tiles at 0.78 to 0.86; the tenth of the tiles above
0.65 has twice the violations per tile of the tenths around the block's mean. The southern third of the core, from 2
to 62 um, is filled to only 25 to 38%. The global placer's target density is 0.60 (``PLACE_DENSITY``), and the clock
buffers of the tree, with the 6,026 hold buffers and 1,170 repair buffers that the repairs after the tree and after
global routing add, go in beside the cells they serve, which lifts the band above that target. The markers are mostly
on M2 (7,859 end-of-line keep-outs, 5,885 shorts, 5,112 rechecks and 4,578 end-of-line spacings), where every pin on
M1 is reached.

So the router's cost has two causes that can be measured: a band of rows packed well above the block's mean, and M2
carrying the largest share of the global route's demand. Neither was changed for this run, since each needs
placement or global routing to run again, and the whole sign-off run on the first-pass database came first.

Layer capacity on M2
--------------------

The third routing record left the router's cost unexplained: neither the clock layer range nor the hold buffers make
the first pass on the clock-tree database cheaper. The global router's own report of that database shows where the
wire goes (``5_1_grt.log``, the flow's flat capacity reduction of 0.25 on M2 to M7):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1298615        608138           46.83%             0 /  0 /  0
    M3             1833493        757793           41.33%             0 /  0 /  0
    M4             1417619        536244           37.83%             0 /  0 /  0
    M5             1472632        265396           18.02%             0 /  0 /  0
    M6             1032479        220188           21.33%             0 /  0 /  0
    M7             1077462         18507            1.72%             0 /  0 /  0

M2 is the lowest routing layer, where every cell pin on M1 is reached, and it carries a quarter of all the routing
demand and the highest share of its capacity, while M7 carries under 2%. The first pass's violations sit there too:
24,043 end-of-line keep-outs, 11,195 rechecks and 7,837 shorts on M2 of 91,903 (``runs/route-third.rst``).

A probe took the global router alone through the same clock-tree database (``4_cts.odb``) with more of M2 and M3
held back for pin access and less of M5 to M7 (``flow/probe/grt.tcl`` with
``PROBE_ADJUST="M2 0.55 M3 0.4 M4 0.3 M5 0.15 M6 0.15 M7 0.15"``, one thread, no constraints, so the tree's nets
route as signals). Its base is the clock-layer probe of the third record, which routed the same database the same
way with 0.25 throughout:

.. list-table::
   :header-rows: 1

   * - Global routing of ``4_cts.odb``, no constraints
     - 0.25 on M2 to M7 (third record's probe)
     - 0.55 / 0.4 / 0.3 / 0.15 / 0.15 / 0.15 on M2 to M7
   * - Demand on M2 / M3 / M4
     - 594,937 / 744,020 / 526,216
     - 376,567 / 593,885 / 608,437
   * - Demand on M5 / M6 / M7
     - 226,466 / 235,691 / 7,029
     - 404,093 / 367,184 / 137,742
   * - Usage of M2's derated capacity
     - 45.8%
     - 52.4%
   * - Overflow
     - 0
     - 0
   * - Wire
     - 1,638,899 um
     - 1,778,799 um (+8.5%)
   * - Global routing time
     - 2 min 39 s
     - 15 min 52 s (about 50 extra rounds to remove overflow)

With M2 held back, 37% less wire runs on M2 and 20% less on M3, the upper layers take it, and the global route still
ends without overflow, for 8.5% more wire.

``flow/probe/run.sh`` then ran the first pass of detailed routing on that global route at four threads under
jemalloc, from 00:51 UTC beside the whole sign-off run, and it was stopped at its 30% mark:

::

    [INFO DRT-0267] cpu time = 01:26:21, elapsed time = 00:21:38, memory = 970.43 (MB), peak = 1148.95 (MB)
    ...
    Completing 10% with 0 violations.        elapsed time = 00:10:26, memory = 15226.33 (MB).
    Completing 20% with 0 violations.        elapsed time = 00:20:00, memory = 29065.02 (MB).
    Completing 30% with 19723 violations.    elapsed time = 00:36:25, memory = 9117.72 (MB).

That is 9.5% fewer violations than with the flat setting (21,790 at the same mark in the third record's probe). The
process had spent 2 h 13 min of CPU time from the start of the pass to the 30% mark (sampled every 30 s with ``ps``);
the flat-setting probe's CPU time was not sampled, and the two elapsed times (36:25 at four threads on a shared
machine against 14:30 at fourteen threads alone) cannot be set against each other. While the probe was in its second
batch (29 GB by its own count) beside the sign-off run, the swap file came to hold 10 GB; the probe is not to run
beside a whole sign-off run again. Holding M2 back is worth keeping, but it alone does not make the first pass cheap;
the dense band of rows is the larger lever, and the next placement has to spread it.

The first whole sign-off run
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from 00:17 to 02:50 UTC on 2026-12-22 at commit ``8b9eb9e``: the flow's
stages found up to date (only the GDS merge, whose rule always runs, ran again, 41 s), ``make latency``, then
``signoff run signoff/gju.toml --record`` in every mode, which took 8,816 s, the routing check's three tilings of the
die the last hour of it, then the project's own checks. Its verdict:

::

    SIGNOFF FAIL gju (not signed off): 7 passed; failed: gatesim, equiv, rtl, placement, macros, grid, antenna,
    power, ir, corners, parasitics, sdc, exceptions, record; open: structure, crossings, routing, drc, lvs, slack,
    clocks, electrical, constrained; not applicable: frozen, rebuilt, levels, faults

Each of the fourteen failed checks failed on one item only, ``nothing fails under the pending row``: its other items
passed, and its row in ``signoff/pending`` dated from before the final database. The rows are removed. Structure and
crossings ended open on rows of the same age, but with real items under them, which the configuration now answers
(commit ``78c715d``):

- structure: the lockup latch ``scan_lockup_3``; 58 constant outputs, ``res_data[95:75]`` (count bits 31:11),
  ``res_data[159:138]`` (sum bits 63:42) and ``res_data[254:240]`` (reserved), which no run of at most 1,024 rows
  can set; 34 unread inputs, ``apb_paddr[1:0]``, ``apb_penable`` and ``apb_pwdata[31:1]``, which the register map
  does not use.
- crossings: 79 crossings of the APB handshake with no entry, now listed as its two synchronizers and the held command
  and answer (``qualified``), and the shift-mode reset entry, which matched nothing because sign-off searches no
  crossing in a mode that only shifts.

``signoff run signoff/gju.toml --only structure,crossings --out build/signoff/fix`` then passed every item of both
but the stale pending rows (84 s and 207 s).

What stays open, with the figures in ``signoff/pending``:

- routing: 64,348 rule violations and 10,768 shorts, no open; drc: 2,733 violations of 22 rules in the 135 windows
  drawn, with 94,649 markers in rules that stock blocks also break left unjudged; lvs: 3,749 shorts. All three are the
  first pass's unrepaired violations.
- slack: setup -57.4 ps at SS (2,422 endpoints, -40.44 ns), hold -10.0 ps at FF (9 endpoints), and -313 ps of hold
  in the shift mode on the APB handshake's paths into core-clock D pins, where the shift SDC times the two clocks as
  one but the pclk tree reaches its registers 66 ps after its port and the core tree 396 ps after its own.
- electrical: 606 pins over the 320 ps slew limit at SS, worst 427 ps, and the scan inputs without input buffers.
- clocks: 152 clock pins over the typical-corner slew limit of 60 ps, worst 130.75 ps on one leaf net of a level-B
  buffer slot.
- constrained: the scan ports have no input or output delay in the functional and MBIST constraints.

The checks that passed on this database: the final netlist against the synthesised one (equiv) and against the RTL
(rtl), both with scan and test mode held off, the gate-level simulation (24 of 25 items, the 25th the stale row),
placement (137,799 cells, 55.5% of the core), macros, grid, antenna, corners, parasitics, SDC, exceptions, power
(133.6 mW on the bench workload, 80.5 mW of it the SRAMs' typical-only Liberty figure, so an estimate) and static IR
drop (1.28%, 9.0 mV, fed at the 232 points of ``signoff/gju.sources.toml``).

The worst setup path at SS, from the whole run's ``timing/func/SS/setup.rpt`` (clock network rows between the root
and the leaf buffers left out):

::

    Startpoint: g_lane[0].u_lane.u_heads.g_compare[0].field[2]$_DFF_P_ (clocked by clk)
    Endpoint:   g_lane[0].u_lane.u_heads.list_held[0]$_DFF_P_ (clocked by clk)
         10    8.8717    0.0197    0.0425    0.4449 ^ clkbuf_leaf_132_clk_regs/Y (BUFx12_ASAP7_75t_L)
          2    1.2203    0.0287    0.0643    0.5099 ^ ...g_compare[0].field[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         14   19.4966    0.0865    0.0340    0.6084 v _164452_/Y (INVx2_ASAP7_75t_SL)
          7    7.8426    0.0449    0.0889    0.6973 v _164503_/Y (OR3x2_ASAP7_75t_SL)
          8   13.7998    0.0709    0.0582    0.8417 v _164506_/Y (OA211x2_ASAP7_75t_SL)
         13   50.2268    0.1075    0.0488    1.0167 ^ place21804/Y (BUFx6f_ASAP7_75t_L)
         14   30.0293    0.0928    0.1558    1.1725 ^ place21803/Y (BUFx5_ASAP7_75t_L)
          1    5.0906    0.0613    0.0543    1.4193 ^ _166512_/Y (AND4x1_ASAP7_75t_SL)
                         0.0208    0.0000    1.4430 v g_lane[0].u_lane.u_heads.list_held[0]$_DFF_P_/D
                                             1.4430   data arrival time
                                             1.3996   capture clock at the register (clkbuf_leaf_31_clk_regs)
                                  -0.0300    1.3696   clock uncertainty
                                   0.0361    1.4057   clock reconvergence pessimism
                                  -0.0200    1.3856   library setup time
                                            -0.0574   slack (VIOLATED)

It is the lane head array's compare, whose RTL change the clock-tree record already calls for
(``runs/cts-first.rst``); the RTL is frozen, so that change waits for its commit with this report named.

The worst hold path at FF in the functional mode ends on a scan input whose clock arrives late through one leaf net:

::

    Startpoint: u_level_b.u_buffer.g_slot[1].data[62]$_DFF_P_ (clocked by clk)
    Endpoint:   u_level_b.u_buffer.g_slot[10].data[30]$_DFF_P_ (clocked by clk)
          3   15.5280    0.0848    0.0565    0.2620 v u_level_b.u_buffer.g_slot[1].data[62]$_DFF_P_/QN
                         0.0928    0.0130    0.2750 v u_level_b.u_buffer.g_slot[10].data[30]$_DFF_P_/SI
         10   25.7611    0.0095    0.0294    0.2382 ^ clkbuf_4_7__f_u_level_b.u_buffer.g_slot[10].slot_clock/Y
                         0.1306    0.0433    0.2815 ^ u_level_b.u_buffer.g_slot[10].data[30]$_DFF_P_/CLK
                                             0.2850   data required time
                                            -0.0100   slack (VIOLATED)

The 43 ps and 131 ps of slew on the last wire of that leaf net are where the clock slew item's worst pin lies too.

After the sign-off command, ``make signoff`` ran the project's checks on the same database and netlist, until 03:14
UTC:

- ``make check-targets``: 21 of 23, failing the signal and clock layer rows with ``metal on M1 0.0 um``. The check
  counted the metal of every via, and the 408,749 signal and 42,443 clock vias from M1 to M2 land on the cells' M1
  pins. The rule now takes vias and patches on the pin layer as pin access and fails only a wire segment there (commit
  ``0576747``); ``make check-targets`` on the same database then passed 23 of 23 (SLVT 14.65%, 20,184 of 137,799
  cells; utilization 52.13% at floorplan and 55.22% after routing).
- ``make scan-shift``: all 16 chains of 1,931 to 1,932 flops shift on ``6_final.v`` (331 s of simulation).
- ``make bist-netlist``: no fault reads ``BIST_FAIL`` 00000000, and faulty ``g_ram_a[5]``, ``g_ram_b[6]`` and
  ``g_stage[1]`` read 00000020, 00004000 and 00020000, each its own index (127 to 140 s a case).
- ``make xcheck``: no control output unknown after reset.
- ``make views``: GDS, LEF abstract, netlists, SPEF and Liberty at three corners, and an SDC for each mode, built.

What the next run of the flow takes in
--------------------------------------

Every open item above but the routing itself needs a stage before detailed routing to run again, so they go into one
run from the floorplan on:

- the lane head array's compare path, an RTL change with this record's setup report as its reason;
- input and output delays on the scan ports in the functional and MBIST constraints, and input buffers on the scan
  inputs where the chains are stitched;
- the pclk tree balanced to the core clock's insertion, for the shift mode's hold;
- placement that keeps the band south of the level-A macros near the block's mean density, read at placement from
  ``flow/probe/cells.tcl`` and ``drc_tiles.py`` before the tree is built;
- the global router's capacity on M2 held back, as in the probe above;
- detailed routing through its repair passes, which the first pass here never reached, and then the timing and slew
  repairs with extracted parasitics as a scripted ECO stage on the routed database.
