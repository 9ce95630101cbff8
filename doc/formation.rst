Run formation and lane merge
============================

The front of the sort engine turns the probe stream into ``L`` sorted row streams, one per lane, with ``R = 1024 / L``
rows per run in each. ``gju_input`` frames the runs, pads short ones, sorts every beat with ``gju_bitonic_sort4`` and
deals the beats to the lanes. Each ``gju_lane`` builds sorted 32-row segments with three ``gju_serial_merge`` stages,
writes them to its level-A banks, and in the next period merges its ``S = R / 32`` segments back out of the banks at
one row per cycle. The merge keeps every row read ahead in a shared store of slots (``gju_segment_buffer``), sorts
only the segment heads (``gju_head_array``) and chooses the reads by forecasting (``gju_read_forecast``). The level-B
writer takes the lane outputs together on the common ``out_pop``.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 46 24 15 15

   * - Quantity
     - Formula
     - ``L = 4``
     - ``L = 2``
   * - Rows per lane per run
     - ``R = 1024 / L``
     - 256
     - 512
   * - Segments per lane
     - ``S = R / 32``
     - 8
     - 16
   * - Level-A banks per lane and parity
     - ``NA = R / 256``
     - 1
     - 2
   * - Read window, reads chosen before the key of the first is seen
     - ``W``
     - 4
     - 4
   * - Rows above the lowest frontier, bound
     - ``B = W * S - 1``
     - 31
     - 63
   * - Start lead, rows landed before a run's first row may leave
     - ``D = B + 2``
     - 33
     - 65
   * - Row store, slots
     - ``C = D + W``
     - 37
     - 69
   * - Head array, entries
     - ``S``
     - 8
     - 16

Input
-----

The probe beat is captured in an input register at the south edge. ``probe_ready`` is a flop ANDed with ``enable``,
so ``enable`` low closes the port in the same cycle. Because the ready flop must be decided one cycle ahead, a skid
register takes the beat that arrives in a cycle in which the sorter stalls, and the ready flop is low while the skid
register is full. At full rate the skid register stays empty.

.. list-table:: Ports of ``gju_input``
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``test_enable``
     - in
     - Test enable of the clock gates. Added to the contract of the Units section.
   * - ``enable``
     - in
     - Low closes the probe port in the same cycle.
   * - ``probe_data``, ``probe_valid``, ``probe_last``, ``probe_ready``
     -
     - Probe stream, ``probe_ready = ready flop & enable``.
   * - ``lane_valid[L]``, ``lane_row[64*L]``, ``lane_ready[L]``
     -
     - One row stream per lane, ``R`` rows per run.
   * - ``stat_rows[2:0]``
     - out
     - 4 in the cycle after a beat of a run is accepted, else 0.
   * - ``stat_reserved[2:0]``
     - out
     - Rows of that beat with the reserved key, in the same cycle.
   * - ``stat_framing_error``
     - out
     - One pulse in the cycle after the 256th beat of a run is accepted without ``probe_last``.
   * - ``busy``
     - out
     - High while a row is held, a run is open (beat count not 0 or padding) or beats are being discarded.

Framing follows ``interface.rst``. A beat accepted in the run state enters the pipeline and counts toward the 256
beats of the run. A beat with ``probe_last`` before the 256th starts padding: the input generates beats of four rows
with key ``0xFFFF_FFFF`` and value 0, one per cycle while the sorter advances, with ``probe_ready`` low, until the run
has 256 beats. The 256th beat without ``probe_last`` closes the run and enters the discard state, in which beats are
accepted and dropped up to and including the next ``probe_last``. Reserved keys need no conversion, because the
padding key is the reserved key.

``gju_bitonic_sort4`` sorts a beat in three stages of two compare-and-swap cells, rows 0 and 1 ascending and 2 and 3
descending, then 0 with 2 and 1 with 3, then 0 with 1 and 2 with 3. Every stage holds a 32-bit compare and a 64-bit
select, and the whole pipeline stalls together when its last beat cannot be handed on.

