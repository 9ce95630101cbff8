Eighth run: from synthesis at one commit
=========================================

The seventh run's database could not be recorded, because its bounds were stopped by hand and the floorplan changed
after it was routed, and its rerun with the macro gap was lost with the machine. The eighth run starts from synthesis
on a new machine, in ``build/flow``, with every fix committed since: level B one M4 track below level A (``513fe50``),
chains that start and end on ungated flops (``596cfef``), the scan-input bound into ``pclk`` (``806d67d``,
``5e6ee8c``) and the crossing hold checks in the flow (``afc0299``).

Synthesis took about 8 minutes at four threads and gave 126,339 cells (30,593 um2 with macros), the seventh run's
count. The floorplan reported 52.2% in the frozen core, and the stitch made 16 chains of 1,933 to 1,934 flops with 14
repeaters.

Leaf cluster bound
------------------

The seventh run's clock pins over the 60 ps slew limit sat on a few level-B slot leaves that spanned about
54 x 49 um (``runs/route-seventh.rst``). We first gave the tree builder a bound of 16 sinks within 24 um on every leaf
(``aa43ea4``), the values that the designed trunk's leaves had used (``runs/clock-second.rst``)::

    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -sink_clustering_size 16 -sink_clustering_max_diameter 24 -buf_list BUFx12_ASAP7_75t_L
    [INFO CTS-0019]  Total number of sinks after clustering: 625.
    [INFO RSZ-0094] Found 4874 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -189.545 |  -203114.3 |  -352235.5 |   4874 | g_lane\[0\].u_lane.u_heads.g_compare\[2\].field\[39\]$_DFF_P_/D

After 1,755 iterations (about 12 minutes) the repair stood at -90.3 ps on 4,874 endpoints, with a clock gate's enable in lane 1
(``u_merge_16.g_slot[11].u_slot_gate.u_icg/EN``) as its worst. We took that for a cost of the bound and stopped the
stage, so it wrote no database. The stage then ran again on the same placement with the builder's own clusters, and
it entered the repair at -186.3 ps on 4,867 endpoints and followed the same course (-90.3 ps at its iteration 1,883,
-74.8 ps at 2,072). The sixth run's repair had started from a total of the same size (-186.6 ns at its end,
``runs/route-sixth.rst``). The bound therefore did not cause the slack at the start of the repair, and stopping it
was a mistake that cost one clock tree stage. What the bound does to the clock pins' slew is still not measured.
The ECO stage now splits leaves over the slew limit on the routed database instead (``runs/eco-probe.rst``).

Clock tree and global routing
-----------------------------

The clock tree stage took 31 min at eight threads. The ``pclk`` root chain came out at 16 stages again, and the repair
after the tree ended as follows::

    final |       6 |     817 |      103 |      1 |    29 |    +0.0% |   -4.235 |  -185741.3 |      -11.9 |      8 | u_input.u_skid_gate.u_icg/ENA
    [INFO RSZ-0032] Inserted 4964 hold buffers.
    worst slack max -4.25
    worst slack min -12.92

``make clock-report`` on that database gives 84.0 ps of skew over the 30,887 core clock sinks at SS (401.9 to
485.9 ps), and the SRAM clock pins lead their registers by 5.5 ps at best and lag them by up to 49.2 ps
(``g_ram_b[5]``), where the plan wants a lead of about 50 ps. These figures rest on the macros' typical-only Liberty
and are estimates.

Global routing took 23 min at 12 threads, without overflow (31.3% of the capacity used, M2 at 57.0%). Its repairs
added 1,565 buffers for slew and capacitance and 247 for hold, and left setup at -29.8 ps on 546 endpoints, worst at
the join window's clock-gate enable (``u_join.window_gate.u_icg/ENA``). That is above the 20 ps at which we meant to
start detailed routing. We routed anyway, because the ECO stage, which repairs with sign-off's parasitics, is now the
step that takes the last of setup, hold, slew and clock slew, and a second pass at global routing would not have
moved the worst path, which the repair reaches one endpoint at a time.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Seventh run
     - Eighth run
   * - Setup after the repair after the tree (SS, placement parasitics)
     - -3.1 ps, 10 endpoints
     - -4.2 ps, 8 endpoints
   * - Hold buffers after the tree
     - 4,988
     - 4,964
   * - Setup after global routing's repair
     - -31.6 ps, 585 endpoints
     - -29.8 ps, 546 endpoints
   * - Slew and hold buffers after global routing
     - 1,709 and 325
     - 1,565 and 247
   * - Overflow
     - 0
     - 0

