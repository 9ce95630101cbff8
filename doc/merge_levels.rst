Merge levels
============

The merge levels turn the ``L`` sorted lane sequences of a run into one sorted stream of ``1024 / B`` beats.
``gju_level_b`` writes each lane's rows into the level-B set of the run's parity and reads them back one beat per
cycle into a shared prefetch buffer that feeds one head register per lane. ``gju_merge_tree`` merges the lane heads
with ``L - 1`` folded bitonic merge units, two leaves and a root with four lanes, or one unit with two lanes. Rows
compare as (run order, key), so the next run is read and merged behind the tail of the current one.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 46 22 16 16

   * - Quantity
     - Formula
     - ``L = 4``
     - ``L = 2``
   * - Rows per beat
     - ``B = L``
     - 4
     - 2
   * - Rows per lane and run, and cycles per run
     - ``R = P = 1024 / L``
     - 256
     - 512
   * - Beats per lane and run
     - ``R / B``
     - 64
     - 256
   * - Buffer slots, one beat each
     - ``6 L``
     - 24
     - 12
   * - Reads before a run's heads are shown (release)
     - ``5 L``
     - 20
     - 10
   * - Held beats below which a lane is read first (floor)
     - read latency + 2
     - 5
     - none
   * - Beats in each queue between levels
     - 2
     - 2
     - 2
   * - Key compares in the merge units
     - ``(L - 1) (2 B B + 1)``
     - 99
     - 9

The slot count and the release figure are set from the cycle model (sections Release and Cycle model).

Ports
-----

``gju_level_b`` and ``gju_merge_tree`` keep the ports of the Units table in the specification. Row ``m`` of a beat
sits at bits ``64*m+63 : 64*m`` and lane ``i``'s head at bits ``64*B*i`` upwards. The helper modules are internal.

.. list-table:: ``gju_level_b``
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``lane_valid[L]``, ``lane_row[64 L]``
     - in
     - One row per lane. The lanes run in lockstep.
   * - ``lane_pop``
     - out
     - All lanes advance. High when every ``lane_valid`` is high and the write set accepts rows.
   * - ``bank_ce``, ``bank_we``, ``bank_addr``, ``bank_wdata``
     - out
     - Eight level-B wrapper ports, bank ``n = 4 * set + bank``, each straight from a flop.
   * - ``bank_rdata[512]``
     - in
     - Wrapper read data, two cycles after the read.
   * - ``head_valid[L]``, ``head_beat``, ``head_parity[L]``
     - out
     - Each lane's next beat and its run parity. ``head_valid`` may rise in the cycle a read returns.
   * - ``head_pop[L]``
     - in
     - The merge takes the lane's head. Only while ``head_valid`` is high.
   * - ``busy``
     - out
     - A row is being written, a set holds rows, or a beat is in flight, buffered or at a head.

.. list-table:: ``gju_merge_tree``
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``head_valid``, ``head_beat``, ``head_parity``, ``head_pop``
     - in/out
     - Lane heads from ``gju_level_b``.
   * - ``tree_valid``, ``tree_beat[64 B]``, ``tree_parity``
     - out
     - The root's output register. Exactly ``1024 / B`` beats per run, keys never decreasing within a run.
   * - ``tree_ready``
     - in
     - The join takes the beat. May fall in any cycle.
   * - ``busy``
     - out
     - A feedback register, a queue or the output register holds rows.

.. list-table:: Helper modules
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function and ports
   * - ``gju_merge_unit``
     - One merge unit. Parameters ``LANES`` and ``INPUT_BEATS`` (beats per input and run). Inputs ``in_valid[2]``,
       ``in_beat``, ``in_parity[2]`` with ``in_pop[2]``, output slot free ``advance``, and combinational
       ``emit``, ``emit_beat``, ``emit_parity``, which the next register captures.
   * - ``gju_beat_buffer``
     - The shared slots and the lane heads of level B. Takes the arriving beat as each lane would see it
       (``arrival_rows``), its one-hot lane and parity, the reads in flight in the next cycle (``pending``) and
       the released runs. Returns the heads, ``lane_idle`` per lane and the registered ``room``.
   * - ``gju_beat_queue``
     - Two-entry queue between a leaf and the root. ``space`` comes from registered state only.