Sorted beat ``t`` of a run goes to lane ``t mod L``. The lane serializer holds one beat and emits one row per cycle.
It takes the next beat in the cycle its last row leaves, so at full rate lane ``i`` starts emitting ``i`` cycles after
lane 0. Lane ``i``'s rows then pass ``L - 1 - i`` delay registers, which stall together with the serializer, and every
lane presents the first row of a run in the same cycle, ``4 + L`` cycles after the run's first beat is accepted. With
two lanes the probe port accepts a beat in every other cycle on average, because each lane takes one row per cycle.

The lane's ``in_ready`` is combinational, about six gate levels from the merge stages' flops, and reaches the sorter's
clock gates and the ready flop through the serializer load rule. It is the longest path between the units of the
front, and it runs from every lane's formation to the input registers, so the floorplan should keep them close.

Formation
---------

A serial merge stage with block length ``b`` merges two sorted lists of ``b`` rows into ``2b`` rows, one row per
cycle. The even input blocks form list 0 and the odd blocks list 1. Each list keeps its first row in a head register,
and the rest wait in ``b`` shared slots, chained per list by a next-slot pointer. The output is the lower of the two
heads. A list that has given all ``b`` rows of the current pair counts as empty, so the next pair's first rows can
already wait in the heads and the stage never loses a cycle between pairs. No run-order bit is needed at this level.

After Lemma 1 of "A Hybrid Design for High Performance Large-scale Sorting on FPGA" (Section II.A), a merge of two
lists of ``b`` rows at one row per cycle must see ``b + 1`` rows. The stage holds at most ``b + 1`` rows (``in_ready``
is low above that, unless a row leaves in the same cycle), but it needs ``b + 2`` registers: when one list is empty
and the other holds all ``b + 1`` rows, one head register is idle and the other list needs ``b`` slots. A slot freed
by a departing row is handed straight to the arriving row, which covers the cycle in which all slots are in use.

.. list-table:: Row storage per lane
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Lemma 1
     - Built
     - Two FIFOs
     - Rows held, bench
   * - 4 to 8
     - 5
     - 6
     - 8
     - 5
   * - 8 to 16
     - 9
     - 10
     - 16
     - 9
   * - 16 to 32
     - 17
     - 18
     - 32
     - 17
   * - Total
     - 31
     - 34
     - 56
     - 

The built stages therefore hold 22 rows (1,408 flip-flops) per lane fewer than two FIFOs, and three rows more than
the bound. Their list pointers, free bits and counters take 241 flip-flops per lane, against about 40 for the pointers
of two FIFOs. A stage's first output leaves ``b + 1`` cycles after its first input, so the first segment row is
written 32 cycles after the lane's first row arrives.

Level-A bank schedule
---------------------

Segment rows are written in arrival order: row index ``32 * segment + position`` of the run, bank
``parity * NA + index / 256``, address ``index mod 256``. Each parity has a full bit. The writer may write a parity
only while its bit is low and sets it with the run's last write. The reader reads only the parity whose bit is high
and clears it with the run's last read. The writer and the reader can therefore never address the same bank in one
cycle, and an immediate assertion in ``gju_lane`` checks it. Bank port flops are loaded from the write or the read
request and drive the wrapper directly. The write data flop is shared by all banks of the lane.

At full rate, with run ``r``'s first write in cycle ``w``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Phase
     - Banks of parity ``r mod 2``
     - Other parity
   * - Cycles ``w`` to ``w + R - 1``
     - ``R`` writes of run ``r``
     - ``R`` reads of run ``r - 1``
   * - Cycles ``w + R`` to ``w + 2R - 1``
     - ``R`` reads of run ``r``
     - ``R`` writes of run ``r + 1``
   * - From ``w + 2R``
     - writes of run ``r + 2``
     - reads of run ``r + 1``

The read phase of a run starts in the cycle after its last write and is exactly ``R`` reads on consecutive cycles,
which the rule below guarantees as long as ``out_pop`` comes every cycle.

Lane merge
----------

Every row read from the level-A bank stays in a slot of the row store until it leaves. The rows of a segment form a
queue in read order. Its first row is named by the segment's HEAD register, its second by NEXT, and the rest are
chained through a link per slot. The head array holds the run order, key, segment and slot of every valid HEAD,
sorted, together with the rank of the segment's NEXT, and its first entry is the row that leaves next. The read side chooses one segment to read in every cycle by forecasting.

