Placement at two lanes
======================

The first placement at ``LANES = 2`` ran ``make place FLOW_WORK=build/lead3`` on commit ``4e5183d`` (the RTL of
``da01570`` plus the merge-level files, which were unchanged when committed). Settings are those of
``flow/config.mk`` with four threads. Synthesis gave 125,961 cells flat. The floorplan script printed::

    Floorplan: 125163 standard cells, 21056.5 um2 with 30805 flops at scan size
    Floorplan: macros 11797.6 um2
    Floorplan: core 308.016 x 205.200 um (aspect 1.501), utilization 52.0%

Stage times: synthesis 17 min, floorplan with macros, taps and grid 8 min, global placement 16 min, repair 3 min,
detailed placement 3 min, 72 min in all.

.. image:: gju_place.png
   :width: 600

The macros fill the north in four back-to-back pairs (level A over level B) with a channel in front of each pair's
pins. The staging pair stands at the east end of the south band. Per-region density after placement
(``flow/report_density.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Region
     - Cells
     - Density
     - Holds
   * - Channels 0 to 3
     - 9,562 to 12,043
     - 39 to 46%
     - lane merges, macro interfaces
   * - South 0 and 3
     - 18,584 and 16,829
     - 34%
     - result port, staging
   * - South 1 and 2
     - 26,481 and 29,464
     - 48 and 53%
     - formation, input, merge unit, join
   * - Core
     - 133,390
     - 42.1% of the free area
     -

Timing at the slow corner
-------------------------

Ideal clocks, 30 ps setup uncertainty, 5% derates and 10% on the SRAMs (``make place-reports``)::

    MODE func slow: setup WNS -242.6 ps, TNS -433335.2 ps, 4119 failing endpoints, hold WNS 13.6 ps
    MODE shift slow: setup WNS 108.1 ps, TNS 0.0 ps, 0 failing endpoints, hold WNS 13.6 ps
    MODE mbist slow: setup WNS -242.6 ps, TNS -433335.2 ps, 4119 failing endpoints, hold WNS 13.6 ps

Failing paths of ``func`` by the units they start and end in (``violations_func.rpt``)::

    -242.6   3702  g_lane[*].u_lane -> g_lane[*].u_lane
    -126.3     40  u_level_b -> u_level_b
    -107.9    275  u_level_b -> u_merge_tree
     -53.7     98  dim_valid -> u_dim_input
     -23.5      4  res_ready -> u_result

Diagnosis
---------

- The lane's head array is the worst loop. At two lanes it has 16 entries, and the path runs from the registered
  segment number of entry 0 through a decode, the 16:1 select of that segment's next key, a 33-bit compare against
  every entry, the insert position and a fanout of 17 into every entry (1,184 ps against 941 ps required). At four
  lanes the same array had 8 entries and did not appear among the worst paths (``place-first.rst``).
- The bypass from the level-B read-data register into the merge unit's feedback is the second loop, as the merge
  level's own trial synthesis predicted. At two lanes the merge levels use 4 of the 6 cycles of the latency budget, so
  the bypass can give way to a registered head.
- ``dim_valid`` and ``res_ready`` drive logic before their first flop, which the 0.50 ns and 0.45 ns input budgets do
  not allow.
- ``drv_func.rpt`` shows the scan enable net unbuffered (every SE pin on one net from the port), which the repair
  stage left alone. It does not affect the functional modes but breaks the slew limit.

The RTL changes for the first three are under way. The run is 193 ps outside the issue's aim of about -50 ps, so
placement is not yet closed.
