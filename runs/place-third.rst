Two lanes at b13906f: units, density and the worst path
=======================================================

This placement ran on commit ``b13906f`` at ``LANES = 2`` with the settings of ``flow/config.mk`` (test controls
free in the flow, metrics skipped), in the project's own build folder. It is the same commit and flow as the third run
of ``place-lanes2.rst`` and gave the same slack to the picosecond, so the flow repeats. This record adds the count per
unit, the density per region and the worst path. ``make place`` took 34 minutes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells, flat synthesis (macros included)
     - 125,182
   * - Flops, clock gates
     - 30,906 and 258
   * - SLVT share of standard cells
     - 20.1%
   * - Standard-cell area at synthesis, scan size at floorplan
     - 18,740 um2, 21,233 um2
   * - Core (``flow/floorplan.tcl``)
     - 308.880 x 205.200 um, ratio 1.505, 52.1%
   * - Channels
     - 43.78 um
   * - Placed utilization (cells, macros, no taps)
     - 52.36%

Per unit, from ``make synth-units`` on the same RTL (hierarchical, so higher than the flat count):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flops
     - Area, um2
   * - ``g_lane[*].u_lane`` (2 lanes)
     - 88,169
     - 20,682
     - 13,450
   * - ``u_level_b``
     - 8,979
     - 2,611
     - 1,400
   * - ``u_input``
     - 8,109
     - 1,885
     - 1,095
   * - ``u_result``
     - 7,900
     - 1,680
     - 1,070
   * - ``u_join``
     - 5,372
     - 741
     - 716
   * - ``u_dim_input``
     - 4,925
     - 986
     - 641
   * - ``u_merge_tree``
     - 3,495
     - 278
     - 417
   * - ``u_reducer``
     - 3,428
     - 480
     - 429
   * - SRAM wrappers (18)
     - 5,764
     - 1,442
     - 779
   * - Register file, APB slave, BIST, resets, top
     - 2,374
     - 419
     - 302
   * - Total
     - 138,515
     - 31,204
     - 20,298

Stage times, four threads: synthesis 10 min, floorplan 1 min, macros, taps and grid 1.2 min, global placement 12 min,
repair 2.3 min, detailed placement 2.7 min, reports 5 min. ``make ci-flow`` then passed in 3.5 minutes,
``make check-floorplan`` passed every check in 2 minutes, and ``signoff run signoff/gju.toml --early`` on the
global-placement database gave ``SIGNOFF PARTIAL`` with lock, placement, exceptions, constrained and sdc passed.

.. image:: place-third.png
   :width: 600

Drawn by ``make place-reports`` (``flow/picture_boxes.tcl`` and ``flow/picture.py``). Macros are grey, flops orange
and other cells blue.

Timing at the slow corner
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Setup WNS, ps
     - Setup TNS, ns
     - Failing endpoints
     - Hold WNS, ps
   * - ``func``
     - -39.2
     - -5.9
     - 720
     - +13.7
   * - ``mbist``
     - -39.2
     - -5.9
     - 720
     - +13.7
   * - ``shift``
     - +140.5
     - 0
     - 0
     - +13.7

Failing ``func`` paths by unit (``violations_func.rpt``)::

    -39.2    717  g_lane[*].u_lane -> g_lane[*].u_lane
    -20.1      3  dim_valid -> u_regfile

The worst path is the lane's head array: from the compare field of entry 0
(``g_lane[0].u_lane.u_heads.g_compare[0].field[3]``, 103 ps clock to output), through a buffer, an inverter and a
buffer driving 17, 13 and 17 loads, seven logic levels of compare and select, two buffers driving 7 and 11 loads, and
an AND tree of four levels into ``u_heads.list_held[9]``, arriving at 985 ps against 946 ps. The first flop's output
and the five buffers take about 370 ps of it, so the loop is mostly fanout. The three ``dim_valid`` paths to the register file are a port input that reaches logic before its first flop,
20 ps outside its 500 ps budget. No slew, capacitance or fanout limit is broken, and setup repair has not run yet
(it runs after the clock tree in this flow).

Density
-------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Region
     - Free rows, um2
     - Cells, um2
     - Density
   * - channel 0
     - 3,678
     - 1,509
     - 41.0%
   * - channel 1
     - 3,678
     - 1,420
     - 38.6%
   * - channel 2
     - 3,678
     - 1,698
     - 46.2%
   * - channel 3
     - 3,678
     - 1,590
     - 43.2%
   * - south band, west quarter
     - 9,359
     - 3,030
     - 32.4%
   * - south band, second quarter
     - 9,359
     - 4,498
     - 48.1%
   * - south band, third quarter
     - 9,359
     - 4,729
     - 50.5%
   * - south band, east quarter
     - 8,797
     - 3,107
     - 35.3%
   * - core
     - 51,585
     - 21,581
     - 41.8%

The channels hold 39% to 46%, below the 60% aim, and the lane logic that ``doc/floorplan.rst`` expects below level B
sits in the band under the macros, as the picture shows. The placer's final overflow was 0.0995 with a weighted
routing congestion estimate of 0.98. The west quarter of the south band, under the result port, is the emptiest.

Not checked yet
---------------

- Global and detailed routing, the clock tree, hold with real clocks, IR drop and DRC belong to later stages.
- ``report_floating_nets`` lists ``VSS``, because the scan inputs sit on it until the chains are stitched.