A segment's queue runs across runs. Behind the 32 rows of segment ``s`` of run ``r`` come the rows of segment ``s``
of run ``r + 1``. The run order of a row is its run parity XOR the parity of the run being popped, so rows of the
next run sort behind the current one and load behind its tail with no bubble. One run order bit is enough, because
the run after next can be read only once the next run has been read in full, and ``R`` is larger than ``C``.

.. list-table:: Lane merge state
   :header-rows: 1
   :widths: 30 14 56

   * - Register
     - Bits, ``L = 4``
     - Contents
   * - Store slot, ``C``
     - 66 + 6 + 1
     - Row with its last-of-segment flag and run parity, link to the next slot of its segment, free bit.
   * - HEAD, per segment
     - 1
     - Valid.
   * - NEXT, per segment
     - 1 + 6
     - Valid, slot of the second row.
   * - List, per segment
     - 1 + 6 + 6
     - Empty, first and last slot of the rows behind NEXT.
   * - Head array entry, ``S``
     - 1 + 33 + 3 + 6 + 34
     - Valid, parity and key, segment, HEAD slot, and NEXT's valid bit, parity and key.
   * - Forecast, per segment
     - 1 + 32 + 6
     - Known, last key read back, read pointer. Plus one order bit per pair of segments.

Read rule. A read is chosen in cycle ``c``, its port flops drive the bank in ``c + 1`` and the wrapper presents the
row in ``c + 3``, where it lands. Its key reaches the forecast in ``c + 4``, so ``W = 4`` reads are chosen without
it. The first ``S`` reads of a run fetch the segment heads in order. After that the lane reads the readable segment
whose last row read back (its frontier) has the lowest key. A segment is readable once its head has landed and while
it has rows left to read. The forecast keeps one order bit per pair of segments, and a landing sets the bits of its
segment from ``S`` parallel compares of its key with the other frontiers, the newer key going behind an equal one.
The choice is therefore exact in the cycle after every landing and never picks a segment whose rows have all been
read. A segment stays the lowest until its next frontier lands, so it is read again and again, which serves sorted
input at one read per cycle. We chose the order bits over a pipelined minimum tree because a tree that sees frontiers
two cycles late can pick a segment whose last row has just been read and then loses the read cycle, while it needs
as many compares.

A read is issued when the bank of the run being read is full and a slot is free, and the lowest free slot is
allocated to it at issue, so a row never finds the store full when it lands. After the ``R``-th read the read side
moves to the other parity and starts as soon as that bank is full.

Landing. Every landing writes its row to its slot through the slot's clock gate, and the segment's state decides
where the slot is linked in:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Segment state when the row lands
     - Row becomes
   * - HEAD empty, or HEAD leaving with NEXT empty
     - HEAD, and its key enters the head array
   * - NEXT empty, or NEXT moving up while no rows are listed
     - NEXT, and NEXT takes its parity and key
   * - Otherwise
     - Last listed row

Leaving. The head array's first entry names segment ``s0`` and its HEAD slot from registers. When the pop rule below
holds, the row in that slot goes to the output queue through the ``C``-to-1 store read and the slot is freed. NEXT moves up
to HEAD and its key, read from the first entry, enters the head array. NEXT is refilled from the first listed row (a
``S``-to-1 pointer select and a ``C``-to-1 read of 33 bits) or from a row landing for ``s0`` in the same cycle. The
new entry takes the old NEXT slot (an ``S``-to-1 select) as its HEAD slot and the refilled row's rank as its NEXT
rank.

Head array. Each entry is compared with both new keys, and the two new keys with each other, all in one level. Every
entry then takes its own value, the value of the entry one or two places ahead or one place behind, or one of the
new keys. A new key goes behind the entries of equal rank, and NEXT's key goes ahead of a landing key of equal rank.
A row that lands in the empty NEXT of a segment whose HEAD stays writes its rank into that segment's entry, found by
a segment compare in every entry, before the entries move. An entry inserted from a landing HEAD takes the landing
slot and has no NEXT. A rank refilled from the list is held in a register and written into its entry the same way
one cycle later, and until then the first entry reads it through a bypass, so a segment can leave in back-to-back
cycles.

