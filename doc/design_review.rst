Design review
=============

The plan was reviewed before any design work by reviewers who had taken no part in it, and a second set of cases was
raised later against the plan and the requirements. Each row below is a case that broke the plan as first written,
with the fix now in the specification and the test or run that covers it. Bench runs are named by their plusargs in
``design.json``. A row whose cover is not in place yet says so.

Rows 21 to 28 are the design changes made after the RTL freeze at ``b13906f`` and the first whole sign-off run. Their
failing cases come from that run or from the fifth run, and their fixes are in the RTL, constraints and flow scripts.
"The whole run" is ``make signoff SIGNOFF_FLAGS=--record`` started at ``8b9eb9e`` on the frozen RTL
(``runs/route-fourth.rst``), and bench figures below are from it. The fifth run took the fixes of rows 21 to 25 from
synthesis to global routing only (``runs/route-fifth.rst``). The eighth run was the first to be routed without a
violation and to go through sign-off on its ECO database (``runs/route-eighth.rst``), and the ninth run rebuilt it on
a new machine with a revised ECO stage (``runs/route-ninth.rst``). A threshold-voltage ECO on the ninth run's database
then closed setup, and its sign-off at ``27b483c`` passed (``runs/vt-eco.rst``).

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
       single key), each 512 cycles at two lanes in the whole run.
   * - 2
     - Beat ``t`` goes to lane ``t mod 4``, so lane ``i`` finishes formation ``i`` cycles late. Level B needs the
       lanes in lockstep, so either a read and a write meet in one bank or every run stalls 3 cycles.
     - serious
     - Lane ``i``'s serializer output is delayed ``LANES - 1 - i`` cycles.
     - Bank assertions and ``FIGURE run_cycles`` of ``+test=workload``, 511.94 cycles a run in the whole run.
   * - 3
     - A join with two dimension heads retires a probe beat only every second cycle for interleaved keys (512 cycles
       a run) and takes 304 cycles for a dense foreign-key join.
     - serious
     - A four-row dimension window refilled two rows per cycle, all probe keys against all window keys, and the next
       beat's first key to retire beat and rows together.
     - ``+test=patterns`` (interleaved keys, dense foreign-key join, table above the run), each printing its period.
       Interleaved keys and the foreign-key join ran at 512 cycles in the whole run. Cycle model
       ``model/join_schedule.py``.
   * - 4
     - The throughput conditions failed at their own limits: a 512-row table above the run costs 384 to 512 cycles,
       and 256 records in the first 64 beats stall the join for about 190 cycles.
     - serious
     - Conditions stated over the merged key order and over windows of beats.
     - ``+test=workload``, built to the conditions, and ``+test=patterns`` outside them (tables of 40 and 512 rows
       above the run, 530 and 766 cycles in the whole run), checked against the formula in ``join.rst``.
   * - 5
     - Latency reached 11 to 12 cycles, because each folded unit holds a row for a cycle and a segment waited for
       the next key to close.
     - serious
     - The holds are budgeted, read data is registered once at the leaf input, the record register drives the
       port, and the join's look-ahead closes segments a stage early.
     - Latency budget in the specification. Bound checked in ``model/level_b_schedule.py``, the unit benches, and
       at the port by the top-level testbench built with ``GJU_DESIGN_PROBES`` (``make latency``), which times every
       record less its waits. That build reads the design's internal registers, so the sign-off build leaves it out.
       In ``make signoff`` started at ``8b9eb9e`` every record of the 11 runs that send records took at most 8 cycles.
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
       either lane count. The locked cell figure stays at 96,000, twice the estimate.
     - Trial synthesis count per unit in ``runs/lanes.rst``. ``FIGURE lanes`` and ``FIGURE run_cycles`` of the workload
       run, 2 lanes at 511.94 cycles a run (1,023.9) in the whole run.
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
     - ``+test=bist`` (all 18 pass), ``+test=bist_fault`` and the fault bench ``tb/gju_bist_fault_tb.sv`` on the RTL,
       all passing in the whole run. ``make bist-netlist`` on the whole run's final netlist flagged no macro without a
       fault, and flagged faulty ``g_ram_a[5]``, ``g_ram_b[6]`` and ``g_stage[1]`` each by its own index
       (``runs/route-fourth.rst``).
   * - 13
     - The ready outputs had no locked budget, so an output delay of 0 on ``probe_ready`` would have passed.
     - minor
     - 0.40 ns locked on ``probe_ready`` and ``dim_ready``, 0.45 ns on ``res_ready``. Drivers, loads and the test
       ports' budgets in the project's configuration.
     - ``signoff run --early`` in CI, which passed at ``935bb9b``. The SDC check, which holds the port budgets to the
       specification's, passed in the whole run and in the fifth run's early check.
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
     - ``+test=core_reset`` and ``+test=apb_reset``, passing in the whole run. That run's crossings check ended open,
       because the APB handshake's 79 crossings had no entry yet. With the entries of ``78c715d``,
       ``signoff run --only structure,crossings`` on the same database passed every item but the stale pending rows
       (``runs/route-fourth.rst``). No later database has been through it.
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
   * - 21
     - The whole run's worst setup path, -57.4 ps at SS, ran from entry 0's segment field in the lane head array
       through the binary decode of ``pop_segment`` into the 64-slot list read and ``list_held``.
     - serious
     - Entry 0 carries its segment one-hot beside the binary field, loaded through the same selects from decoded
       registers, so the segment buffer and the lane's ``popped_segment`` take it with no decode after the clock edge.
       An assertion keeps the two fields in step (``fe0bd87``, the first RTL change after the freeze).
     - The unit benches (``tb/unit/run.sh``, 16 units) and ``signoff run --only bench,coverage`` (16 of 16 items, lines
       100.0%, branches 99.8%) passed, as the commit records. On the fifth run's commits the mutant check caught 93.3%
       of all drawn mutants and 95.0% of the control ones. A random co-simulation of the old and new lane (20 seeds of
       2,000,000 cycles at two and at four lanes) found no mismatch, and a bounded miter from reset found no
       counterexample in 34 frames. Both ran outside the repository. Equivalence with the frozen RTL is not proven. The
       head array's entries are still the fifth run's worst endpoints at placement (-96.5 ps, with row 25 in the same
       run). On the seventh run's routed database sign-off puts the worst path in lane 1's head array again, from
       ``first_segment_select`` into ``list_held``, at -34.5 ps on 76 endpoints (``runs/route-seventh.rst``). On the eighth run's ECO database (sign-off at ``09ce988``, recorded) it is
       -32.7 ps on 10 endpoints, mostly from 50 ps of clock skew between launch and capture (``runs/route-eighth.rst``);
       row 34 carries the fix.
   * - 22
     - The functional and MBIST constraints gave ``scan_in`` and ``scan_out`` no delays, so the whole run's constrained
       check failed on them.
     - minor
     - The scan ports take the stream ports' budgets in both modes, 500 ps in and 400 ps out (``02ce1fb``).
     - ``signoff run --early`` on the fifth run's global placement passed the constrained check (26 of 26) and the SDC
       check. The chains are not stitched at that stage, so the early check does not judge the scan ports' delays.
       The seventh run's sign-off passed the constrained check's port items in every mode. Its crossing item failed
       on the scan input into ``pclk`` (row 31), and its SDC check found no port entry for these budgets, which
       ``signoff/gju.toml`` states since ``806d67d``. On the eighth run's ECO database (sign-off at ``09ce988``, recorded) the constrained check (26 of 26) and the SDC check (30
       of 30) passed.
   * - 23
     - The chains are stitched after the flow has buffered the ports, so every ``scan_in`` reached its first scan flop
       with no input buffer (electrical check, the whole run).
     - minor
     - Scan stitching places a ``BUFx2`` at each ``scan_in`` port, which drives the chain on a net of its own
       (``9dc31e4``).
     - The seventh run's sign-off passed the electrical check's port-buffer item, and ``make scan-shift`` passed on
       its final netlist (16 chains of 1,933 to 1,934 flops).
   * - 24
     - The shift mode times pclk and the core clock as one system. pclk reached its registers 66 ps after its port and
       the core clock 396 ps after its own, so hold on the APB handshake's paths into core-clock registers failed by
       313 ps at SS in the whole run.
     - serious
     - After the tree, ``BUFx2`` stages go in at the root of pclk until the pclk registers' mean arrival is within
       10 ps of the register file's core-clock registers' at SS (``871f5bf``).
     - The fifth run's clock tree stage added 17 stages, 487.7 ps against 473.8 ps at SS by the stage's own figures.
       Means at SS were not enough (``doc/constraints.rst``). Since the seventh run the flow also repairs hold between
       the two clocks (``flow/gju.sdc``), and that run's sign-off read shift-mode hold at -29.3 ps at SS on 20
       endpoints, against -313 ps in the whole run (``runs/route-seventh.rst``). On the eighth run's ECO database (sign-off at ``09ce988``, recorded) shift-mode hold is
       +6.4 ps at SS and +8.8 ps at TT; at FF the only miss in any mode is -0.43 ps on 3 endpoints, the worst on
       a scan input off the handshake.
   * - 25
     - The first pass of detailed routing left 64,348 rule violations and 10,768 shorts in the whole run. 54% of
       the router's markers lay in five rows of tiles just south of the level-A macros, packed to 63 to 67% of their
       free area, and mostly on M2. The extracted parasitics put 606 pins over the slew limit at SS.
     - serious
     - Placement density 0.50 instead of 0.60. Global-route capacities held back to 0.55, 0.40, 0.30 and 0.15 on M2,
       M3, M4 and M5 to M7. Slew and capacitance repairs aim 20% below the limits (``cf068bf``).
     - The fifth run reached global routing with the band at most 56%, no overflow, and setup at -45.4 ps with 856
       endpoints after the router's repair. A trial at 0.55 failed global routing with congestion after its repair.
       On the old placement the layer setting cut the first pass's violations at its 30% mark by 9.5% in a probe
       (``runs/route-fourth.rst``). On the seventh run the router's first pass left 48,599 violations and its
       sixteenth iteration 8 (row 29). Sign-off found no DRC deck violation beyond stock markers, LVS passed, and 20
       pins stayed over the slew limit at SS (``runs/route-seventh.rst``). On the eighth run the router's first call ended
       with 0 violations in its seventh iteration, and on its ECO database, routed again in full, sign-off's routing,
       DRC deck and LVS passed with no pin over the slew limit (``runs/route-eighth.rst``).
   * - 26
     - The floorplan script sized the core from the current netlist at 52% utilization, so any netlist change after the
       freeze, such as row 21, could draw an outline other than the frozen one.
     - minor
     - The script takes the frozen die (313.2 x 209.52 um) and core (308.88 x 205.2 um) and reports the utilization of
       the current netlist in it. The locked limits hold the die area to 64,950 to 66,300 um2 (``499bcd0``).
     - The floorplan stage at ``499bcd0`` reported 52.2% with the netlist of row 21, as the commit records. On the
       seventh run's database sign-off's goals passed with a die area of 65,621.7 um2, and ``make check-targets``
       passed its outline rows (52.22% at floorplan, 55.47% after routing). On the eighth run's ECO database (sign-off at ``09ce988``, recorded) goals passed again, and
       ``make check-targets`` read 52.22% and 55.53%.
   * - 27
     - With M5 straps 4.32 um apart, every rail carried a stacked via from M2 to M5, with pads on M3 and M4, every
       4.32 um. The first routing pass left its shorts and V3 cut-spacing faults on those layers.
     - minor
     - M5 straps over the rows every 12.96 um, the widest pitch within the drop limit less 5 mV of margin, derived in
       ``floorplan.rst`` (M5 strap pitch). The macro grid keeps its own straps at 4.32 um, because the staging macros
       would otherwise get none (``8af5fae``).
     - On the placement of ``499bcd0``, ``flow/probe/ir.tcl`` gave a worst drop of 3.86 mV on the old grid and 5.00 mV
       on the new (vectorless, TT, 76 mW). That puts the sign-off figure near 11.7 mV (1.67%), an estimate. Grid vias
       on ``VDD`` fell from 75,542 to 29,198, and a global-route probe of the same placement found 3.6% more capacity
       on M3 and 1.6% more on M4, as the commit records. On the seventh run's routed database sign-off's grid check
       passed and its IR check read 1.35% (9.47 mV at 134.1 mW), an estimate. On the eighth run's ECO database (sign-off at ``09ce988``, recorded) the grid check passed
       and the IR check read 1.65% (11.5 mV at 134.2 mW), an estimate.
   * - 28
     - The last flops of chains 13 to 15 sit far from their ``scan_out`` ports, and the output buffer stood at the last
       flop. In the fifth run the wire after ``scan_out_buffer_15`` took 506 ps with 1,526 ps of slew, and
       ``scan_out[15]`` missed the 400 ps functional budget by 45.1 ps (ideal clocks).
     - minor
     - ``flow/scan_stitch.tcl`` crosses each band eastward in its southern half and back westward in its northern
       half, with the flops of one clock net in one half, so that both ends of a chain are near its ports (``ac6ce24``,
       corrected in ``faa1cec`` and ``2450e8f``). ``BUFx4`` repeaters at most 100 um apart carry a distant end to its
       port on both sides. Repeaters alone, at 40 um and at 100 um, still missed the budget by 147 ps and 24 ps on
       chain 15.
     - The stitch on the placement of ``8af5fae`` leaves at least 158 ps on every ``scan_in`` and ``scan_out`` path
       with ideal clocks (``doc/floorplan.rst``). On the seventh run's routed database every scan port meets setup in
       sign-off, and hold misses by up to 21.2 ps at FF from ``scan_in[5]`` and ``scan_in[4]`` into their first
       flops. On the eighth run's ECO database (sign-off at ``09ce988``, recorded) no scan port misses setup or hold; the slack check's only misses are row 21's setup and
       three hold endpoints at FF inside the block.
   * - 29
     - The two rows of run-store macros abutted. Level A's ``rd_out[0]`` pin lies 0.048 um above the macro's lower
       edge, so its wire came 0.048 um from the level-B macro's M4 blockage, where M4 keeps 0.072 um from wide metal.
     - minor
     - Level B sits one M4 track (0.048 um) below level A (``513fe50``).
     - The seventh run's router ended with exactly those 8 spacings, one at each level-A macro, from its fourth
       iteration to its fifteenth, and sign-off's routing check found the same 8 (``runs/route-seventh.rst``). A rerun
       with the gap reached global routing without overflow. The eighth run, with the gap, routed with 0 violations, and
       sign-off's routing check passed on its ECO database (``runs/route-eighth.rst``).
   * - 30
     - In the functional and MBIST modes the scan ports carry budgets, so each chain's first and last flop is a port
       register. Chain 5 started on a flop behind a slot's clock gate, 76 ps after the mean clock arrival at SS.
     - minor
     - The stitch trades the nearest ungated flop of the same unit size into each chain end (``596cfef``).
     - On the placement of the current floorplan no chain end is gated, against 15 of 16 chains before, with at least
       155.3 ps of setup slack on every scan port (ideal clocks, ``doc/floorplan.rst``). On the eighth run's ECO database (sign-off at ``09ce988``, recorded) the port skew
       check no longer names a chain end; it fails at 53.1 ps on ``u_input.skid_rows[61]``, an input register clocked
       early by the tree (row 34). After row 35's fix, sign-off at ``27b483c`` read port skew at 36.7 ps.
   * - 31
     - Chain 3 starts on a ``pclk`` register. Under the crossing bound the path from ``scan_in[3]`` was timed from the
       core clock's mean arrival against a capture without latency, and the flow's setup repair after global routing
       stalled on it at -164.6 ps.
     - minor
     - A bound of its own for the scan inputs into ``pclk`` registers, 1,500 ps without clock latency
       (``806d67d``, ``doc/constraints.rst``). A setup-only false path served first, and sign-off's crossing check
       failed it as unbounded.
     - With the false path the seventh run's global routing repaired functional paths to -31.6 ps. The bound leaves
       408 ps on the seventh run's routed database at SS (placement estimates). On the eighth run's ECO database (sign-off at ``09ce988``, recorded) the crossings check
       (8 of 8) and the constrained check passed.
   * - 32
     - The tree builder put a double-spacing rule on the root net of every clock tree, the 516 gated clocks of the row
       stores and level-B slots included, and the sixth run's global routing failed in a row store's slot-clock
       stretch after its repairs.
     - minor
     - Global routing keeps the rule on the 18 trunk nets only (``afc0299``, ``flow/grt_pre.tcl``).
     - On the sixth run's tree database the route's demand fell by 5%, hold buffers after global routing from 2,096 to
       358, and the incremental routes ended without overflow. The seventh run routed in detail with no violation in
       the row stores (``runs/route-seventh.rst``).
   * - 33
     - Leaf nets of the level-B buffer slots carried up to 130 ps of clock slew after the tree, and 63 clock pins
       stayed over the 60 ps limit at TT on the eighth run's routed database.
     - minor
     - The ECO stage's clock session splits every leaf with a register clock pin over 55 ps at SS across its longer
       side, with a twin of its buffer (``flow/eco_clock.tcl``, ``ab80ad2``).
     - On the eighth run it split 18 level-B slot leaves, and on the ECO database sign-off found no clock pin over
       the limit, the worst at 54.6 ps (``runs/route-eighth.rst``). Sign-off at ``27b483c`` read 49.3 ps at worst on the
       ninth run's final database (``runs/vt-eco.rst``).
   * - 34
     - On the eighth run's ECO database the worst setup path's capture register, ``list_held[12]`` of lane 1, is
       clocked 50 ps after its launch register, and an input register 53.1 ps before the port registers' mean.
       Sizing on the routed database gained nothing on that path once the changed nets were routed.
     - serious
     - The ECO stage's clock session puts up to four ``BUFx2`` stages between such a register and its leaf, as far
       as the setup slack of the paths it launches allows less 8 ps, and hold is then repaired to 10 ps
       (``779b2d8``). The RTL change of the head array that the review asked for is not made.
     - On the base database the session found 90 failing registers and one early port register and placed 39 stages
       on 34 leaves. Sign-off at ``7254d42`` on the routed result (SIGNOFF OPEN, recorded) read setup at -9.7 ps on
       12 endpoints instead of -32.7 ps, hold at -0.05 ps on one, and port skew unchanged at 54.4 ps on the same
       register, whose clock the delay did not move (``runs/route-eighth.rst``).
   * - 35
     - Port registers were measured against their own mean with late arrivals, so the ECO stage left
       ``u_input.skid_rows[61]`` 54.4 ps before the mean clock arrival that the port budgets count from, and an
       input register on a port path missed the 50 ps bound.
     - minor
     - The clock session takes each port register's latency midway between early and late arrival and compares it
       with the mean of all registers of ``clk``, as the port constraints do, and delays registers more than 40 ps
       early (``c966145``).
     - On the ninth run it found 256 skid registers early (worst 53.8 ps) and delayed them by 19 to 30 ps. Sign-off
       at ``06bbd51`` read port skew at 36.7 ps and hold at +1.7 ps at FF (``runs/route-ninth.rst``), and so did
       sign-off at ``27b483c`` after the threshold-voltage ECO (``runs/vt-eco.rst``).

   * - 36
     - The ECO stage's repair times the nets it reroutes by global-route estimates, so on the ninth run the routed
       database missed setup by 10.9 ps at SS on 4 head-array endpoints of lane 0 after the repair's own figure of
       +5.0 ps, and wider margins made the repair change more and lose more.
     - serious
     - A stage after the ECO times the routed database against sign-off's parasitics and swaps the logic cells on
       setup paths within 5 ps to their SLVT twins, which keep footprint and pins, so nothing is rerouted
       (``make vt``, ``27b483c``). The head array's RTL is unchanged.
     - On the ninth run's ECO database it swapped 27 cells. ``make signoff SIGNOFF_FLAGS=--record`` at ``27b483c``
       ended SIGNOFF PASS with setup at +0.33 ps (an input port path) and +5.5 ps on internal paths
       (``runs/vt-eco.rst``).

   * - 37
     - With four lanes, 30 back-to-back runs of three beats each left one trailer every 257 cycles instead of 256,
       and sorted runs sent in shuffled two-beat chunks lost up to 6 cycles in 9 periods. Each leaf takes beats of its
       own lanes ahead of the root, both leaves in the same cycles, and the reader ranked tied padding keys by lane
       index and fetched a lane unconditionally only once it was empty, so a leaf waited three cycles for a read and
       the root missed a cycle.
     - serious at four lanes, none at two
     - With four lanes a lane that holds fewer than five beats (in flight, buffered or at its head) is read ahead
       of the forecast order, the one holding fewest first (``doc/merge_levels.rst``, Reader). Two lanes keep the
       choice as laid out, and their synthesized netlist is the same as before.
     - Cycle-model cases three-beat runs, short runs, two-beat chunks, clustered lanes and random workloads, which
       fail with ``--floor 0``. ``make bench-lanes`` (``+test=short_runs`` and ``+test=shuffled_chunks`` at four and
       two lanes). Netlist comparison in ``runs/four-lane-floor.rst``.
