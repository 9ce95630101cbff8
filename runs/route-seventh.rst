Seventh run: scan inputs off the crossing bound, gated clocks without the spacing rule
=====================================================================================

The sixth run failed global routing after its repairs, with five gcells over by one in lane 1's row-store stretch,
and its setup repair had stalled on a scan input (``runs/route-sixth.rst``). This run took the block from synthesis
again at ``d4027bb`` on the same machine, with three changes:

- ``constraints/gju_func.sdc`` holds the scan inputs off the ``pclk`` registers for setup (``afc0299``, ``d4027bb``).
  Chain 3 starts on ``u_apb_slave.apb_prdata[16]``, a ``pclk`` register, and the path from ``scan_in[3]`` fell under
  the one-core-period crossing bound, which counts from the launch without clock latency, while the port budget counts
  from the core clock's mean arrival. Sign-off's own functional mode read the same path at -44.5 ps on the sixth run's
  tree database (SS, placement parasitics), and the flow, which frees ``scan_en``, read it at -186.5 ps after global
  routing and spent its worst-endpoint repair there.
- The flow's own constraints (``flow/gju.sdc``) keep the hold checks between ``pclk`` and ``clk``, so the flow's hold
  repair works on the paths that the shift mode checks (review item 7). Sign-off's modes are unchanged.
- ``flow/grt_pre.tcl`` takes the tree builder's double-spacing rule off the 516 gated clock roots and keeps it on the
  18 trunk nets that reach a clock port through buffers only.

Global routing, judged first on the sixth run's tree
----------------------------------------------------

Before spending a run from synthesis, we gave the sixth run's ``4_cts.odb`` to the global routing step with the new
``grt_pre.tcl`` and constraints, in a work folder of its own (eight threads):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Global routing of the sixth run's tree
     - Sixth run
     - New settings
   * - Demand before repair, total
     - 2,526,653
     - 2,396,220
   * - Usage M2 / M3 / M4
     - 59.7 / 48.8 / 51.4%
     - 56.9 / 45.3 / 48.7%
   * - Overflow iterations
     - 11
     - 3
   * - repair_design
     - 2,227 buffers, about 40 min
     - 1,726 buffers, 15 min
   * - Setup before and after repair, ps
     - -186.5 to -164.6 (SI worst)
     - -64.4 to -32.1 (835 endpoints)
   * - Hold buffers
     - 2,096
     - 358
   * - Incremental route after repair
     - failed, GRT-0116
     - no overflow
   * - Whole step
     - 66 min, failed
     - 33 min

The spacing rule on the gated roots had cost 5% of the routing demand, and the congestion the hold buffers met in the
slot-clock stretch went with it. With the scan input gone from the endpoint list, the worst-endpoint setup repair
worked on functional paths.

The router's first pass on that database took 32 min at six threads (2.8 CPU-hours) and left 49,291 violations; the
fourth run's first pass had taken 1 h 46 min at 14 threads (22.5 CPU-hours) and left 64,348. The first call of
detailed routing therefore runs 16 iterations of the router's own schedule (``84bcc04``).

Synthesis to global routing
---------------------------

Synthesis ran again because the flow's SDC changed. It gave 126,339 cells (30,593 um2 with macros), and placement
at a density of 0.50 took 20 min at four threads. The clock tree step took 30 min at eight threads. The ``pclk`` root
chain again took 17 stages (487.7 ps against 473.8 ps at SS). Repair after the tree ended at -3.1 ps on 10 endpoints
(-20.5 ps on the sixth run, whose worst was the scan input), and hold repair added 4,988 buffers:

::

    final |  6 | 657 | 165 | 0 | 23 | +0.1% |  -3.065 | -186622.9 |  -13.2 |  10 | g_lane\[1\]...g_slot\[56\].link\[6\]/D
    [INFO RSZ-0032] Inserted 4988 hold buffers.
    worst slack max -3.10
    worst slack min -13.17

The hold figure is after detailed placement, which moved cells by up to 17.8 um. Global routing took 37 min at 12
threads:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              719641        409655           56.92%             0 /  0 /  0
    M3             1455580        662028           45.48%             0 /  0 /  0
    M4             1290280        627951           48.67%             0 /  0 /  0
    M5             1738780        326960           18.80%             0 /  0 /  0
    M6             1176985        339201           28.82%             0 /  0 /  0
    M7             1232016         29839            2.42%             0 /  0 /  0
    Total          7613282       2395634           31.47%             0 /  0 /  0

Its repairs added 1,709 buffers for slew and capacitance (19 min), took setup from -82.7 ps (2,268 endpoints, worst ``u_dim_input.ready_q``) to
-31.6 ps (585 endpoints, 858 cells resized, most of them to a faster threshold voltage), and added 325 hold buffers.
The worst endpoint after repair is the enable of a merge slot's clock gate
(``g_lane[1].u_lane.u_merge_8.g_slot[2].u_slot_gate.u_icg/ENA``). The incremental routes after the repairs ended
without overflow. Setup at global routing stays 12 ps outside the 20 ps that we set as the gate for detailed routing.
We started detailed routing anyway, because every earlier run has read 20 to 45 ps better after extraction than at
global routing, and the ECO stage (``flow/eco.tcl``) repairs with sign-off's parasitics.