The array takes two keys in one cycle: the key from NEXT of the segment that leaves, and the key of a row that lands
in an empty HEAD. The plan had only the first. The second is common at full rate. A segment whose rows of the
current run have all left keeps an empty HEAD until its first row of the next run lands, and that row is read only
once the next bank is full, while the current run is still leaving. Deferring its key to a free cycle would leave
the next run's heads incomplete at the run boundary and cost a bubble. The cycle model counts 18 cycles with both
insertions in four ascending runs at four lanes.

Pop rule. The first entry leaves when all of the following hold:

- the run has started: rows of it have left already, or all its rows have been read, or ``D`` of them have landed;
- every segment of the run has a valid HEAD, has given its last row, or is tied;
- the output queue has room (its second register is empty).

A segment becomes tied when a row leaves it with no NEXT behind, and stays tied while the rows that leave carry the
same key. It does not block while the array's first key equals that key too (one equality compare against a
register of the last key that left), because its last row read back has left with that key, so none of its later
rows can be lower. With the start lead below, an empty segment always has the last key that left as its frontier,
so a tie never ends while its segment is empty and the rule never blocks a started run in the cycle model. We keep
the key compare and the end of a tie all the same, so that the order of the output does not rest on the lead
argument. Without this rule a segment that has just given its last row read back blocks the merge on tied
keys, and the cycle model needed a lead of 37 rows at four lanes and 82 at two for the duplicates pattern. The
first entry is the lowest of all valid HEADs, so with every segment covered no row leaves while a lower row of its
run could still be missing.

Sizes. Take the lowest frontier ``F`` among the segments that still have rows to land, of segment ``s``. For another
segment ``s'``, let ``y`` be its first row above ``F`` that was read. Once ``y`` has landed, ``s'`` is read again
only if ``s`` cannot be read, which is while the head of ``s`` is on its way or once all of ``s`` has been read, and
in the second case ``s`` is exhausted before those reads land. So ``s'`` has at most ``y`` and the ``W - 1`` reads
behind it above ``F``, and the head phase adds at most ``W - 1`` more, which gives ``B = W * S - 1`` rows above
``F``.

When more than ``B`` rows are held and all heads of the run have landed, at least one held row is not above ``F``,
so the first key ``k`` is not above ``F``. A segment with an empty HEAD that has not given its last row has given all
rows that landed, so its frontier is at most the last key that left, which is at most ``k``, and at least ``F``. All
four are equal and the segment is tied, so a row may leave. The start rule sets the lead to ``D = B + 2``, one row of
margin over what the argument needs. At full rate both reads and pops run every cycle, so the lead never shrinks and
no input order can cause a bubble.

Every held row and every read in flight holds a slot, and a slot freed by a leaving row can be allocated only in the
next cycle, so ``C = D + (W - 1) + 1 = D + W``. At full rate the store peaks at ``C - 1`` allocated slots whatever
the pattern, and one slot fewer stretches the read phase. When pops stop, reads stop at ``C`` slots, all of whose
rows land within ``W - 1`` cycles. Since ``C > B``, a row may leave as soon as pops resume, and the lane cannot
deadlock.

The plan kept full 64-bit rows in HEAD and NEXT and expected about 24 store slots beside them. We built that first.
In sorted and reversed-block input, however, the whole lead sits in one segment at the end of a run, while the other
segments have given all their rows and the next run is not readable yet. That store needed ``D + 2`` slots (35 and
67), and the quick mapping of the buffer came to 9,403 cells at four lanes. Keeping every row in its slot needs ``D +
W`` slots for any pattern but no row registers in HEAD and NEXT, and came to 8,185 cells.

Output and back-pressure. The row leaving the store goes to a two-row output queue whose first register drives
``out_row``, so ``out_pop`` loads only the queue. ``out_pop`` must be high only while ``out_valid`` is high. When the
level-B writer stops popping, the queue and then the store fill, reads stop, the run's read phase stretches, the
writer finds its next parity still full and stalls, the serial merge stages fill to ``b + 1`` rows, ``in_ready``
falls and the input stalls. Nothing is dropped, and every stage resumes when pops resume.

