First synthesis of the full RTL
===============================

The first synthesis ran on the working tree of commit ``8a63dc6``, with every file in ``rtl/`` because
``design.json`` did not list the lane buffers and the level-B files yet (``make synth`` and ``make synth-units``
with ``VERILOG_FILES`` on the command line). Settings are those of ``flow/config.mk``: slow corner, LVT first, RVT
and SLVT allowed, no adder map, ``-noabc`` in the Yosys script, ``DFFHQx4`` not used, ``LANES = 4``.

Flat netlist (``make synth``, 17 minutes):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells, macros included
     - 245,376
   * - Flops (all ``DFFHQNx1_ASAP7_75t_L``)
     - 45,528
   * - Clock gates (``ICGx2_ASAP7_75t_R``)
     - 369
   * - ``BUFx2`` and ``INVx1``
     - 24,281 and 18,702
   * - SLVT share of standard cells
     - 14.7%
   * - Area, macros included
     - 44,403 um2
   * - Standard-cell area (macros 11,798 um2)
     - 32,605 um2

Per unit, from the hierarchical run (``make synth-units``, 16 minutes, every module kept, so its count is higher
than the flat one):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Cells
     - Flops
     - Area, um2
     - Share
   * - ``g_lane[*].u_lane`` (4 lanes)
     - 121,856
     - 26,284
     - 17,216
     - 46.2%
   * - ``u_level_b``
     - 62,249
     - 8,201
     - 7,365
     - 23.6%
   * - ``u_merge_tree``
     - 31,918
     - 2,108
     - 3,824
     - 12.1%
   * - ``u_input``
     - 10,432
     - 2,729
     - 1,452
     - 4.0%
   * - ``u_result``
     - 9,480
     - 1,695
     - 1,300
     - 3.6%
   * - ``u_join``
     - 7,650
     - 1,136
     - 1,010
     - 2.9%
   * - ``u_reducer``
     - 6,674
     - 817
     - 837
     - 2.5%
   * - ``u_dim_input``
     - 5,272
     - 986
     - 673
     - 2.0%
   * - ``g_ram_a[*]``, ``g_ram_b[*]``, ``g_stage[*]`` wrappers
     - 5,764
     - 1,442
     - 779
     - 2.2%
   * - ``u_regfile``, ``u_apb_slave``, ``u_mbist``, resets, top
     - 2,291
     - 419
     - 299
     - 0.9%
   * - Total
     - 263,586
     - 45,817
     - 34,756
     -

Inside the lanes, the three serial merge stages of formation take 6,343 um2 over four lanes, the segment buffers
6,960 um2, the head arrays 2,060 um2 and the read forecasts 975 um2. The level-B beat buffer alone is 6,710 um2.

Findings:

- The netlist is 2.6 times the 96,000-cell ceiling of the limits, and flops alone (45,500) are close to the whole
  planned size of 48,000 placed cells. The plan estimated about 30,000 flops at four lanes. Lanes hold 6,570 flops
  each, against about 3,900 planned, and the level-B beat buffer holds about 8,200.
- Buffers and inverters from ABC's speed script are 43,000 cells, 18% of the count.
- The ``LANES`` choice and any reduction of the buffers are decisions for the RTL and its plan. The floorplan is
  derived from whatever synthesis gives, so it follows without change.