Level-B writes
--------------

``lane_pop`` is raised when every lane offers a row and the write set is not loaded. Lane ``i`` writes its row
``j`` to column ``c = (i + j) mod L`` at column address ``a = i R / L + j / L``, which is bank
``c + L (a / 256)`` of the set at word ``a mod 256``. The write flops drive the banks in the next cycle. After the
``R``-th pop the set is marked loaded and the other set becomes the write set.

A set is either written or read, never both. Writes go only to the write set while it is not loaded, and reads come
only from the read set while it is loaded. When both pointers name the same set, one of the two conditions is false.
When they differ, the two accesses use different banks. So no bank sees two requests in a cycle, and the RTL asserts
it before the port flops. At full rate every bank is written for ``P`` cycles and read for the next ``P``, and the
read phase of a run begins in the cycle after its last write.

Reader
------

The reader issues at most one beat per cycle. A beat of lane ``i`` occupies one word in each of the ``L`` columns,
so the read enables every bank that holds those columns in the read set. The address flop holds the read in cycle 0,
the macro returns it in cycle 1, and the wrapper register presents it in cycle 2. A three-stage tag pipeline (lane,
set) travels beside it.

In each cycle a lane is a candidate when its set is loaded and it still has beats of the run. Among the candidates
the reader picks the smallest of (no need, not short, held beats of a short lane, run order, forecast key, lane
index), with these terms.

- A lane has need when its head register, its buffered beats and the tag pipeline are all empty. Its beat goes
  straight to its head, so it may be read even when the buffer has no room. This keeps the merge from waiting on
  a lane forever when the buffer is full.
- With four lanes, a lane is short when it holds fewer than five beats (in flight, buffered or at its head), and
  among short lanes the one holding fewest is read first. A counter per lane rises with the lane's read and falls
  with its pop. With two lanes no lane is short.
- Other lanes are read only when the buffer has room. Room is registered one cycle ahead: the free slots must
  exceed the reads that will be in flight plus the beat being stored. It counts every read in flight as a slot
  and ignores slots freed in the same cycle, so it errs on the safe side.
- The run order is 1 when the lane's latest arrived beat belongs to the run being read, so at the start of a read
  phase every lane's first beat is read before any lane's second.
- The forecast key is the first key of the lane's latest arrived beat.

A merge unit takes a lane's next beat when that beat's first row is the smallest at its inputs, so the next beat
after beat ``k`` is needed as soon as beat ``k`` is taken, which is in the order of the beats' first keys. We
therefore forecast by the first key, not by the last key as in Knuth's row merge. With the last key the cycle
model loses two cycles in its 48 random runs. The key of a beat in flight is not known for three cycles, so the
reader may read the same lane up to three times ahead of its forecast. The release figure below covers that error.

With two lanes the one merge unit takes beats in exactly that order. With four lanes it does not. A unit steps only
when each input is valid or exhausted, so each leaf must keep a beat in its queue for the root, and each leaf takes
beats of its own two lanes up to three beats ahead of the root, both leaves in the same cycles. A leaf can then take
a lane's beats one per cycle while the forecast, which ranks by key, reads other lanes first, for example when all
lanes hold padding and their keys tie. The lane's head empties, the leaf stops for the three cycles of the read, and
the root misses a cycle. The floor closes this. A lane that is taken one beat per cycle needs four beats to cover
its read: a beat taken in cycle ``t`` makes the lane short in ``t + 1``, and the read chosen then reaches the head in
``t + 4``. At full rate the root takes one beat per cycle and only the leaf that fed it steps, so every beat taken is
replaced in this way and the forecast fills the rest of the lead. Both leaves step together only while their queues
refill after a run boundary. Several lanes then fall short at once and wait their turn for the read port, which the
fifth beat covers, and the lane holding fewest, which will run dry first, is read first.