Timing. The paths that start at the first entry start from its own registers, with no select by segment in front:

- the head array loop runs from entry 0's NEXT key (through the list bypass, about 4 levels) through one 33-bit
  compare against every entry (about 7), the place logic (about 4) and a fanout of about 17 into the entries;
- the store read runs from entry 0's HEAD slot through the slot decode and the ``C``-to-1 read (about 8) into the
  output queue and the done bits;
- the landing key leaves the wrapper register through an AND-OR bank select whose one-hot enables are registered a
  cycle ahead, and then meets the same compare and place logic;
- the refill runs from entry 0's segment through the ``S``-to-1 list pointer select, a slot decode and the
  ``C``-to-1 read (about 10) and ends in the held list rank;
- the pop decision takes one 32-bit equality compare (about 5), an AND over the segments and the queue state, and
  fans out to the clock-gate enables of the store and the array update.

The first placement at two lanes had the select by segment inside the loop and in front of the store read. The
figures below come from that placed database at the slow corner. The figures after the change are estimates, taken
by removing the delay of the select from the same paths, not from a new placement.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path, ``L = 2``
     - Slack placed, ps
     - Slack estimated, ps
   * - Head array loop
     - -242.6
     - about +100
   * - Store read into the output queue
     - -197.4
     - about +150
   * - Refill into NEXT rank
     - -172.8
     - about -100
   * - Landing key into the head array
     - -110.6
     - -49.7

The refill is the longest path left in the lane. It can be cut by keeping the rank of the linked row beside every
slot's link, so that the refill reads it from NEXT's slot held in entry 0 rather than through the list select, at
the cost of 33 flip-flops per slot. Moving the NEXT rank and HEAD slot into the entries adds 41 flip-flops per entry
at two lanes and removes 40 per segment, and the held list rank adds 38 per lane.

Cycle model
-----------

``model/lane_schedule.py`` models the input, the three merge stages, the level-A banks with their two-cycle read
path, the read rule, the row store with its lists, the head array and the output queue cycle by cycle, for all lanes
with a common pop. It checks that every lane's output is its input in key order, that no bank sees a read and a
write in one cycle, that each run is written and read in exactly ``R`` consecutive cycles with the read phase right
after the write phase, and that at full rate the output has no bubble and the period is ``R``. It also checks that
the tie rule agrees with the direct test of the last key read back against the first key, and that the head array
holds exactly the valid HEADs, each with its HEAD slot and the rank of its NEXT as the segment registers have them. For every full-rate pattern it searches the smallest start lead (with the store sized
``C = D + W`` from it) and the smallest store at the built lead that still run without a bubble. Each steady case
runs four runs back to back, the mixed case seven different runs. ``--start`` and ``--slots`` run every case with
another size, and the model then fails (with 36 slots at four lanes, every full-rate case stretches its read phase).

.. list-table:: Cycle model results, full rate
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Pattern
     - Needed lead, ``L = 4``
     - Needed slots, ``L = 4``
     - Double insertions, ``L = 4``
     - Needed lead, ``L = 2``
     - Needed slots, ``L = 2``
     - Double insertions, ``L = 2``
   * - ascending
     - 8
     - 37
     - 18
     - 16
     - 69
     - 39
   * - descending
     - 11
     - 37
     - 21
     - 19
     - 69
     - 42
   * - single key
     - 8
     - 37
     - 0
     - 16
     - 69
     - 0
   * - random
     - 28
     - 37
     - 0
     - 53
     - 69
     - 2
   * - four keys
     - 25
     - 37
     - 10
     - 50
     - 69
     - 15
   * - interleaved segments
     - 29
     - 37
     - 0
     - 61
     - 69
     - 0
   * - segments in reverse ranges
     - 12
     - 37
     - 19
     - 19
     - 69
     - 42
   * - mixed
     - 29
     - 37
     - 15
     - 61
     - 69
     - 31

Every full-rate case runs with a period of ``R``. The interleaved pattern, in which every segment holds every
``S``-th key, is the worst for the lead, four rows under the built lead at both lane counts. The store need does not
depend on the pattern, because every held row has a slot. A pause of 700 cycles between runs (each run leaves before
the next arrives), a short run padded inside the block, pops at 60% and pop stops of 1,000 cycles (ascending, single
key, four keys, interleaved, reverse ranges) all pass with the output in order. Under the pop stops the store reaches
``C``.

