Four-lane reader floor
======================

With four lanes the block lost cycles on inputs that meet every throughput condition of the interface. Thirty
back-to-back runs of three beats, each with a table of two fillers, left a trailer every 257 cycles instead of 256,
and sorted runs sent in a shuffled order of two-beat chunks lost a few cycles in some periods. Two lanes ran every
such case at exactly 512 cycles a run.

Cause
-----

The level-B cycle model shows the same losses. In its trace of three-beat runs every lane holds padding, so the
forecast keys tie and the reader keeps issuing lane 0. Leaf 1 takes lane 2's beats into its queue in the same cycles
in which leaf 0 takes lane 0's, lane 2's head empties, and the reader reads lane 2 only then, because a lane was read
ahead of the forecast only once it was empty. The beat reaches the head three cycles later, leaf 1 stands still
meanwhile, and since the root steps only when both queues are valid or exhausted, it misses a cycle. The forecast
assumes that beats are needed in the order of their first keys, which holds for the one merge unit of two lanes but
not for two leaves that each run up to three beats ahead of the root.

Fix
---

With four lanes level B keeps a count per lane of the beats it holds (read and not yet popped: in flight, buffered
or at the head). A lane below a floor of five is read ahead of the forecast order, the lane holding fewest first, and
still only when the buffer has room. A lane with nothing held keeps its old priority, which ignores room. Four beats
cover a lane taken once per cycle through the three-cycle read. The fifth covers the cycles after a run boundary,
when both leaves refill their queues and several lanes fall short at once. An RTL assertion checks that the count
is zero exactly when the lane is idle with nothing in flight, and it fired on a copy whose count missed the pop.

Two lanes keep the reader choice that was laid out. The four-lane choice sits in a generate branch of its own, and
the old choice in the other branch, word for word.

The floor and the order come from the model's random workloads, run with the model's reader replaced by each
variant (outside the repository, seeds from 1, six runs each):

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Four-lane reader
     - Workloads
     - Lost cycles
   * - No floor (``--floor 0``)
     - 2,000
     - 964 workloads
   * - Floor 3, fewest first (``--floor 3``)
     - 500
     - 7 workloads, one cycle each
   * - Floor 4, short lanes by key
     - 20,000
     - 1 workload (14244), at a run boundary
   * - Floor 4, fewest first
     - 80,000
     - 2 workloads (48314, 49558), at a run boundary
   * - Floor 5, fewest first (the RTL)
     - 280,000
     - none

Results
-------

Cycle model, ``python3 model/level_b_schedule.py`` at the commit that carries the fix, and ``--lanes 4 --floor 0``
for the reader without the floor:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case, four lanes
     - Without the floor
     - With it
   * - three-beat runs, six runs
     - 6 bubbles, read phase stretched
     - 0
   * - runs of 4, 5 and 64 beats
     - one bubble a run
     - 0
   * - runs of 1, 2, 8, 16, 128 and 255 beats
     - 0
     - 0
   * - two-beat chunks, 8 seeds of six runs
     - 2 to 6 bubbles in every seed
     - 0
   * - clustered lanes, 8 seeds
     - 3 bubbles in 3 seeds
     - 0
   * - random workloads, 200
     - 88 workloads lose cycles
     - 0, at most 19 slots and reads in flight

The stalled cases keep their figures, and every two-lane figure is unchanged. The committed model with
``--lanes 4 --workloads 80000`` (16:58 to 18:33 UTC, one core) passed every case, with no workload losing a cycle
and at most 19 slots and reads in flight.

Top-level bench at four and two lanes, ``make bench-lanes`` (the two new runs, and every run of ``design.json`` at
four lanes), and ``make bench-lanes RTL=<the RTL before the fix>``. Figures are cycles from the first trailer to the
last:

.. list-table::
   :header-rows: 1
   :widths: 28 10 20 20 22

   * - Run
     - Lanes
     - Expected
     - Before the fix
     - After
   * - ``+test=short_runs +seed=21``, 30 runs
     - 4
     - 7,424
     - 7,453 (every period 257), fail
     - 7,424, pass
   * - ``+test=shuffled_chunks +seed=22``, 16 runs
     - 4
     - 3,840
     - 3,841, fail
     - 3,840, pass
   * - ``+test=short_runs +seed=21``
     - 2
     - 14,848
     - 14,848, pass
     - 14,848, pass
   * - ``+test=shuffled_chunks +seed=22``
     - 2
     - 7,680
     - 7,680, pass
     - 7,680, pass

All twelve runs of ``design.json`` pass at four lanes before and after, and the workload run gives 255.94 cycles a
run. The chunked run catches the fault for some chunk orders only: by hand, seeds 3 and 5 passed on the RTL before
the fix and seeds 1, 2, 4 and 6 lost 2 to 32 cycles. The target uses seed 22, which catches it.

Two-lane netlist
----------------

The two-lane netlist does not change. We read ``gju_level_b`` at ``LANES = 2`` with ``read_slang`` before and after
and wrote both as RTLIL without source attributes: the files are identical. We then ran ``make floorplan`` (synthesis,
floorplan, scan swap, taps and grid) on a clone of ``516861f``, whose RTL is that before the fix, and on the same
clone with the ``rtl/gju_level_b.v`` of ``68a8744``, each in an empty build folder:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Comparison
   * - ``1_2_yosys.v`` without its attribute lines
     - identical, 837,323 lines, SHA-256 ``f34cc091a564...``
   * - ``1_synth.odb`` and ``2_floorplan.odb``
     - 3 bytes differ in each: the source-location property of the level-B write-data clock gate,
       ``rtl/gju_level_b.v:248`` before and ``:306`` after
   * - ``1_synth.sdc`` and ``2_floorplan.sdc``
     - identical

The source locations are not connectivity and reach neither the layout nor the netlists that sign-off reads, so
the signed-off database and its figures stand for the fixed RTL. In ``.ci/run`` on a clean clone of ``9abff61``
(empty HOME, 9 of 9 steps passed in 16 minutes), the function checks at two lanes (lock, design, bench, coverage and
mutants) passed with lines 100.0%, branches 99.8%, mutants 93.3% and 95.0% and the same three survivors as before,
and ``make merge-model`` and ``make bench-lanes`` passed.

Not run or open
---------------

- No layout or sign-off run, because the two-lane netlist is unchanged.
- The four-lane block has not been synthesized or timed with the floor. It adds four 5-bit counters and three bits
  to each of the reader's six compares, and the counters take the late pop through a final select.
- The floor rests on the model's workloads and the bench runs, not on a proof. The random families are uniform keys,
  a few repeated keys, shuffled sorted chunks, bands, ramps and lane-aligned bands, with runs of random length.
- The chunked bench run relies on its seed to catch the fault, as above.
- ``duplicates`` lists the winner selection twice in ``rtl/gju_level_b.v``, once in each generate branch. It stays so,
  because the two-lane branch must keep the text that was laid out.
