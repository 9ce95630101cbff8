Join and result path
====================

The back end of ``gju`` joins each sorted run against its dimension table and turns the matches into records. Four
units share the work. ``gju_dim_input`` takes the dimension stream, checks the order of every table and stages the
rows in the two ``fakeregfile_128x64`` macros. ``gju_join`` walks the sorted probe beats from the merge tree against a
small window of table rows and marks every probe row as matched or not. ``gju_reducer`` aggregates the matched rows of
each key, and ``gju_result`` queues the records, adds the trailer of every run and drives the result port. We write
``B`` for the rows of a probe beat (``B = LANES``) and ``P = 1024 / B`` for the beats of a run, which is also the
period in cycles.

Pipeline
--------

A probe beat that the tree presents in cycle 6 of the latency budget passes the back end in four register stages.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Register
     - Work done in the cycle
   * - 6
     - Tree output register
     - The join reads the first key of this beat as its look-ahead.
   * - 7
     - Join beat register
     - Compare against the window, resolve the matches, retire the beat and the finished table rows.
   * - 8
     - Join output register
     - In-beat segments: count, sum, minimum and maximum of every key that ends in the beat.
   * - 9
     - Segment register
     - Carry add with the open segment of earlier beats, record selection.
   * - 10
     - Result register
     - Drives ``res_data``.

A record that is not queued behind others therefore reaches ``res_data`` three cycles after its last probe row left
the join, which the unit bench checks.

Dimension input
---------------

A beat accepted on the dimension port is registered in the cycle of the transfer. The input register loads the port
in every cycle and a valid flag marks the cycles that follow a transfer, so ``dim_valid`` reaches only that flag and
the ready flag and does not fan out to the 129 data flops. In the next cycle both rows are
checked, and the beat goes to the write register, which drives the write ports of both staging macros. Row 0 of every
beat goes to wrapper 0 and row 1 to wrapper 1, at the same address, so one beat is one word in each macro.

Order check. A row whose key is ``0xFFFF_FFFF`` is a filler and is not checked. Every other row is taken when it is the
first row taken from its table or when its key is above the key of the last row taken. A row that is not taken is
ignored. It is written as a filler (key ``0xFFFF_FFFF``, payload unchanged) and counted. Row 1 of a beat is checked
against row 0 when row 0 was taken. A beat with ``dim_last`` ends the table, and the next row starts a new order.
``stat_rows`` gives the non-filler rows of the beat and ``stat_order_errors`` the ignored rows, one cycle after the
check.

Flow control. ``dim_ready`` is the ready flag ANDed with ``enable``, so ``enable`` closes the port in the same cycle.
The flag for the next cycle is set when the beats held in the write register and the macros, plus the beat in the
input register, plus the beat that may be accepted in the current cycle, number at most 127. Both outcomes of the
current transfer are compared beforehand, and the transfer selects between them last. A beat therefore only
enters the write register when a macro word is free. With nothing taken out, the port accepts exactly 132 beats: 128
macro words and the 4 output entries. The join's window takes two more before any run, so the block's dimension port
takes 134.

Reads. A read address is issued in cycle ``t`` when a written beat is waiting and an output entry is free for it, and
the data are written into an output entry at the end of cycle ``t + 2``. Four output entries cover the loop from a pop
to the next read (pop, read issue, macro, wrapper register), so the input can deliver one beat in every cycle. The
``dim_last`` flag of each word is kept beside the macros in a 128-bit register array and follows the read by two
cycles.

Rules on shared resources:

- A macro word is never read and written in the same cycle. A word is written only after its read has been issued
  in an earlier cycle, and read only after its write cycle has ended. An assertion checks it.
- The ``dim_last`` flag of a word may be rewritten at the clock edge at which its previous read samples it, and that
  read then gets the old flag.

.. list-table:: Output to the join
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Dir
     - Function
   * - ``dim_out_valid``
     - out
     - An output entry holds a beat.
   * - ``dim_out_beat[127:0]``
     - out
     - Two rows in table order, row 0 in bits 63:0. Ignored rows are fillers.
   * - ``dim_out_last``
     - out
     - The beat ends its table. Row 1 is the table's last row.
   * - ``dim_out_pop``
     - in
     - Takes the beat. Only raised with ``dim_out_valid``. Arrives late in the cycle.

Join
----