Detailed routing
----------------

``make eco`` started at 08:31 UTC. It routes the base database in detail at 14 threads, finishes it, extracts it
with sign-off's parasitics check, and runs the ECO stage on it. The router's first call ended clean in its seventh
iteration, so no bound ran after it (41 min 20 s, 7.7 CPU-hours, peak 49.0 GB with about 4 GB in swap during the
first iteration)::

    [INFO DRT-0199]   Number of violations = 48448.
    [INFO DRT-0199]   Number of violations = 6099.
    [INFO DRT-0199]   Number of violations = 3930.
    [INFO DRT-0199]   Number of violations = 135.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

This is the first database of the block that the router finished without a violation. The seventh run's 8 M4
spacings at the macro rows are gone with the one-track gap between the rows. Fill, the final report and the GDS
followed in 9 min, and the base database was complete at 09:21 UTC.

ECO stage
---------

Sign-off's parasitics check extracted the base database in 13 min (SS, TT and FF SPEF). The clock session found 38
leaf nets with a register or SRAM clock pin over 55 ps at SS. It split the 18 level-B slot leaves among them (4 to 6
sinks a side) and left the 20 SRAM clock buffers' nets alone, since each drives one pin. The repair session then
read, against sign-off's SPEF:

::

    before slow  setup WNS     -32.7 ps  failing endpoints     90
    before slow  hold  WNS     -19.9 ps  failing endpoints     13
    before fast  hold  WNS     -31.3 ps  failing endpoints     72
    before slow  slew violators     19
    Repair: 452 cells added, 17 resized, 0 removed, 2219 nets to route

With global-route estimates for the changed nets the repair reached +0.49 ps of setup and +5.03 ps of hold, with 175
slew buffers and 81 hold buffers. Routing the change took 3 min of pin access, then 7,215 and 483 violations in two
iterations of about 11 min each. In the third iteration the router stopped on ``DRT-1231`` at
``g_lane[1].u_lane.u_buffer.g_slot[3].row[50]/D``, a flop that the repair had not touched, in the same row store
slot as the seventh run's stop, so padding the new cells did not prevent it. The retry took the wires off that flop's
nets and routed again from pin access. It went 7,644, 883, 687, 407 and then held at 397 violations for 60
iterations (276 on M2, 167 end-of-line keep-outs, 87 shorts), and the stage wrote no database. 48 of the 397 lie on
core clock nets, which lost their wiring because the cells of failing setup paths include their launch flops' clock
pins. ``0791662`` keeps clock nets out of that set. The other violations sit mostly in two clusters near
x 220 to 280 um, y 20 to 60 um, and their cause has not been read. The figures after routing the repair are therefore not
known.

Sign-off on the base database
-----------------------------

