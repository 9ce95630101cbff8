Run formation and lane merge
============================

The front of the sort engine turns the probe stream into ``L`` sorted row streams, one per lane, with ``R = 1024 / L``
rows per run in each. ``gju_input`` frames the runs, pads short ones, sorts every beat with ``gju_bitonic_sort4`` and
deals the beats to the lanes. Each ``gju_lane`` builds sorted 32-row segments with three ``gju_serial_merge`` stages,
writes them to its level-A banks, and in the next period merges its ``S = R / 32`` segments back out of the banks at
one row per cycle, using a sorted frontier array (``gju_frontier_array``) to choose the reads and a sorted prefetch
buffer (``gju_prefetch_buffer``) to choose the rows. The level-B writer takes the lane outputs together on the common
``out_pop``.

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
   * - Read window, reads issued before the first of them is seen
     - ``W``
     - 4
     - 4
   * - Rows above the frontier minimum, bound
     - ``B = W * S - 1``
     - 31
     - 63
   * - Arrivals before a run's first row may leave
     - ``D = B + 2``
     - 33
     - 65
   * - Prefetch buffer, rows
     - ``C = D + W``
     - 37
     - 69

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

Read rule. A read is chosen in cycle ``c``, its port flops drive the bank in ``c + 1``, and the wrapper presents the
row in ``c + 3``, where it updates the frontier array and enters the arrival register. The choice in ``c + 4`` is the
first to see it, so ``W = 4`` choices are made without it. The first ``S`` reads of a run fetch the segment heads in
order. After that the lane reads the segment whose last row read back (its frontier) is lowest, and keeps reading it
until its new frontier arrives, which serves ascending input at one read per cycle.

Frontier array. ``S`` entries of state, key and segment, sorted by (state, key). The state is unknown until the head
has arrived, known after, and exhausted once the segment's last row has arrived, so unknown entries come first and
exhausted ones last. An arrival raises one segment's frontier, so its entry moves towards the end while the entries
between its old and new place shift down by one, all set by one level of parallel compares. The choice takes the
first of the first ``W`` entries that is known and has rows left to read. At most ``W - 1`` entries in front of it can
be waiting for a head or for a last row, so the window always holds a readable segment while the run has rows left.
The arrival of a run's last row resets the array to unknown for the next run and toggles its run parity.

Prefetch buffer. ``C`` rows sorted by (run order, key), where the run order is 0 for the run being popped and 1 for
the next one. The arrival register's row is compared with every entry in parallel, and every entry then holds, moves
up behind a departing row, moves down behind an inserted row, or takes the new row. The buffer's first entry leaves
for the output queue when all of the following hold:

- it is safe: the frontier array belongs to the next run, or its first entry is exhausted, or it is known and the
  row's key is not above its key;
- the run's first row waits for ``D`` arrivals of the run, unless the frontier array has moved on to the next run;
- the arrival register does not hold a lower row, which can happen only when a segment's last row has just arrived;
- the output queue has room.

The next run's rows sort behind the current run's tail in the same buffer, so the lane loses no cycle at a run
boundary, and a run whose rows have all arrived is safe as a whole, so a run drains without any later run.

Buffer size. Take the lowest frontier ``F`` (segment ``s``). For another segment ``s'``, let ``y`` be its first row
above ``F`` that was read. Once ``y`` has arrived, the frontier of ``s'`` is above that of ``s``, and ``s'`` is read
again only if ``s`` cannot be read. That happens while ``s``'s head is on its way, or once all of ``s`` has been
read, and in the second case ``s`` is exhausted before those reads arrive. So ``s'`` has at most ``y`` and the
``W - 1`` reads behind it above ``F``, and the head phase adds at most ``W - 1`` more. With ``B = W * S - 1``
rows above ``F`` at most, a buffer holding ``B + 1`` rows always holds a row that may leave. The start rule sets the
lead to ``D = B + 2`` arrivals (one may still be in the arrival register), and at full rate both reads and pops run
every cycle, so the lead never shrinks and no input order can cause a bubble. ``C = D + W`` leaves room for the reads
in flight, so reads never stop at full rate. When pops stop, reads stop at ``C`` rows, all of which have arrived, and
since ``C > B`` one of them may leave as soon as pops resume, so the lane cannot deadlock.