The floor and the order were set with the cycle model's random workloads. With a floor of three it still loses a cycle
in some clustered runs and random workloads. With a floor of four it lost one cycle in 1 of 20,000 workloads when
short lanes were ranked by key, and in 2 of 80,000 when the lane holding fewest came first, each time at a run
boundary. With a floor of five and that order it loses none in any case below.

A read phase ends with its ``P``-th read. The set is then no longer loaded, the lanes may write it again, and the
read pointer moves to the other set.

Release
~~~~~~~

The heads of a run are shown to the merge tree only after ``5 L`` of its beats have been read. At full rate the tree
is still busy with the previous run by then, so the rule never holds the stream. After the block has been idle it
makes the first beat of a run wait until the reader is ``5 L`` beats ahead of the tree, and the lead then stays for
as long as the stream runs at full rate. Without this lead the tree sometimes needs a beat that the forecast has
not yet read. The cycle model loses beats with a release of 16 at four lanes and of 6 at two lanes, and none with 20
and 10. A set's release is cleared at the end of the next read phase, when every beat of its previous run has left
level B, because each lane has read more beats since than the buffer and the heads can hold.

Buffer and heads
----------------

The buffer holds ``6 L`` slots of one beat each, with the beat's run parity. Each lane keeps a linked list of its
buffered beats (first, last, count), and a free mask gives the lowest free slot to a new beat. Each lane has one head
register. The arriving beat reaches lane ``i``'s head through the set multiplexer with no rotation network,
because lane ``i``'s rotation of the columns is fixed.

Per lane and cycle, with ``pop`` from the merge tree and an arrival for the lane:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State
     - Action
   * - Head empty, arrival
     - The arrival is shown at once. It is taken, or it loads the head.
   * - Head full, no pop
     - An arrival is appended to the lane's list.
   * - Head full, pop, list not empty
     - The first listed slot loads the head and is freed. An arrival is appended.
   * - Head full, pop, list empty
     - The arrival loads the head, or the head empties.

Where two requests meet on one resource, the outcome is fixed as follows.

- When a lane's head is refilled from its list and a beat of the lane arrives in the same cycle, the listed beat
  loads the head and the arrival is appended.
- When a list of one entry is refilled and appended in the same cycle, the new slot becomes its first and last.
- A slot freed in a cycle is allocated at the earliest in the next cycle.
- When a lane pops with an empty list while its beat arrives, the arrival loads the head. Its data is still written
  into the lowest free slot, which stays free, so that ``pop`` never reaches the slot write enables.
- The link from the lane's last slot to a new slot is written whenever the lane had a list, even when that list
  empties in the same cycle. Such a link is never followed, and the write needs no ``pop``.

A lane's list grows only while its head is full, and its head empties only on a pop with an empty list and no arrival.
So a lane with listed beats always has a full head, and ``lane_idle`` is high exactly when the head is empty. Its list
term never decides the output, and no input at the block's ports can show a fault in it.

Merge units
-----------

Each unit follows the folded bitonic merge unit of "A Hybrid Design for High Performance Large-scale Sorting on
FPGA" (Section II.B), folded to take one ``B``-row beat per cycle. It keeps a ``B``-row feedback register, sorted
ascending. It takes the input whose beat has the smaller first row, compared as (run order, key) with input 0
winning ties, merges that beat with the feedback rows, emits the ``B`` smallest and keeps the ``B`` largest.