The join holds one probe beat, a window of dimension rows, and the state of the probe rows that were resolved while
the beat waited. The window has five slots in table order. The first four are compared with the probe keys, and the
fifth takes the second row of an incoming beat when only one compared slot is free, so that the compared slots stay
full whatever the alignment of the table.

Every cycle the join works out the following from its registers and the tree output register:

- A window row is usable when it is valid, lies before the first row carrying the table's end (or is that row), and
  is not a filler. Rows behind the end row belong to the next table and never meet this run.
- A probe row is covered when its key is the reserved key, when the end row of the table is in the compared slots, or
  when a usable row has a key at or above the probe key. A covered row has its match, if any, in the window now,
  because rows leave the window only below every probe key still open.
- A probe row matches when a usable row has its key. The row's payload goes with it.
- The beat retires when every probe row is resolved (covered now or in an earlier cycle), ``hold`` is low, and either
  the beat is the run's last or the next beat is in the tree output register.

The join counts the rows of each run (10 bits, in steps of ``B``), so it knows the run's last beat without the next
one. ``tree_parity`` is not needed for that and is left unused.

Rows leave from the front of the window, at most four in a cycle:

- When some probe row is not covered, every usable row lies below it, so all compared rows up to the table's end row
  leave. Fillers leave with them.
- When the beat is resolved and the next beat is known, rows whose key is below the first key of the next beat leave,
  and so do fillers among them.
- When the run's last beat retires, every row of the table leaves, its end row included. When the end row is not in
  the compared slots, the join discards the table's rows, four compared slots a cycle and two new rows a cycle, until
  the end row has left, and the next run's first beat waits meanwhile.
- The end row of a table never leaves before its run's last beat, so the rows of the next table stay masked.

A beat is popped from the dimension input when at most three rows remain after this cycle's departures. The new rows
are placed behind the remaining ones.

Rows resolved while the beat waits keep their match and payload in per-row registers. While ``hold`` is high the beat
stays, but the window still advances as far as the beat allows, because the resolved rows no longer need it.

``tree_ready`` is high when the join holds no beat or retires its beat. It depends on ``tree_valid`` and on the
compare, so it arrives late in the cycle and may only enable the tree's output register. ``dim_out_pop`` arrives
equally late and only moves pointers in the dimension input.

