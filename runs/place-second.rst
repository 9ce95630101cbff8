Second placement
================

The second placement ran on the same copy of the RTL as the first (``place-first.rst``, ``LANES = 4``), after ``flow/gju.sdc`` began
to free ``test_mode`` and ``scan_en`` for the flow. The change in the SDC made the flow synthesize again, which gave the
same netlist (226,738 standard cells, 45,532 flops) and the same floorplan (367.632 x 244.080 um core, 52.27% starting
utilization). The flow's metrics were skipped this time.

.. image:: place-second.png
   :width: 600

The picture is drawn by ``make place-reports`` (``flow/picture_boxes.tcl`` and ``flow/picture.py``). Macros are
grey, flops orange and other cells blue. The four channels between the macro pairs and the band under
level B fill first, and the merge tree and level B sit in the middle of the south band.

Stage times, four threads: synthesis 16.5 min, floorplan 2.5 min, macros, taps and grid 2 min, global placement
28.5 min, repair 5 min, detailed placement 5 min, reports 7 min; ``make place`` took 66 min in all. ``make ci-flow``
then took 6 min on the global-placement database and passed (``ci-flow: func, shift, mbist clean``), and
``make check-floorplan`` passed every check in under 2 minutes.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First placement
     - Second placement
   * - Slew violations (``report_check_types``)
     - 45,905 (45,901 on ``SE`` pins)
     - 0
   * - ``func`` setup WNS, ps
     - -169.9
     - -165.2
   * - ``func`` setup TNS, ns
     - -123.1
     - -156.7
   * - ``func`` failing endpoints
     - 1,806
     - 2,236
   * - ``shift`` setup WNS, ps
     - +25.7
     - +39.0
   * - Hold WNS (all modes), ps
     - +13.7
     - +14.0
   * - Placed utilization (cells, taps, macros)
     - 52.72%
     - 52.83%

The ``scan_en`` tree is now built: 17 levels of buffers from the port to the farthest ``SE`` pin, which
``check-floorplan`` follows (its first version gave up after 16 levels and reported 32,243 flops as unconnected).
The functional timing moved as well: 430 more failing endpoints, 400 of them within the lanes (6 in the first run).
Both runs are reported with the same mode SDCs, so the difference comes from placement, which saw the test controls
free this time. Its cause has not been analyzed.

Timing at the slow corner
-------------------------

Ideal clocks, uncertainty and derates as in ``doc/constraints.rst``. ``func`` and ``mbist`` are identical. Failing
``func`` paths by the units they start and end in (``violations_func.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - From, to
     - Endpoints
     - Worst, ps
   * - level B to merge tree
     - 1,543
     - -165.2
   * - within level B
     - 198
     - -121.9
   * - within a lane
     - 400
     - -113.5
   * - level-B wrappers to merge tree
     - 15
     - -92.0
   * - lane to input
     - 11
     - -64.9
   * - ``dim_valid`` and input to register file
     - 4
     - -58.7
   * - join to dimension input, ``dim_valid`` to dimension input
     - 49
     - -48.4
   * - others
     - 16
     - -24.1

The worst path runs from the level-B read register ``u_level_b.data_upper[2]`` through five buffer stages (316 ps at
the first gate), 13 logic levels of compare and select in the leaf merge unit with buffered fanouts of 18, 43 and 15
loads on the way, to ``u_merge_tree.g_leaves.g_leaf[1].u_leaf.feedback[246]``, arriving at 1,099 ps against 946 ps.
About half of the delay (525 ps) is in buffers. As in the first run, the leaf's merge loop takes its input straight
from a register with a wide fanout. The fix lies in the RTL (a register at the leaf input, or
duplicated read registers); no placement setting moves it by 165 ps. Repair of setup timing runs only after the clock
tree in this flow, so these figures are before any timing repair.

The shift figure is the ``rst_n`` bound through the test-mode bypass, 39 ps inside its 1,000 ps. Hold is not repaired
before the clock tree, and +14 ps with ideal clocks says nothing yet about hold with real latencies.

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
     - 4,911
     - 1,873
     - 38.1%
   * - channel 1
     - 4,911
     - 2,609
     - 53.1%
   * - channel 2
     - 4,911
     - 2,629
     - 53.5%
   * - channel 3
     - 4,911
     - 1,616
     - 32.9%
   * - south band, west quarter
     - 14,713
     - 6,022
     - 40.9%
   * - south band, second quarter
     - 14,713
     - 7,615
     - 51.8%
   * - south band, third quarter
     - 14,713
     - 7,870
     - 53.5%
   * - south band, east quarter
     - 14,151
     - 5,636
     - 39.8%
   * - core
     - 77,934
     - 35,869
     - 46.0%

No region exceeds the 60% aim. The inner channels (1 and 2) run at 53%, the outer ones at 33% to 38%, and the middle
of the south band at 52% to 54%.

Not checked yet
---------------

- Routing congestion beyond the placer's own estimate (its weighted congestion reached 1.006 against a target of
  1.01), clock tree, hold with real clocks, IR drop and DRC, which belong to later stages.
- ``report_floating_nets`` lists ``VSS``, because the scan inputs sit on it until the chains are stitched.