``signoff run signoff/gju.toml --out build/signoff/gju8 -j 8 --record`` started at 11:47 UTC on the base database.
The session ended before it did, so it wrote no verdict and no record, and ``runs/signoff.csv`` is unchanged. These
checks had reported when it stopped, at about 48 min:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Result
     - Checks
   * - pass
     - lock, design, bench (16 of 16), coverage, mutants, gatesim (24 of 24), size, structure, equiv, rtl, crossings,
       placement, macros, grid, power, parasitics, corners, drc (3 of 3), lvs (7 of 7), exceptions, constrained (26
       of 26), sdc (30 of 30), ir
   * - not applicable
     - antenna (the kit has no antenna rules), frozen, rebuilt
   * - fail, listed as pending
     - slack: setup -32.7 ps at SS in func and mbist (lane 1's ``first_segment_select[1]`` into the head array),
       hold -9.3 ps at FF in every mode (``out_row[39]`` into ``port_wdata[39]/SI``) and -9.3 ps at SS in shift (the
       acknowledge into its synchronizer); electrical: 19 pins over 320 ps at SS, worst 334.4 ps on a row-store
       ``SI``; clocks: 63 clock pins over 60 ps at TT, worst 76.9 ps (``u_level_b.u_buffer.g_slot[7].data[42]``),
       and port skew 53.9 ps against 50 ps in func and mbist at SS (``u_input.skid_rows[61]``)
   * - not reported
     - routing, goals, levels, faults, record

ECO stage, second run: every net routed again
---------------------------------------------

``09ce988`` changed the stage's routing: after the repair every signal and clock net loses its wiring and the router
starts from the guides, those of global routing for untouched nets and the incremental router's for the rest, as
the base route did. The clock session and the repair gave the same figures as in the first run (same database, same
SPEF, same scripts up to the routing). ``make build/flow/results/asap7/gju/eco/6_final.gds`` started at 13:08 UTC.
The router took 37 min 54 s at 14 threads (7.7 CPU-hours, peak 47.8 GB) over 137,219 nets::

    [INFO DRT-0199]   Number of violations = 48932.
    [INFO DRT-0199]   Number of violations = 6196.
    [INFO DRT-0199]   Number of violations = 4151.
    [INFO DRT-0199]   Number of violations = 103.
    [INFO DRT-0199]   Number of violations = 0.

The stage's own figures after routing, with OpenROAD's extraction of the new routing (``eco.rpt``)::

    repaired slow  setup WNS       0.5 ps  failing endpoints      0
    repaired fast  hold  WNS       5.0 ps  failing endpoints      0
    after  slow  setup WNS     -32.7 ps  failing endpoints     10
    after  slow  hold  WNS       6.4 ps  failing endpoints      0
    after  slow  slew violators      0  capacitance violators      0
    after  fast  hold  WNS      -0.4 ps  failing endpoints      3

The repair's setup figure was not real. Its first move took ``list_held[12]`` from -32.7 to -24.9 ps, and the routed
result puts the same path back at -32.7 ps, so what the repair gained on that path came from timing the changed nets
by their global routes, which read faster on this block than the routed nets do (on ``gcd`` they read slower,
``runs/eco-probe.rst``). The path itself is slow mostly by the clock: the capturing ``list_held[12]`` is clocked at
370.8 ps and the launching ``first_segment_select[1]`` at 421.2 ps at SS, 50 ps apart, with 22 ps of the difference
given back as reconvergence credit. The ``list_held`` registers share their leaves with other registers, and every
path that the 66 of them launch has at least 29.6 ps of setup slack at SS (OpenROAD's extraction of this database).

Sign-off on the ECO database
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran at ``09ce988`` from 14:17 UTC; the sign-off command took 58 min and
wrote its figures to ``runs/signoff.csv``. Verdict: **SIGNOFF FAIL**, 25 checks passed, routing among them (the
router's checker afresh, opens, shorts), drc (3 of 3), lvs (7 of 7), ir, goals and every function and logic check.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Result
     - Items
   * - fail
     - electrical and clocks: the pending rows for slew and clock slew match nothing any more (no pin over either
       limit), and sign-off fails a pending row that nothing fails under; clocks: port skew 53.1 ps against 50 ps at
       SS in func and mbist, ``u_input.skid_rows[61]`` clocked at 354.4 ps against the port registers' mean of
       407.5 ps
   * - open (pending)
     - setup -32.7 ps at SS in func and mbist, 10 of 63,481 endpoints, 115.6 ps in all (``list_held[12]``); hold
       -0.43 ps at FF in every mode, 3 endpoints, 0.72 ps in all (``out_rows[191]`` into
       ``u_dim_input.stage_wdata[124]/SI``)
   * - not applicable
     - antenna, frozen, rebuilt, levels, faults, record

The same make run then passed ``make check-targets`` (TARGETS PASS: utilization 52.22% at floorplan and 55.53% after
routing, SLVT 14.78% of 140,102 cells, 16 chains of 1,933 to 1,934 flops, latency 8 cycles, BIST 2,565 cycles),
``make scan-shift`` (16 chains), ``make bist-netlist`` (19 cases), ``make xcheck`` and ``make bist-rtl`` (19 cases),
all on the ECO database. Its last step, ``make views``, found the ECO stage out of date against the scripts of the
third run below and started it.

ECO stage, third run: clock delays and a 10 ps hold margin
----------------------------------------------------------

``779b2d8`` adds clock delays to the stage's clock session and repairs hold to 10 ps (``flow/eco_clock.tcl``,
``flow/eco.tcl``). The ``make views`` step of the run above found the stage out of date and ran it on the same base
database and SPEF from 15:36 UTC. The clock session split the same 18 leaves and then read::

    Clock delays: 90 registers failing setup, 1 port registers more than 40.0 ps before the port mean of
    413.2 ps (902 registers), 4 kept their clock, 34 leaves with 39 delay buffers
      clknet_leaf_667_clk_regs: 4 registers, 2 stages, 40.7 ps wanted, 122.4 ps allowed, 41.3 ps added

The four that kept their clock are two clock gates (``u_join.window_gate``, ``u_result.output_gate``) and two
``first_segment_select`` registers whose own paths fail. The stage measures each stage's delay with the new nets
unrouted, so the added figures are lower bounds. The repair then started at -16.3 ps of setup on 23 endpoints
instead of -32.7 ps on 90, added 1,466 cells (174 slew buffers, 659 hold buffers) and resized 7, and reached
0.0 ps of setup and +10.0 ps of hold at FF by its own figures. The router took 42 min 38 s at 14 threads over
136,954 nets (49,141, 6,197, 4,180, 130, 7, 0 violations; peak 47.8 GB). After routing, with OpenROAD's extraction::

    after  slow  setup WNS      -9.7 ps  failing endpoints     12
    after  slow  hold  WNS      10.8 ps  failing endpoints      0
    after  fast  hold  WNS      -0.1 ps  failing endpoints      1

The same ``make views`` step then built every hand-off view from this database and read each back: LEF with access
points on all 768 signal pins, the netlist with supplies linked, each SPEF with no driver unannotated, and the
netlist with each SPEF and SDC in ``sta`` (func at slow: setup -9.7 ps, hold +17.0 ps; mbist at fast: hold
-0.1 ps). Against flat timing the Liberty models match every input's setup and hold to 0.0 ps and give the latest
clock-to-output within 14.4 ps at slow, but give it as the earliest too, up to 198.9 ps above flat timing
(``probe_ready`` at slow), which would hide hold at a top.

Sign-off on the third ECO database
----------------------------------

``signoff run signoff/gju.toml -D variant=eco --out build/signoff/gju -j 8 --record`` started at 17:19 UTC at
``7254d42`` (flow scripts as at ``779b2d8``), with ``make scan-shift`` and ``make bist-netlist`` beside it on the same
database (both passed: 16 chains, 19 cases). By the time this record was written these had reported:

- pass: lock, design, size, structure, placement, bench (16 of 16), coverage, crossings, equiv, lvs (7 of 7),
  gatesim (24 of 24), power, grid, parasitics, electrical (19 of 19, no pin over the slew limit), corners, drc (3 of
  3), mutants, rtl, macros, ir, exceptions, constrained (26 of 26), sdc (30 of 30);
- open: slack, setup -9.7 ps at SS in func and mbist on 12 endpoints, 23.1 ps in all (worst
  ``g_lane[0].u_lane.u_heads.first_segment_select[8]`` into ``list_held[8]``; the others in the head arrays, from
  ``first_segment_select`` into ``list_held`` and from ``g_compare`` fields into ``out_row``), hold -0.054 ps at FF
  in every mode on one endpoint (``g_lane[0].u_lane.out_row[23]`` into ``u_level_b.g_port[0].data[23]``); clocks,
  port skew 54.4 ps against 50 ps (``u_input.skid_rows[61]`` at 353.1 ps against a mean of 407.5 ps, 186 of 906
  port registers over by sign-off's count). The stage's delay for early port registers did not move that
  register's clock, and why has not been read.
