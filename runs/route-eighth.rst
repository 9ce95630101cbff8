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