.. list-table:: Join output register, read by the reducer
   :header-rows: 1
   :widths: 28 72

   * - Signal
     - Function
   * - ``join_valid``
     - A retired beat. Loaded only while ``hold`` is low, and held otherwise.
   * - ``join_last``
     - The beat is the run's last.
   * - ``join_probe[64*B-1:0]``
     - The probe rows, as received from the tree.
   * - ``join_payload[32*B-1:0]``
     - Payload of the matching table row.
   * - ``join_matched[B-1:0]``
     - The row matched.
   * - ``join_end[B-1:0]``
     - The row is the last of its key in the run (the next row, or the next beat's first row, has another key, or the
       beat is the run's last).

Reducer
-------

Stage 8 forms, for every lane ``i``, the aggregate of the rows that share row ``i``'s key and lie in the beat up to
row ``i``: count, sum, minimum and maximum. Minimum and maximum come from the ``B (B - 1) / 2`` pairwise compares of the
beat's values, so no compare depends on another. The stage also selects the first segment of the beat, the one that
ends at the first ``join_end`` or, with no end in the beat, the whole beat. The segment register holds these sums and
the keys, payloads and flags.

Stage 9 adds the first segment to the carry, the open segment of earlier beats, when the carry is valid: an 11-bit
count, a 42-bit sum, and a compare each for minimum and maximum. A record leaves for every lane with ``join_end`` and
``join_matched``, the first of them with the carried sum, in lane order. The carry then holds the combined segment when
the beat has no end, the beat's trailing segment when the last row does not end its key, and nothing otherwise. The
carry is valid only for a matched key, because a key matches either in all its rows or in none.

Row 0 lies in the segment of a later lane ``i`` only when no row before ``i`` ends its key. That segment is then the
beat's first, and record ``i`` takes the first segment's aggregate instead. The carry takes the segment of lane
``B - 1`` only when the beat has an end, and with row 0 in it that end is row ``B - 1``, so the carry is not valid
afterwards. Row 0's share in the segments of lanes 1 to ``B - 1`` therefore never reaches a record or a valid carry.
Only in ``test_mode``, where the open clock gate loads the carry in every cycle, also while ``hold`` is high, can it
reach a record, and the ports then carry no specified result. A fault in that share, such as one bit of row 0 stuck
at 1 in the maximum of lane ``B - 1``, cannot be seen at the ports in functional use.

A run has 1,024 rows, so a count needs 11 bits and a sum of 32-bit values 42 bits. The record fields are
zero-extended to 32 and 64 bits in the result register.

``next_entries`` tells the result stage how many entries (records and the trailer) the beat in the join output
register will present when it reaches stage 9.

Result stage
------------

Each cycle stage 9 presents up to ``B`` records and, after the run's last beat, the trailer. The result stage takes
them all in one cycle, in lane order with the trailer last, unless ``hold`` is high. The result register drives
``res_data``, ``res_valid`` and ``res_last``. Behind it is a queue of eight entries. Every arriving entry is written at
the queue's tail. When the result register is free and the queue is empty, the first arriving entry also goes straight
to the result register, so an empty queue costs no cycle. The write addresses do not depend on ``res_ready``, only the
load of the result register does.

The run number counts trailers loaded into the result register since reset, modulo 65,536, and the trailer's record
count counts records loaded since the last trailer. Both are formed from the entry that the result register holds
(its run number, its record count and its trailer flag), so ``res_ready`` reaches them only through the register's
clock gate. A flag set by the first load after reset stands for the zero that the register does not hold. ``stat_record`` and ``stat_run`` pulse in the cycle after a record or a trailer is taken.

``hold`` is a register. It is set for the next cycle when the entries that stage 9 will present then, added to the
entries in the result register and the queue, would exceed nine, counting no transfer in the next cycle. The sum is
formed for both values of ``res_ready``, which selects last. While it is
high, the join retires no beat and the join output register, the segment register and the carry keep their contents.
The queue can therefore never overflow, which an assertion checks.

.. list-table:: Reducer to result stage
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Function
   * - ``record_valid[B-1:0]``
     - Records presented by stage 9, one per lane.
   * - ``record_key``, ``record_payload``
     - 32 bits per lane.
   * - ``record_count``, ``record_sum``
     - 11 and 42 bits per lane.
   * - ``record_minimum``, ``record_maximum``
     - 32 bits per lane.
   * - ``trailer_valid``
     - Stage 9 holds the run's last beat.
   * - ``next_entries[2:0]``
     - Entries of the beat in the join output register.
   * - ``hold``
     - From the result stage. Freezes the join's retirement, the reducer and the carry.

Throughput
----------

The back end keeps one beat a cycle as long as the join never waits for table rows and the result stage never holds.
Three conditions decide that.

Inputs. ``res_ready`` is high, the dimension sender offers its next beat whenever ``dim_ready`` is high, and the tree
presents its next beat whenever the join takes one. The staging FIFO then stays ahead of the join, because the join
takes at most two rows a cycle, which is also the port's rate. The FIFO absorbs gaps of the sender, but it adds no
bandwidth to the join.

Table rows. We number the rows of the tables of consecutive runs end to end, fillers and ignored rows included, and
the probe beats of consecutive runs likewise. For beat ``b``:

- Its floor ``A(b)`` is, for the first beat of a run, the position of the table's first row, and otherwise the
  position of the first row of the run's table that is neither a filler nor below the beat's first key, but never past
  the table's last row.
- Its reach ``N(b)`` is, for the last beat of a run, the position just past the table's last row. For a beat without
  a real key there is none. Otherwise it is the position just past the first non-filler row whose key is at or above
  the beat's last real key, or just past the table's last row if there is none.

The join keeps every beat for exactly one cycle when, for every pair of beats ``j <= b``,

.. math::

   N(b) - A(j) \le 4 + 2\,(b - j).

With ``j = b`` this says that a beat's rows fit the four compared slots. With ``j < b`` it says that the window,
refilled two rows a cycle, keeps up over the beats in between. Note that rows of a table below the first key of its
run count against the run's first beats, because the join cannot drop them before the run starts. The model checks this rule on random runs and streams,
and it never failed there. It is a sufficient rule that we have not proved. The model also runs the following
recurrence over cycles. It is not the block's behaviour at a run's end: it makes the last beat wait until the table's
last row is reached, whereas the block retires the last beat once its rows are covered, sends the trailer, and then
discards the rest of the table while the next run's first beat waits (section Join). The recurrence therefore does not
give the block's waits exactly, and we have not shown that it bounds them. ``R`` counts rows that have left the window
and ``E`` rows that have entered it. The window starts full (``R = 0``, ``E = 4``).

- In a cycle with beat ``b``, the beat retires when ``N(b) <= min(E, R + 4)``. Then ``R`` becomes ``min(A(b + 1), R +
  4, E)``, where the floor after a run's last beat is the next table's first row.
- Otherwise the beat waits, and ``R`` becomes ``min(A', R + 4, E)``, where ``A'`` is the floor of the first real key of
  the beat that no non-filler row in ``[R, min(E, R + 4))`` covers, or the table's end for a last beat whose keys are
  all covered.
- Then ``E`` grows by 2 when ``E + 2 <= R + 5`` and the table stream has rows left.

A table whose ``U`` rows from the last beat's first key to its end do not fit costs the run ``ceil((U - 4) / 2)``
cycles for ``U > 4``, from the four compared slots and two new rows a cycle. The model checks this for ``U`` from 5 to
100, and the unit bench for 40. Rows above the run's last real key cost nothing while the run's padding beats last,
because the join discards two of them in every padding beat.

Records. Let ``k(b)`` be the records that close in beat ``b`` (one for every matched key whose last probe row is in
the beat), plus one for the trailer in a run's last beat. The result stage never holds when, for every ``W``
consecutive beats,

.. math::

   \sum k(b) \le W + 7,

that is ``W`` plus the queue depth minus one. The one is lost because ``hold`` is decided a cycle ahead without
knowing ``res_ready``. For back-to-back runs this includes at most ``P - 1`` records a run (255 with four lanes). When
the rule is broken the back end loses one cycle for every entry beyond it. Exactly, with ``y`` the entries in the
result register and the queue, a beat with ``k`` entries enters when ``y + k <= 9``, and each cycle without it lowers
``y`` by one. Then ``y`` becomes ``y + k - 1``, or ``k`` when ``y`` was 0.

Model figures
-------------

``model/join_schedule.py`` runs the join, the reducer and the result stage cycle by cycle as the RTL does, checks every
record against a golden join, and compares the waits and holds with the two recurrences above. It prints, with four
lanes (the two-lane figures are the same with ``P = 512``, except where noted):

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Case
     - Result
   * - Interleaved keys (probe 1, 3, 5, ..., table ``2Bb + 2`` and ``2Bb + B + 2``)
     - Period 256, no wait.
   * - Dense foreign key, 256-row table, 255 keys four times each
     - Period 256, no wait.
   * - Table above the run, 4 rows
     - Period 256.
   * - Table above the run, 5, 9, 16, 40, 100 rows
     - Period 257, 259, 262, 274, 304, as ``ceil((U - 4) / 2)`` gives.
   * - Dense foreign key, 1,024 uniform keys of a 256-row table, 40 runs, queue depth 8
     - Mean period 257.56, longest 264. 12 runs break the record rule. Join waits 6 cycles in all.
   * - Same, queue depth 16 or 32
     - Mean period 256.15, longest 258. Every run meets the record rule. The waits are the join's.
   * - Same with two lanes, depth 8
     - Period 512 throughout.
   * - Records bunched, two a beat for 127 beats, 6 runs
     - 725 hold cycles, as the record recurrence gives. Period 376 in steady state.
   * - 60 random runs with fillers, ignored rows and short runs
     - Join waits 1,307 cycles, equal to the table-row recurrence.
   * - Record latency, not queued
     - 3 cycles from the join cycle to the result register.

Queue depth. Eight entries meet every case built to the rules. A dense foreign-key join on 1,024 uniform keys of a
256-row table is different: it closes about 251 records a run, so the result port is nearly saturated, and the records
arrive in random bunches. With eight entries 12 of 40 runs break the record rule, and the result port holds the back
end for 55 cycles over the 40 runs. Sixteen entries meet the rule in all 40 runs, for about 1,460 more flip-flops. We
keep eight, as planned, because the rule states the limit exactly and the larger queue would not make such runs safe
in general: about one run in 130 of this workload has more than 255 records and cannot meet the period at any depth.
The depth is a local parameter of ``gju_result``.

The same workload also waits in the join in rare beats whose keys span five or more table rows. No finite window
removes that, and the table-row rule states it.

Timing
------

The compare-and-advance is the longest path in the join. It runs from the beat and window registers through the
32-bit compares of every probe key against four window keys, the resolved flags, the choice of one of three retire
counts that were formed beside the compares, and the five-way shift of the window. ``dim_out_pop`` and ``tree_ready``
leave from the middle of it. The reducer's carry loop is a 42-bit add and a two-way select, with
operands straight from registers. The record then passes two small multiplexers into the result register.

A trial synthesis of the four units together gives 27,550 cells, 4,633 of them flip-flops (Yosys with the kit's ABC
speed script, LVT cells at the slow corner, then buffering and sizing in OpenROAD, with no wires and an ideal clock).
At 1.0 GHz with 30 ps uncertainty the worst setup slack is +66 ps, on the carry add into the result register.
``tree_ready`` settles 716 ps into the cycle when the tree's output register launches at 100 ps. Wires and OCV will
take much of that margin, so the join and the reducer may need the SLVT cells that the floorplan allows them. These
figures are estimates and are recorded with the run that first places the block.

The first placement at two lanes failed on two port paths. ``dim_valid`` (500 ps input delay) drove the enables of
the 129 input flops through three buffers, and ``res_ready`` (450 ps) reached the run number through its incrementer,
where synthesis had moved the load enable into the carry:

.. code-block:: text

     33  144.7  914.1 ^ place30613/Y (BUFx2_ASAP7_75t_L)
                -53.7   slack (VIOLATED)      dim_valid -> in_beat[32]
      2   55.2  907.3 v _186279_/Y (OR3x1_ASAP7_75t_R)
                -23.5   slack (VIOLATED)      res_ready -> run_number[15]

The input register now loads in every cycle, and the ready flag is compared for both outcomes of the transfer, so
``dim_valid`` passes the input buffer, the transfer gate and one multiplexer. The run number and record count are
formed from the result register's own contents, and the queue count and ``hold`` are formed for both values of
``res_ready``. The block has not been placed again, so the after figures are estimates from the placed gate delays
of the remaining stages and the module trial synthesis (LVT, no wires, 5% derate).

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Path
     - Endpoints
     - Placed before
     - Trial before, after
     - Estimate after placement
   * - ``dim_valid`` to ``gju_dim_input``
     - 98
     - -53.7 ps
     - +278, +351 ps
     - about +220 ps
   * - ``res_ready`` to ``gju_result``
     - 4
     - -23.5 ps
     - +195, +322 ps
     - about +190 ps

Verification
------------

The unit benches are in ``tb/unit/``. Each runs at ``LANES = 4`` and ``LANES = 2`` (the dimension input has no
``LANES``) in well under a second.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Bench
     - Checks
   * - ``gju_dim_input_tb``
     - Every beat against the order check of the bench, fillers, ignored rows, odd and empty tables, the
       statistics, ``dim_ready`` low in every cycle with ``enable`` low, gaps on both sides, the capacity of 132
       beats, a reset in mid-traffic and a table right after it.
   * - ``gju_join_tb``
     - The four units with the staging macros against a golden join in the bench: every record and trailer field,
       run numbers, ``res_last`` only on trailers. Periods of the interleaved, dense foreign-key and table-above
       cases, the cost of a 40-row table above the run, the hold cycles of bunched records against the record
       recurrence, the latency of 3 cycles, random runs with gaps on all streams and a slow port, a reset in
       mid-traffic, and the statistics pulses.
   * - ``gju_reducer_tb``
     - Records against a golden aggregation, 42-bit sums of 1,024 large values, ``next_entries`` against what stage
       9 presents, random ``hold`` and gaps.
   * - ``gju_result_tb``
     - Record and trailer fields, run numbers and counts, hold cycles against the record recurrence, a slow port,
       and the statistics pulses.

Each bench was seen to fail once on a changed unit: an order check that ignores row 0, a window refilled one row too
early, a carry minimum with the compare reversed, and a hold rule one entry too generous. The model fails when its
refill rule is changed by one row.

Not covered yet. Timing is an estimate from the trial synthesis until the block is placed again. The result bench
has no reset in mid-traffic, so the first-load flag of the run number is covered only by the top-level bench. The
unit benches do not drive ``test_enable``. The join does not check ``tree_parity`` against its row count.