The merge makes all ``B * B`` compares of input rows against feedback rows in one level and selects every output row
by rank. Feedback row ``i`` has rank ``i`` plus the number of input rows below it, and input row ``j`` has rank ``j``
plus the number of feedback rows not above it. Both counts are thermometer codes because both beats are sorted, so
each candidate's select is the AND of two compare bits and each output row is an AND-OR of at most ``2 B`` rows.
Equal keys put feedback rows first. The unit merges both inputs in parallel, so the input choice only drives the last
multiplexer.

With two lanes the first row of the beat that the root takes is never below its lowest feedback row. The feedback
rows are the ``B`` largest rows taken in the run, and every choice sees both heads, because the unit steps only when
each input is valid or exhausted, and the release shows both heads of a run together. Of the rows taken, only rows 1
to ``B - 1`` of the other input's last beat can lie above the next head. The compare of input row 0 with feedback
row 0 therefore decides a merge only when a head appears after the choice, which the unit bench does and the block
never does. A fault in that compare cannot be seen at the block's ports, so the top-level bench cannot catch a
mutant there.

A counter per input counts the beats taken in the current run. An input is exhausted when its counter reaches
``INPUT_BEATS`` (``R / B`` for a leaf, ``2 R / B`` for the root). A beat whose parity differs from the unit's run
parity belongs to the next run.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Action
     - Condition
     - Effect
   * - load
     - Feedback empty, some input valid.
     - The chosen beat loads the feedback register. No output.
   * - merge
     - Feedback full, output slot free, each input valid or exhausted, chosen beat of the current run.
     - Emit the ``B`` smallest, keep the ``B`` largest.
   * - boundary
     - As merge, but the chosen beat belongs to the next run, so both inputs are exhausted.
     - Emit the feedback rows, load the chosen beat, toggle the run parity.
   * - drain
     - Feedback full, output slot free, both inputs exhausted and no next-run beat at either input.
     - Emit the feedback rows, mark the register empty, toggle the run parity.

The drain rule looks only at the unit's own inputs, whatever waits in the memories. A unit that waited for the next
run's first beat instead would hang when results stall long enough for the next run to fill the other set while the
buffer is full of beats the tree cannot take, for example when every key of lanes 0 and 1 lies below every key of
lanes 2 and 3. No padding enters the stream.

Merge tree
----------

With four lanes the leaves merge lanes 0 and 1 and lanes 2 and 3. Each leaf writes into a two-entry queue whose head
register is the root's input. A leaf may emit while the queue's second entry is empty, which decouples the root's
choice from the leaf's. The root emits into the output register that drives ``tree_valid``, ``tree_beat`` and
``tree_parity``, and advances when that register is empty or ``tree_ready`` is high. With two lanes the single unit
takes the lane heads and feeds the output register directly.

When ``tree_ready`` stays low, the root stops, the queues fill, the leaves stop, the heads stay full, the buffer
fills, and the reader stops issuing. The read phase then lengthens and ``lane_pop`` falls once the next set is
loaded as well.

Latency
-------

A beat that is not queued behind others reaches ``tree_beat`` six cycles after its read address is registered (five
with two lanes):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - ``L = 4``
     - ``L = 2``
   * - 0
     - Read address flop.
     - Read address flop.
   * - 1
     - Macro output.
     - Macro output.
   * - 2
     - Wrapper read register, through the head bypass into a leaf.
     - Wrapper read register, into the head register.
   * - 3
     - Leaf feedback register.
     - Head register, into the unit.
   * - 4
     - Queue head register.
     - Feedback register.
   * - 5
     - Root feedback register.
     - ``tree_beat``.
   * - 6
     - ``tree_beat``.
     -

Both the cycle model and the tree testbench time every row from its read address to ``tree_beat`` and subtract the
cycles it waited: behind earlier beats of its lane, at its head while not taken or not yet released, in a feedback
register beyond one cycle, and in a queue. The testbench counts a cycle in which a released beat had arrived at the
front of its lane but was not shown as latency, not as a wait, so a missing bypass fails the check. The remainder
never exceeds 6 (5 with two lanes) in any case run. Because of the release and the lead it keeps, few rows travel
without waiting at full rate.

