Lane count from the trial synthesis
===================================

The plan sets ``LANES`` after the first synthesis, to come nearest the 48,000 placed cells that the requirements
estimate. We synthesized the full RTL hierarchically at the slow corner with the settings of ``flow/config.mk``
(``make synth-units``, every module kept), first at four lanes and then at two. Counts are cells from Yosys'
statistics, macros counted as one cell each, before placement buffering.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Unit
     - ``LANES = 4``, cells
     - ``LANES = 2``, cells
     - ``LANES = 2``, flops
     - ``LANES = 2``, um2
   * - Lanes (formation and lane merge)
     - 121,856
     - 85,635
     - 20,566
     - 13,058
   * - ``u_level_b``
     - 62,249
     - 9,339
     - 2,606
     - 1,455
   * - ``u_merge_tree``
     - 31,918
     - 3,744
     - 278
     - 430
   * - ``u_input``
     - 10,432
     - 8,109
     - 1,885
     - 1,095
   * - ``u_result``, ``u_join``, ``u_reducer``, ``u_dim_input``
     - 29,076
     - 22,031
     - 3,902
     - 2,888
   * - SRAM wrappers, registers, APB, BIST, resets
     - 8,055
     - 8,138
     - 1,861
     - 1,088
   * - Total
     - 263,586
     - 136,996
     - 31,098
     - 20,007

The four-lane run (``build/flow``, working tree of ``8a63dc6``) and the two-lane run (``build/lead2``, working tree of
``39abe3d`` with ``VERILOG_TOP_PARAMS="LANES 2"``) used lane merges of different revisions: the four-lane figure
includes the lane merge before its row store was reworked, which a mapping of the lane alone puts at 27,800 cells
against 24,400 after. Even with the reworked lane the four-lane block stays near 225,000 cells, because the level-B
beat buffer and the three merge units grow with the beat width (256-bit beats with four heads read per cycle, against
128-bit beats and one unit at two lanes).

We set ``LANES = 2``. It is the count nearer 48,000, and it is the only one that stays under the sign-off ceiling of
1.5 times the locked 96,000 cells. The locked throughput goal is one row per lane per cycle, so two lanes complete a run
every 512 cycles and still meet it.

Neither count is near 48,000. The lanes hold most of the area: each lane must keep the formation buffers (34 rows)
and the lane merge's read-ahead store (69 slots at two lanes, ``formation.rst``) in flops, and the random-access
selects of those stores cost more than the flops. The largest single module is the row store,
``gju_segment_buffer``, at 19,800 cells per lane. We list the gap in ``signoff/pending`` rather than shrink the
buffers below what the cycle model shows the bank schedule needs.
