First placement
===============

The first placement ran on a copy of ``rtl/`` taken when the tree first elaborated as a whole (commit ``fd5e855`` with
the lane and level-B files not yet committed) at ``LANES = 4``, with the settings of ``flow/config.mk`` and
``make place``. Synthesis gave 226,738 standard cells, 45,532 flops, 369 clock gates and 19.6% SLVT cells.

Floorplan
---------

``flow/floorplan.tcl`` printed::

    Floorplan: 226738 standard cells, 35097.9 um2 with 45532 flops at scan size
    Floorplan: macros 11797.6 um2
    Floorplan: core 367.632 x 244.080 um (aspect 1.506), utilization 52.3%

The channels came out 58.47 um wide, level A at y 204.24 um and level B at y 162.24 um, and the staging stack at
x 361.43 um, y 47.52 um. ``flow/scan_swap.tcl`` swapped all 45,532 flops and found no sequential cell without a scan
twin. ``make check-floorplan`` passed every check on the placed database (starting utilization 52.27%, aspect
1.5062, no cell in a macro halo).

Stage times with four threads: synthesis 15 min, floorplan 8 min, macros, taps and grid 1.5 min, global placement
37 min (28 min of it the placer, 8 min the flow's metrics), repair 17 min, detailed placement 4.5 min. The flow's
metrics are now skipped (``SKIP_REPORT_METRICS``). The first attempt at global placement was stopped after two minutes
by a SIGTERM from outside the flow (``Command terminated by signal 15``) and was simply run again.

Timing at the slow corner
-------------------------

Ideal clocks, 30 ps setup uncertainty, 5% OCV and 10% on the SRAMs, from ``make place-reports``:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Setup WNS, ps
     - Setup TNS, ns
     - Failing endpoints
     - Hold WNS, ps
   * - ``func``
     - -169.9
     - -123.1
     - 1,806
     - +13.7
   * - ``mbist``
     - -169.9
     - -123.1
     - 1,806
     - +13.7
   * - ``shift``
     - +25.7
     - 0
     - 0
     - +13.7

The failing paths of ``func``, grouped by the units they start and end in:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - From, to
     - Endpoints
     - Worst, ps
   * - level-B wrappers to merge tree
     - 997
     - -169.9
   * - level B to merge tree
     - 543
     - -146.5
   * - level-B wrappers to level B
     - 28
     - -93.7
   * - within level B
     - 166
     - -92.3
   * - input to register file, ``dim_valid`` to register file
     - 4
     - -64.5
   * - join to dimension input
     - 15
     - -44.3
   * - others (lanes, input, core reset)
     - 53
     - -26.5

The worst path starts at a level-B read-data register in the channel (``g_ram_b[0].u_ram.rdata[48]``), crosses to the
south band through two ``BUFx6f`` (142 ps), and runs 22 levels of compare and select in the leaf merge unit to its
feedback register (``u_merge_tree.g_leaves.g_leaf[1].u_leaf.feedback[165]``), arriving at 1,116 ps against a required
time of 946 ps. The merge units take their read data and compare it in the same cycle, so the channel-to-south wire
lands on the merge loop. This is for the RTL: a register at the leaf input (as the plan's latency budget has it) takes
the wire out of the loop. The shift figure is the ``rst_n`` bound through the test-mode bypass (945 ps against 971 ps).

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
     - 1,880
     - 38.3%
   * - channel 1
     - 4,911
     - 2,607
     - 53.1%
   * - channel 2
     - 4,911
     - 2,600
     - 52.9%
   * - channel 3
     - 4,911
     - 1,604
     - 32.7%
   * - south band, west quarter
     - 14,713
     - 5,997
     - 40.8%
   * - south band, second quarter
     - 14,713
     - 7,608
     - 51.7%
   * - south band, third quarter
     - 14,713
     - 7,780
     - 52.9%
   * - south band, east quarter
     - 14,151
     - 5,701
     - 40.3%
   * - core
     - 77,934
     - 35,775
     - 45.9%

The channels hold less than the 64% estimated in ``doc/floorplan.rst``: the placer pulls part of the lane logic down
toward the merge tree in the south band, and the outer channels 0 and 3 are emptiest.

Fault and fix
-------------

``report_check_types -max_slew`` listed 45,905 violations, 45,901 of them on scan-flop ``SE`` pins::

    g_lane[3].u_lane.port_wdata[29]$_DFF_P_/SE  320.00 577309.25 -576989.31 (VIOLATED)
    scan_en                                     320.00 217408.05 -217088.05 (VIOLATED)

The flow read the functional SDC with ``scan_en`` and ``test_mode`` held at 0 by case analysis, and repair skips a
constant net, so the 45,532 loads of ``scan_en`` were never buffered. ``flow/gju.sdc`` now frees both controls after
reading the functional SDC (``unset_case_analysis``), so repair builds their trees and later hold repair also sees the
shift paths. Sign-off's modes still hold them by case analysis.