Timing structure
----------------

The long paths and how they are cut:

- Bypass into a leaf. With four lanes the wrapper read register reaches a lane's head through the set multiplexer
  and the head multiplexer. The set select is kept per lane (``data_upper``) so that each select drives one lane's
  256 bits.
- Registered head. With two lanes the tree has one level and uses four of the six latency cycles, so every beat is
  registered in its head before the unit sees it. The head multiplexer is gone, and the unit's compares, its pop
  and the list state start from the head register. ``gju_beat_buffer`` chooses this when
  ``3 + 2 log2(L)`` cycles fit the budget of six. The read schedule and the buffer rules are the same for both.
- Leaf input choice and rank merge. The keys are compared by trees of (lower, same) pairs rather than ripple
  compares. Both rank merges run in parallel with the 33-bit input choice, which then steers only the last
  multiplexer. The data selects of the feedback register and of the emitted beat do not include ``advance``, so a
  late ``tree_ready`` reaches only the clock-gate enables and the control flops.
- Head pop and refill. The refill data comes from an AND-OR over the slots whose select (the list's first slot) is
  a register, so ``pop`` only enables the head register's clock gate. Each lane's next list state is formed for
  both outcomes of its pop, and the pop selects between them last. No adder follows a pop, because the free slots
  are counted from the free mask and room is registered.
- Reader choice. Six 34-bit compares of registered keys in parallel (38 bits with the floor), then the address and
  the port flops. The short flags compare registered counters with five. Each counter adds the lane's read and
  selects its pop last.
- Root to leaf. The leaf's output slot is taken from the queue's registered state, so the root's choice never
  reaches a leaf in the same cycle.

We checked the paths with a trial synthesis of each module to the LVT cells at the slow corner (Yosys and ABC, no
``xp`` cells), a compact global placement in OpenROAD with buffering and sizing, 5% OCV and 30 ps uncertainty, and
input and output delays standing for the neighbouring module. These are estimates without the floorplan, clock tree
or routing.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Path
     - Delay
     - Result at 1.0 GHz
   * - Merge unit, feedback register loop
     - 837 ps
     - 117 ps slack
   * - Merge unit, input beat to emitted beat
     - 665 ps
     - met with the beat at 250 ps and 50 ps left for the queue
   * - Level B, clock to head beat (select buffering and two multiplexers)
     - 330 to 360 ps
     - 80 to 110 ps later than the 250 ps above
   * - Level B, head pop to list and head state
     - 255 ps
     - met with the pop at 700 ps
   * - Level B, register to register (free mask, slot allocation, list pointers)
     - 927 ps
     - 26 ps slack
   * - Read register, bypass, leaf merge, queue head (sum of rows 2 and 3)
     - about 1,040 ps
     - about 80 ps short in LVT

The loop from a head through a leaf's choice to its pop and back into level B is the one to watch. The plan allows
SLVT in the merge loops, and the leaves placed next to the level-B read registers save the wire.

The first placement at two lanes (slow corner, functional mode, 5% OCV and 30 ps uncertainty, parasitics estimated
from placement) failed on the bypass. Every failing level-B path starts at ``data_upper``, which drives 34 loads
through three buffers, passes the set and head multiplexers, and reaches the head multiplexer output at 468 ps. The
root's key compare and input choice follow, then either the pop into the list state and free mask or the emitted
beat into ``tree_beat``:

.. code-block:: text

     34   76.6  237.2 v place32855/Y (BUFx5_ASAP7_75t_L)
      2   97.1  468.4 ^ _132790_/Y (AO21x1_ASAP7_75t_R)
      4   34.8  759.8 ^ _133075_/Y (OA21x2_ASAP7_75t_SL)
      1   16.1 1068.0 ^ _199264_/Y (AO21x1_ASAP7_75t_SL)
               -126.3   slack (VIOLATED)

With the registered head these paths start at the head register. We have not placed the block again. The after
figures below add the placed delay from the head multiplexer output to the endpoint to an assumed 120 ps for the
head register's clock to output and one buffer. The trial synthesis of level B and the tree together (LVT, no wires,
5% derate) moves from 124 ps to 238 ps of worst register-to-register slack.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Path (two lanes)
     - Endpoints
     - Placed before
     - Estimate after
   * - Level B internal (pop into list state and free mask)
     - 40
     - -126.3 ps
     - about +220 ps
   * - Level B to the tree (emitted beat into ``tree_beat``)
     - 275
     - -107.9 ps
     - about +240 ps