Verification
------------

The unit benches in ``tb/unit`` run from ``tb/unit/run.sh`` at four lanes and are also built at two.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bench
     - Checks
   * - ``gju_bitonic_sort4``
     - Random beats with random stalls: every beat leaves in key order with its own rows.
   * - ``gju_serial_merge``
     - Blocks of 4, 8 and 16 rows at full rate, with input gaps and with output stalls: every output block is its
       two input blocks in key order, no bubble at full rate, at most ``b + 1`` rows held.
   * - ``gju_input``
     - Full runs, short runs, runs longer than 256 beats, random gaps and lane stalls, ``enable`` toggling: every lane
       receives exactly its beats in order, padding and discards as specified, the statistics pulses add up, all lanes
       start every run in the same cycle, and a run takes the port for ``R`` cycles.
   * - ``gju_lane``
     - Ascending, descending, single-key, random, four-key, interleaved, reverse-range and mixed runs back to back, a
       pause between runs, pops at 60%, two pop stops (one over tied keys and reverse ranges) and input gaps: every run
       leaves as its input in key order, and at full rate with no bubble, a period of ``R`` and write and read phases
       of exactly ``R`` consecutive cycles, the read phase right after the write phase. With the pause, each run must
       leave before the next is sent. The assertions in the lane (bank conflict, head array overflow and order, NEXT
       valid in the first entry against the segment, slot use, run end) must stay silent.

At four lanes the lane bench measures the first segment write 32 cycles after the first row, the first read 288 cycles
and the first output row 324 cycles after it, which the cycle model matches. With two lanes the figures are 32, 544
and 612.

Area
----

A trial mapping of our own to the ASAP7 RVT library at the slow corner (Yosys ``synth``, ``dfflibmap`` and ABC, not
the project flow, so an estimate) gives the following per lane. The mapping uses ``DFFHQx4`` for every flip-flop, so
the areas are higher than the project flow will give, for the old and the new lane alike.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flip-flops
     - Area, um2
   * - ``gju_segment_buffer``, 37 slots
     - 8,185
     - 3,181
     - 1,619
   * - ``gju_head_array``, 8 entries
     - 2,908
     - 296
     - 324
   * - ``gju_read_forecast``, 8 segments
     - 1,683
     - 292
     - 207
   * - ``gju_serial_merge``, 4 + 8 + 16
     - 10,246
     - 2,417
     - 1,462
   * - ``gju_lane`` at four lanes
     - 24,368
     - 6,571
     - 3,787
   * - ``gju_lane`` at four lanes, sorted prefetch buffer
     - 27,835
     - 5,552
     - 3,657
   * - ``gju_segment_buffer``, 69 slots
     - 16,309
     - 6,130
     - 3,102
   * - ``gju_head_array``, 16 entries
     - 5,852
     - 608
     - 658
   * - ``gju_read_forecast``, 16 segments
     - 3,664
     - 648
     - 456
   * - ``gju_lane`` at two lanes
     - 37,010
     - 10,283
     - 5,901
   * - ``gju_lane`` at two lanes, sorted prefetch buffer
     - 42,818
     - 8,053
     - 5,479
   * - ``gju_input`` at four lanes
     - 7,272
     - 2,729
     - 1,303
   * - ``gju_input`` at two lanes
     - 5,843
     - 1,885
     - 953

The store costs about 135 logic cells per slot against about 323 per row of the sorted buffer, and the merge as a
whole (the lane less formation) comes to 14,100 cells at four lanes against 17,600 before, and 26,800 against 32,600
at two lanes. It holds about 1,000 more flip-flops, though (2,200 at two lanes), so the lane's area grows by 4% at
four lanes and 8% at two. Two things set that size. The lead ``D`` must be held in flip-flops however the buffer is
built, because every read phase runs at one read per cycle whatever the keys. And the one-level compares need keys in
registers beside the rows, in the head array, in NEXT and in the forecast, which the sorted buffer kept only once.
