Design review
=============

The plan was reviewed before any design work by reviewers who had taken no part in it, and a second set of cases was
raised later against the plan and the requirements. Each row below is a case that broke the plan as first written,
with the fix now in the specification and the test or run that covers it. Bench runs are named by their plusargs in
``design.json``. A row whose cover is not in place yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ascending or single-key runs, prefetch queues per segment sized to the read latency fill up, reads
       stop, and a read phase takes 268 to 278 cycles, so reads meet the next run's writes or the period exceeds 256.
     - serious
     - One shared prefetch buffer per lane and one at level B, sized by the cycle model of the bank schedule.
     - Cycle models ``model/lane_schedule.py`` and ``model/level_b_schedule.py`` (ascending, descending, single-key,
       random). Bank assertions in ``gju_lane`` and ``gju_level_b``. Periods of ``+test=patterns`` (ascending, descending,
       single key).
   * - 2
     - Beat ``t`` goes to lane ``t mod 4``, so lane ``i`` finishes formation ``i`` cycles late. Level B needs the
       lanes in lockstep, so either a read and a write meet in one bank or every run stalls 3 cycles.
     - serious
     - Lane ``i``'s serializer output is delayed ``LANES - 1 - i`` cycles.
     - Bank assertions and ``FIGURE run_cycles`` of ``+test=workload``.
   * - 3
     - A join with two dimension heads retires a probe beat only every second cycle for interleaved keys (512 cycles
       a run) and takes 304 cycles for a dense foreign-key join.
     - serious
     - A four-row dimension window refilled two rows per cycle, all probe keys against all window keys, and the next
       beat's first key to retire beat and rows together.
     - ``+test=patterns`` (interleaved keys, dense foreign-key join, table above the run), each printing its period.
       Cycle model ``model/join_schedule.py``.
   * - 4
     - The throughput conditions failed at their own limits: a 512-row table above the run costs 384 to 512 cycles,
       and 256 records in the first 64 beats stall the join for about 190 cycles.
     - serious
     - Conditions stated over the merged key order and over windows of beats.
     - ``+test=workload``, built to the conditions, and ``+test=patterns`` outside them (tables of 40 and 512 rows
       above the run), checked against the formula in ``join.rst``.
   * - 5
     - Latency reached 11 to 12 cycles, because each folded unit holds a row for a cycle and a segment waited for
       the next key to close.
     - serious
     - The holds are budgeted, read data is registered once at the leaf input, the record register drives the
       port, and the join's look-ahead closes segments a stage early.
     - Latency budget in the specification. Bound checked in ``model/level_b_schedule.py``, the unit benches, and
       at the port by the top-level testbench built with ``GJU_DESIGN_PROBES`` (``make latency``), which times every
       record less its waits. That build reads the design's internal registers, so the sign-off build leaves it out.
   * - 6
     - ``res_last`` on a run's last record would hold a record for up to 250 cycles until the run is known to end.
     - serious
     - A trailer beat ends every run and alone carries ``res_last``.
     - Every bench run checks one trailer per run and the record fields.
   * - 7
     - After a core reset alone, runs and tables stayed shifted against each other for ever.
     - serious
     - ``probe_last`` marks every run's end, and the sender restarts both streams at a run boundary after a core
       reset (integration notes).
     - ``+test=core_reset``, with checked results afterwards and beats offered in the first cycle after the reset.
   * - 8
     - The sizing rule picks two lanes, which can never meet a locked 256 cycles a run.
     - serious
     - The locked goal is one row per lane per cycle, ``bench_run_cycles * bench_lanes`` at most 1,024, so it holds for
       either lane count. The cell ceiling stays at twice the planned size.
     - Trial synthesis count per unit in ``runs/``. ``FIGURE lanes`` and ``FIGURE run_cycles`` of the workload run.
   * - 9
     - A 20 by 84 um channel could not hold a lane's merge logic and four macro interfaces.
     - serious
     - Formation moves into the south band, and channels are sized from their content at about 60% density.
     - Channel derivation in ``floorplan.rst`` and the per-region density in the first placement record.
   * - 10
     - The merge units' feedback loop, three compare-and-swap levels on a 33-bit key, failed at the slow corner in
       LVT.
     - serious
     - All feedback-against-input compares at once and selection by rank, one compare level in the loop. SLVT allowed
       in the loops within the 25% share.
     - Placed slow-corner timing of the first placement run, with the loop path in its record.
   * - 11
     - Flushing a unit with a padding beat left extra rows in the stream or mis-sorted the next run.
     - minor
     - A unit drains by emitting its feedback register and marking it empty, and the next beat loads without output.
     - ``+test=ordered``, with single-key runs and a stream that goes idle after its last run, exact row counts.
   * - 12
     - The BIST address aliased in the 128-word collars, so address 128 read word 0 and flagged a good macro.
     - minor
     - The staging collars skip every address with bit 7 set.
     - ``+test=bist`` (all 18 pass) and the fault bench ``tb/gju_bist_fault_tb.sv`` on the RTL. Netlist fault
       simulation not yet run.
   * - 13
     - The ready outputs had no locked budget, so an output delay of 0 on ``probe_ready`` would have passed.
     - minor
     - 0.40 ns locked on ``probe_ready`` and ``dim_ready``, 0.45 ns on ``res_ready``. Drivers, loads and the test
       ports' budgets in the project's configuration.
     - ``signoff run --early`` in CI.
   * - 14
     - An empty table counted as an order error.
     - minor
     - Reserved keys are fillers and stay out of the order check.
     - ``+test=errors`` with empty and odd tables, ``ORDER_ERRORS`` read back.
   * - 15
     - A sender that holds back a run until its table is accepted deadlocks once a table exceeds the staging FIFO.
     - minor
     - Neither sender may wait for the other stream.
     - ``+test=random``, which drives both streams independently with tables of up to 700 rows.
   * - 16
     - A ready output accepted a transfer at the reset edge.
     - minor
     - The handshake outputs are gated after their flops by the synchronized reset (see case 18).
     - Bench assertion that no transfer completes while a reset is in effect.
   * - 17
     - Results stalled, run ``r + 1`` already in the other level-B set, and every key of lanes 0 and 1 below every
       key of lanes 2 and 3: leaf 0 keeps its last beat because a next run is waiting, the root cannot take leaf 1's
       beats, reads stop with 100 beats unread, and the block hangs.
     - serious
     - A unit drains when its own inputs for the current run are exhausted and no next-run beat is already at its
       input, whatever waits in the memories.
     - ``+test=skew`` with results held. Skew case in ``model/level_b_schedule.py``.
   * - 18
     - Flops reset synchronously but the reset fell asynchronously, so a request flop and its address flops could
       see an APB reset one cycle apart and write 0 to register 0, and ``probe_ready`` fell at any phase.
     - serious
     - Both reset assertion and release pass a two-flop synchronizer in each domain. The synchronized reset resets the
       flops and gates the handshake outputs, which fall in the cycle in which the reset begins.
     - ``+test=core_reset`` and ``+test=apb_reset``. ``crossings`` in sign-off (not yet run).
   * - 19
     - Starting BIST with a table already staged overwrote it while the pointers still showed valid rows, and beats
       accepted during the test lost their writes.
     - serious
     - A BIST start is accepted only when the whole block, staging included, is empty, and refused otherwise.
       ``probe_ready`` and ``dim_ready`` are low from the accepted start to the end.
     - ``+test=bist``: refused starts with traffic inside, an accepted start when idle, ports closed throughout.
   * - 20
     - A 257-beat run could be read as two runs, so every later run paired with the wrong table.
     - serious
     - A run closes after 256 beats, and further beats up to and including the next ``probe_last`` are discarded
       with one framing error, so one ``probe_last`` always ends one run.
     - ``+test=errors`` with overlong runs followed by runs whose results are checked.