Output and back-pressure. The row leaving the buffer goes to a two-row output queue whose first register drives
``out_row``, so ``out_pop`` loads only the queue. ``out_pop`` must be high only while ``out_valid`` is high. When the level-B writer stops popping, the queue and then the buffer
fill, reads stop, the run's read phase stretches, the writer finds its next parity still full and stalls, the serial
merge stages fill to ``b + 1`` rows, ``in_ready`` falls and the input stalls. Nothing is dropped, and every stage
resumes when pops resume.

Cycle model
-----------

``model/lane_schedule.py`` models the input, the three merge stages, the level-A banks with their two-cycle read
path, the read rule, the frontier array, the prefetch buffer and the output queue cycle by cycle, for all lanes with a
common pop. It checks that every lane's output is its input in key order, that no bank sees a read and a write in one
cycle, that each run is written and read in exactly ``R`` consecutive cycles with the read phase right after the write
phase, and that at full rate the output has no bubble and the period is ``R``. It also finds, per pattern, the
smallest start threshold at which the pattern still runs without a bubble. Each steady case runs four runs back to
back, the mixed case seven different runs.

.. list-table:: Cycle model results, full rate
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Pattern
     - Period, ``L = 4``
     - Needed start, ``L = 4``
     - Buffer, ``L = 4``
     - Period, ``L = 2``
     - Needed start, ``L = 2``
     - Buffer, ``L = 2``
   * - ascending
     - 256
     - 9
     - 32
     - 512
     - 17
     - 64
   * - descending
     - 256
     - 12
     - 32
     - 512
     - 20
     - 64
   * - single key
     - 256
     - 8
     - 32
     - 512
     - 16
     - 64
   * - random
     - 256
     - 28
     - 32
     - 512
     - 53
     - 64
   * - four keys
     - 256
     - 25
     - 32
     - 512
     - 51
     - 64
   * - interleaved segments
     - 256
     - 29
     - 32
     - 512
     - 61
     - 64
   * - segments in reverse ranges
     - 256
     - 12
     - 32
     - 512
     - 20
     - 64
   * - mixed
     - 256
     - 29
     - 32
     - 512
     - 61
     - 64

At full rate the buffer holds ``D - 1`` rows at every pop whatever the pattern, and the reads in flight bring the
reserved count to ``D + 3``. The needed start column shows how close each pattern comes to ``D`` (33 and 65). The
interleaved pattern, in which every segment holds every ``S``-th key, is the worst case, four rows under the bound.
Below its threshold the lane first loses cycles, and with a buffer below ``B`` it deadlocks, which the search also
shows. A pause of 700 cycles between runs (each run leaves before the next arrives), a short run padded inside the
block, pops at 60% and a pop stop of 1,000 cycles all pass with the output in order. Under the stops the buffer
reaches ``C``.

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
     - Ascending, descending, single-key, random, four-key, interleaved and mixed runs back to back, a pause between
       runs, pops at 60% and a pop stop: every run leaves as its input in key order, and at full rate with no bubble,
       a period of ``R`` and write and read phases of exactly ``R`` consecutive cycles, the read phase right after the
       write phase. With the pause, each run must leave before the next is sent.

At four lanes the lane bench measures the first segment write 32 cycles after the first row, the first read 288 cycles
and the first output row 324 cycles after it, which the cycle model matches. With two lanes the figures are 32, 544
and 612.

Area
----

A trial mapping of our own to the ASAP7 LVT library at the slow corner (Yosys and ABC, not the project flow, so an
estimate) gives the following per lane.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flip-flops
     - Area, um2
   * - ``gju_prefetch_buffer``, 37 rows
     - 14,149
     - 2,442
     - 2,100
   * - ``gju_serial_merge``, 4 + 8 + 16
     - 9,918
     - 2,417
     - 1,597
   * - ``gju_frontier_array``, 8 segments
     - 1,904
     - 296
     - 274
   * - ``gju_lane`` at four lanes
     - 27,760
     - 5,552
     - 4,148
   * - ``gju_lane`` at two lanes
     - 43,519
     - 8,053
     - 6,329
   * - ``gju_input`` at four lanes
     - 6,399
     - 2,729
     - 1,348
   * - ``gju_input`` at two lanes
     - 5,098
     - 1,885
     - 986

The prefetch buffer dominates. Its size follows ``C = 4 * S + 5`` per lane, so all lanes together hold about 140
sorted rows whatever ``L`` is. We keep every row in the sorted array, rather than a sorted array of ``S`` heads beside
an unsorted buffer, because the unsorted buffer puts a pointer lookup and a 32-way row select into the loop in front
of the head compare, which does not fit one cycle. That choice costs roughly 300 cells per buffered row.