Cycle model
-----------

``python3 model/level_b_schedule.py`` runs the exact scheme above, cycle by cycle, for both lane counts. It checks
that no bank sees two requests in a cycle, that at full rate every read phase is ``P`` reads on consecutive cycles
straight after its write phase and ``lane_pop`` never falls, that the tree gives one beat per cycle from the first
beat of the first run to the last beat of the last run, that every run comes out as exactly ``P`` beats with every
row once and keys never decreasing, that the block empties after the stream goes idle, and the latency remainder
above. It exits non-zero when a check fails. Each case runs six runs back to back, random cases with eight seeds.
``--floor 0`` runs the four-lane reader without the floor.

Results with four lanes (slots is the worst buffer occupancy, used adds the reads in flight, lead is the cycles from
the first read to the first output beat, stretch is the longest read phase beyond ``P``):

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 8 10 10 18

   * - Case
     - Runs
     - Slots
     - Used
     - Lead
     - Stretch
     - Bubbles
     - Result
   * - ascending
     - 6
     - 13
     - 16
     - 23
     - 0
     - 0
     - pass
   * - descending
     - 6
     - 13
     - 16
     - 23
     - 0
     - 0
     - pass
   * - single key
     - 6
     - 16
     - 19
     - 23
     - 0
     - 0
     - pass
   * - four keys
     - 6
     - 16
     - 19
     - 23
     - 0
     - 0
     - pass
   * - random
     - 48
     - 13
     - 16
     - 23
     - 0
     - 0
     - pass
   * - lane skew
     - 48
     - 15
     - 18
     - 23
     - 0
     - 0
     - pass
   * - lane skew, results held for three periods
     - 48
     - 24
     - 24
     - 23
     - 764
     - 768
     - pass, no hang
   * - random, results ready 60%
     - 48
     - 24
     - 24
     - 23
     - 185
     - 974
     - pass
   * - single key, results ready 50%
     - 6
     - 24
     - 27
     - 24
     - 286
     - 1521
     - pass
   * - random, lanes pausing
     - 48
     - 13
     - 16
     - 23
     - 0
     - 1149
     - pass
   * - clustered lanes
     - 48
     - 16
     - 19
     - 23
     - 0
     - 0
     - pass
   * - three-beat runs
     - 6
     - 16
     - 19
     - 23
     - 0
     - 0
     - pass
   * - runs of 1, 2, 4, 5, 8, 16, 64, 128 and 255 beats
     - 54
     - 16
     - 19
     - 23
     - 0
     - 0
     - pass
   * - sorted runs in shuffled two-beat chunks
     - 48
     - 13
     - 16
     - 23
     - 0
     - 0
     - pass
   * - random workloads (200)
     - 1,200
     - 16
     - 19
     - 23
     - 0
     - 0
     - pass

With two lanes the full-rate cases use at most 6 slots (9 with reads in flight) with a lead of 11 cycles and no
bubble, and the stalled cases fill all 12 slots. Bubbles in the stalled cases are the stalls themselves. At full rate
at most 16 slots (19 with reads in flight) are used, so 24 slots leave 5 spare before the reader would stop.