Detailed routing
----------------

The first call started at 03:04 UTC at 14 threads under jemalloc and took 46 min (42 min in the router, 8.5
CPU-hours, peak 47.8 GB):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Iteration
     - Violations
     - Time
     - CPU
   * - 0 (first pass)
     - 48,599
     - 12 min 41 s
     - 2 h 36 min
   * - 1
     - 6,201
     - 14 min 54 s
     - 3 h 01 min
   * - 2
     - 3,864
     - 9 min 14 s
     - 1 h 52 min
   * - 3
     - 119
     - 3 min 27 s
     - 41 min
   * - 4
     - 8
     - 16 s
     - 2 min
   * - 5 to 15 (guides and stubborn tiles)
     - 8
     - 7 to 42 s each
     -

The eight that stayed from the fourth iteration to the fifteenth are one kind at one place, a metal spacing on M4
between the wire on a level-A macro's ``rd_out[0]`` and the level-B macro below it:

::

    violation type: Metal Spacing
        srcs: inst:g_ram_b\[1\].u_ram.u_macro net:g_ram_a\[2\].u_ram.macro_rdata\[0\]
        bbox = (96.0760, 165.3600) - (96.1000, 165.4080) on Layer M4

The two macro rows abutted. ``rd_out[0]`` lies 0.048 um above the macro's lower edge, and the level-B macro's M4
blockage covers the whole macro, so the pin's wire is 0.048 um from wide metal where M4's spacing table asks for
0.072 um. No routing can meet that, so the bounds after the first call would only have repeated it. The first bound
was stopped during its pin access, and the first call's database went on to fill, the final report and the GDS
(``make finish`` with ``ROUTE_BOUNDS=0``, 15 min). The floorplan now leaves one M4 track (0.048 um) between the rows
(``513fe50``), which moves level B and everything placed after it, so the next database comes from the floorplan
again.

The router's first pass had taken 1 h 46 min and left 64,348 violations on the fourth run. The drop comes from the
grid's vias (``8af5fae``), the folded scan chains or the gated roots' spacing rule, which all changed between the
two runs. This run does not separate their shares.

Sign-off
--------

``signoff run signoff/gju.toml --out build/signoff/gju7 -j 8`` ran on this database at ``e381470`` from 04:13 to
05:20 UTC and ended SIGNOFF FAIL. The database is not one that ``make`` rebuilds at that commit: its bounds were
stopped, and the floorplan changed after it was routed. Every function and logic check passed (bench, coverage,
mutants, gate-level simulation, equivalence, RTL match, structure, crossings), and so did placement, macros, grid,
power, IR drop (1.35%, 9.47 mV at 134.1 mW), corners, parasitics and exceptions. The kit's DRC deck found no
violation beyond the 60,049 markers of the rules that stock blocks break too, and LVS traced every pin to its net.
What failed:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Figure
     - Cause, and what follows
   * - routing
     - 8 M4 metal spacings
     - the abutted macro rows; the floorplan of ``513fe50``
   * - slack, setup
     - -34.5 ps at SS, 76 of 63,480 endpoints, -0.504 ns in all
     - lane 1's head array, ``first_segment_select`` into ``list_held``; the ECO stage
   * - slack, hold
     - -29.3 ps at SS in shift (20 endpoints), -21.2 ps at FF (16), -7.0 ps at TT (4)
     - the acknowledge into its synchronizer and the read data into ``apb_prdata`` in shift, and ``scan_in[5]`` and
       ``scan_in[4]`` into their first flops; the ECO stage
   * - electrical, slew
     - 20 pins over 320 ps at SS, worst 410.8 ps
     - row-store scan inputs and their QN drivers; the ECO stage
   * - clocks, slew
     - 56 of 30,939 clock pins over 60 ps at TT, worst 80.7 ps
     - level-B slots' leaf nets
   * - clocks, port skew
     - 76.0 ps at SS against 50 ps
     - chain 5 starts on a row-store flop behind its slot's clock gate; the stitch has to end chains on ungated flops
   * - constrained, crossings
     - no bound on ``scan_in[3]`` into ``apb_prdata[16]/SI``
     - the setup-only false path of ``d4027bb``; a bound of its own since ``806d67d``
   * - sdc
     - no port entry for the scan ports' functional budgets
     - entries added to ``signoff/gju.toml`` in ``806d67d``
   * - drc, lvs, electrical, constrained
     - pending rows with nothing under them
     - rows removed from ``signoff/pending``
   * - record
     - setup, hold and exception counts differ from ``runs/signoff.csv``
     - the file holds the whole run at ``8b9eb9e``

