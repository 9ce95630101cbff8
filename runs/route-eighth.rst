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