The clustered case puts lane 0's keys evenly over a wide range and each other lane's keys in a narrow random band.
The short runs are padded as the input pads them, and the chunked runs are sorted runs sent in chunks of two beats
in one shuffled order per seed. A random workload draws six runs of random length with keys from one of several
families (uniform, a few repeated keys, shuffled sorted chunks, bands, ramps and lane-aligned bands), or mixes the
families run by run. ``--workloads N`` sets their number (200 by default).

Without the floor (``--floor 0``) the four-lane reader loses one cycle a run on three-beat runs and on runs of 4, 5
and 64 beats, 2 to 6 cycles over six runs in each of the chunked cases, and 3 cycles in three of the clustered seeds.
The two-lane figures are the same with and without it, because two lanes have no floor.

Unit tests
----------

The benches run under ``tb/unit/run.sh`` at four lanes and are built at two. Each bench runs all its scenarios in
one simulation, each from a reset. The tree bench draws the same keys, stalls and pauses as the cycle model, and the
script requires its read and beat traces to equal the model's line for line
(``python3 model/level_b_schedule.py --compare LOG``).

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Bench
     - What it checks
     - Result
   * - ``gju_merge_unit_tb``
     - 300 runs of 8 beats per input with random, equal, disjoint and four-key patterns, random input pauses and
       output stalls. Every run against a sort, parities, and that drains and run boundaries both occur.
     - pass, 24 drains and 276 boundaries
   * - ``gju_level_b_tb``
     - Every bank write against the crossbar mapping, each lane's beats in order with the right rows and parity,
       no head shown before its run's release, ``P``-read phases and no dropped pop at full rate, idle at the end.
       Scenarios with full rate and with lane pauses and slow heads.
     - pass
   * - ``gju_merge_tree_tb``
     - Level B and the tree with eight macro models and the two-cycle read path. Six scenarios (random, ascending,
       four keys, lane skew with results held, single key with results ready half the time, random with pauses and
       stalls), every run against a sort, no bubble and no dropped pop at full rate, the latency remainder, no hang,
       idle at the end, and the traces equal to the cycle model's.
     - pass, traces equal, remainder 6

We also ran the six tree scenarios at two lanes, with the registered head, against the model by hand. The traces are
equal. The model charges the head register cycle to every row, so its remainder of 5 is a bound. The bench charges
that cycle only when the beat had reached the front of its lane and was released, and gives 4, because at two lanes
every row in these scenarios waits somewhere on its way.
Each check was seen to fail on a broken copy of the RTL: a wrong rank select and a wrong input count in the merge
unit, a unit that never drains (the skew case hangs), a release of ``3 L`` (bubble at full rate), a shifted
crossbar column, heads shown before their release, a wrong list count after a pop, a room one slot too large
(the buffer overflow assertion), and a missing head bypass (remainder 7).

Weaknesses and open points
--------------------------

- The reader forecasts by the first key, not the last key that the plan names, for the reason given under Reader.
- The release makes the first run after an idle period wait ``5 L`` reads longer. Rows then rarely travel without
  waiting, so the six-cycle path is proven by the latency remainder and not by rows that show it end to end.
- The same trial synthesis gives, with four lanes, 32,300 cells for ``gju_level_b`` (8,150 flip-flops) and 25,400
  for ``gju_merge_tree`` (2,100 flip-flops). With two lanes it gives 8,700 and 3,000. The four 24-to-1 refill
  multiplexers of 256 bits are the largest logic in level B. Sharing one per leaf would halve them but put the
  leaf's choice in front of a five-level multiplexer.
- With four lanes the path from the read register through the bypass and a leaf to the queue is about 80 ps short
  of 1.0 GHz in LVT in the module trials (section Timing structure). It has not been timed in the floorplan.
- With two lanes the head is now a register. The after figures under Timing structure are estimates until the block
  is placed again.
- ``tree_ready`` reaches the root's control and clock-gate enables in the same cycle, so the join should drive
  it from a register.