The clock pins over the slew limit are all data registers of level-B buffer slots 2, 5 and 7 to 11 (14 in slot 11,
9 in slot 10, 8 each in slots 5 and 9). The leaf nets of slots 5, 9, 10 and 11 that reach ``data[67]`` each carry 10
pins spread over about 54 x 49 um, where the same leaf of slots 0 to 4 and 6 spans 11 to 16 um, so the tree builder's
sink clustering let a few leaves run the width of a slot. A bound on the cluster diameter (``CTS_CLUSTER_DIAMETER``)
is the next run's fix to try; it has not been tried.

Against the whole run at ``8b9eb9e`` (first pass only), setup went from -57.4 ps on 2,422 endpoints to -34.5 ps on
76, shift-mode hold from -313 ps to -29.3 ps, slew from 606 pins over to 20, and clock pins over the slew limit from
152 to 56.

The hand-off views (``make views``) were built from this database and read back, the first time on a routed one.
The SPEF read-back first stopped on the 2,253 open outputs of the tree's dummy loads, which ``148ecfa`` lets through.
The timing models match flat timing within 15 ps on setup, hold and the latest clock-to-output, but their earliest
clock-to-output is the latest one, up to 219 ps above the flat figure at the slow corner (``dim_ready``), which would
hide hold misses at the top.

ECO stage on this database
--------------------------

``make eco`` (``flow/eco.tcl``) ran on this database from 05:23 UTC at eight threads, with sign-off's SPEF of the
slow and fast corners (``build/signoff/gju7/parasitics``) and the flow's own constraints. Its figures before the
repair equal sign-off's: setup -34.5 ps at SS on 76 endpoints, hold -29.3 ps at SS and -16.9 ps at FF, 20 slew
violators. Against those parasitics the repair reached:

::

    [INFO RSZ-0038] Inserted 105 buffers in 89 nets.                      (repair_design)
    final |  0 | 41 |  0 | 0 | 4 | +0.0% |  0.350 | ... |  0.0 |  0 |   (setup, sizing and pin swaps only)
    final |  0 | 208 | 0 | +0.0% |  5.018 |  0.000 | ...              (hold)
    Repair: 313 cells added, 23 resized, 0 removed, 2041 nets to route

The stage then routes the touched nets inside the routed database. The router's pin access took about 10 min at
eight threads, its first iteration 15 min with 6,388 violations left, and its second 18 min with 380 left, with a
peak of 47 GB, about the cost of routing the whole block. Its third iteration stopped on two pins without an access
point, next to cells that the repair had placed:

::

    [ERROR DRT-1231] Pin g_lane\[0\].u_lane.u_buffer.g_slot\[45\].row\[20\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin g_lane\[0\].u_lane.u_buffer.g_slot\[3\].row\[51\]$_DFF_P_/SE does not have access point

The script took the wires off the ten nets of those two flops and started the router again, which begins with pin
access and a first iteration over the whole block once more. We stopped the stage at 06:16 UTC, because the 8 spacings
at the macro rows stay in this database, so the router could not reach 0 and the stage, which writes its database
only with no violation left, would not have written one. The machine went to the rerun with the macro gap instead.
The figures after routing the change are therefore not known, and for the next database the stage should keep new
cells off the pins of their neighbours (or give the router the blocked pins' nets before its first start), so that
one router call suffices.

Rerun with the macro gap
------------------------

The rerun took the seventh run's synthesis (the same netlist) into a work folder of its own (``build/flow8``) and ran
from the floorplan at ``e381470``, with level B one M4 track below level A. Its stitch and constraints are those of
the seventh run, not the later ones (ungated chain ends in ``596cfef``, the scan-input bound in ``806d67d`` and
``5e6ee8c``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Seventh run
     - Rerun with the gap
   * - Placement (global placement at four threads)
     - 6 min 52 s
     - 7 min 19 s
   * - Repair after the tree
     - -3.1 ps, 10 endpoints; 4,988 hold buffers
     - -9.2 ps, 65 endpoints; 4,695 hold buffers
   * - Global-route demand, total
     - 2,395,634
     - 2,382,458
   * - Setup after global routing's repair
     - -31.6 ps, 585 endpoints
     - -22.1 ps, 120 endpoints
   * - Slew buffers and hold buffers after global routing
     - 1,709 and 325
     - 1,586 and 507
   * - Overflow
     - 0
     - 0

Its detailed routing started at 06:17 UTC at 14 threads, and its first iteration left 48,516 violations against
48,599 on the seventh run. The machine was then replaced, and the route and its build folder were lost before the
router's later iterations could be read. The eighth run starts again from synthesis at the later commits.

Not checked
-----------

- The designed clock trunk (``flow/clock_tree.tcl``) is still not wired in, and the band under level B is still spread
  by the placement density alone.
