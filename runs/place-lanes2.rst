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

The picture is of the third run below. The macros fill the north in four back-to-back pairs (level A over level B) with a channel in front of each pair's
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

Second run: level-B head registered, port paths moved
-----------------------------------------------------

The same flow on commit ``93812bd`` (the head of the level-B bypass registered at two lanes, ``dim_valid`` and
``res_ready`` taken off their first logic), in a clean worktree. Synthesis gave 124,086 cells, the floorplan 307.6 x
205.2 um at 52.0%, and the whole run took 44 minutes::

    MODE func slow: setup WNS -129.2 ps, TNS -220567.0 ps, 3753 failing endpoints, hold WNS 13.3 ps
    MODE shift slow: setup WNS 165.5 ps, TNS 0.0 ps, 0 failing endpoints, hold WNS 13.3 ps
    MODE mbist slow: setup WNS -129.2 ps, TNS -220567.0 ps, 3753 failing endpoints, hold WNS 13.3 ps

    -129.2   3753  g_lane[*].u_lane -> g_lane[*].u_lane

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit pair
     - First run, ps
     - Second run, ps
     - Endpoints now
   * - Lane internal
     - -242.6
     - -129.2
     - 3,753
   * - ``u_level_b`` internal and into ``u_merge_tree``
     - -126.3
     - met
     - 0
   * - ``dim_valid`` into ``u_dim_input``
     - -53.7
     - met
     - 0
   * - ``res_ready`` into ``u_result``
     - -23.5
     - met
     - 0

The level-B and port fixes closed their paths. The head array loop is still the only failing group, and this run
predates the head-array change of ``b13906f``, which removes the segment decode and select from the front of the loop
(worst path above: entry 0's segment field, 25 loads, the next-key select, the compare and a fanout of 32 into the
entry fields).

Third run: head array entries carry their segment's pointers
------------------------------------------------------------

Commit ``b13906f`` moves the segment's HEAD slot and NEXT rank into each head array entry, so the loop's compare and
the row store read start from entry 0's own registers. Synthesis gave 125,182 cells, the floorplan 308.9 x 205.2 um at
52.1%, and the run took 41 minutes::

    MODE func slow: setup WNS -39.2 ps, TNS -5894.1 ps, 720 failing endpoints, hold WNS 13.7 ps
    MODE shift slow: setup WNS 140.5 ps, TNS 0.0 ps, 0 failing endpoints, hold WNS 13.7 ps
    MODE mbist slow: setup WNS -39.2 ps, TNS -5894.1 ps, 720 failing endpoints, hold WNS 13.7 ps

     -39.2    717  g_lane[*].u_lane -> g_lane[*].u_lane
     -20.1      3  dim_valid -> u_regfile

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - First run
     - Second run
     - Third run
   * - Setup WNS, ps
     - -242.6
     - -129.2
     - -39.2
   * - Setup TNS, ns
     - -433.3
     - -220.6
     - -5.9
   * - Failing endpoints
     - 4,119
     - 3,753
     - 720
   * - Hold WNS, ps
     - +13.6
     - +13.3
     - +13.7

Placed slow-corner setup is now within 4% of the period, which meets the aim of no worse than -50 ps. SLVT cells are
14.1% of the placed standard cells (17,475 of 123,788, taps aside). What is left:

- The lane's refill of the NEXT rank through the 16:1 list select and the row store read, which the head-array change
  left in place (``formation.rst``, Timing).
- ``dim_valid`` into the register file: the BIST start rule refuses a start in a cycle with a dimension transfer, and
  that decision reaches the start flop from the pin.
- Hold is judged with ideal clocks only, which waits for the clock tree. ``drv_func.rpt`` of this run is empty: the
  scan enable net, unbuffered in the first run's database, is buffered now that the flow's SDC leaves it free.
