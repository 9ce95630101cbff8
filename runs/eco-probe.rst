ECO stage probe on gcd
======================

The timing ECO (``flow/eco.tcl``, run by ``make eco`` from ``flow/eco.mk``) repairs the routed base database against
sign-off's parasitics at both corners and routes the change as the flow variant ``eco``. The block has no routed
database yet, so we tried the stage on the platform's ``gcd`` for ASAP7, in ``/var/cache/eco-probe`` and outside the
repository, with two threads, on 2026-12-23. Nothing from this run is committed.

Setup
-----

``gcd`` went through the stock flow to ``6_final`` with the block's corner settings (``CORNERS = slow fast``, WC and BC
Liberty, synthesis at WC) and no adder map, as in ``flow/config.mk``. Its SDC was a copy with a 750 ps clock, 30 ps and
8 ps of uncertainty, an input delay of 150 ps (40 ps at hold) and a maximum transition of 60 ps. The flow's repair after
the tree and after global routing was switched off (``SKIP_CTS_REPAIR_TIMING``, ``SKIP_INCREMENTAL_REPAIR``), so that
setup and hold misses remained. The clock was set after two trials. At 300 ps, with the stock adder map, setup missed by
908 ps, and at 1000 ps it passed.

Sign-off was not run. As a stand-in for its SPEF, OpenROAD's ``extract_parasitics`` with the platform's
``rcx_patterns.rules`` extracted the base ``6_final.odb`` once, and the file was stored as ``parasitics/SS.spef`` and
``parasitics/FF.spef``, the names that sign-off gives the kit's default slow and fast corners. The kit has one set of
extraction rules, so both corners read the same file.

``make eco`` ran from a small makefile in the probe folder that includes ``flow/eco.mk`` and sets ``ORFS_DRT`` for
``gcd`` at ``NUM_CORES=2``, with the margins of ``flow/config.mk`` (setup 0, hold 5 ps, slew and capacitance 20%).

Results
-------

The run took 50 s for the script and the flow's ``do-6_report do-gds``, and the router's peak was 1.1 GB. Before the
repair the figures come from the stand-in SPEF, after it from the stage's own extraction of the new routing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stand-in SPEF, then own extraction
     - Before
     - After
   * - Setup WNS at slow, ps (failing endpoints)
     - -39.5 (7)
     - -24.0 (7)
   * - Hold WNS at slow, ps (failing endpoints)
     - -32.6 (30)
     - 6.8 (0)
   * - Setup WNS at fast, ps
     - 278.9
     - 287.1
   * - Hold WNS at fast, ps
     - 2.8
     - 18.3
   * - Slew and capacitance violators, both corners
     - 0
     - 0
   * - Router violations
     - 0
     - 0

The repair left 17 cells with a new master, swapped pins on 18 and added 39 hold buffers. Legalization moved only those cells, at most
2.4 um. 172 nets were left without wiring for the router, which ended clean::

    [INFO RSZ-0051] Resized 22 instances: 22 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 39 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Hold was closed at both corners. Setup improved by 15.5 ps but still fails at seven endpoints. At the end of its setup
pass the resizer read -7.7 ps on three endpoints, with its own estimates for the changed nets, so the rerouted nets
came out slower than estimated.

With ``ECO_SPEF_FAST`` naming a file that does not exist, the script stopped before reading the database, and
``make eco`` exited with status 2::

    Error: eco.tcl, 12 ECO: no parasitics for corner fast (ECO_SPEF_FAST is unset or names no file)

What failed on the way
----------------------

- With the stock ``gcd`` netlist, ``repair_design`` at a slew margin of 20% stopped on the net of a ``HAxp5`` sum
  output and was killed after 20 minutes (status 137). The kit's SS and FF views of ``HAxp5`` disagree on its arcs
  (``STA-1111``). The block's synthesis uses no adder map and its netlist holds no ``HAxp5`` or ``FAx1``, so the probe
  was synthesized the same way.
- Started before the repair, the incremental global router took each net's detailed wiring as its route, and the
  first resized cell stopped the resizer with ``RSZ-0074`` (route to 1 pin of 3). Started after it, the resizer crashed
  in ``addDirtyNet`` (signal 11), because ``repair_timing`` on a routed database always hands its changes to that
  router. The script now removes the wiring of every net on a cell of a failing setup path before the router is
  started, so those nets are routed afresh.
- With placement estimates under the SPEF, removing the fillers afterwards stopped the repair with ``EST-0104``.
  Fillers are now removed first, and the script takes no estimate.
- With rebuffering in the setup repair, ``makeBufferedNet`` failed on every driver (``RSZ-0075``) and the result was
  worse (-31.4 ps, five slew violators at slow). Setup repair now sizes and swaps pins only.

Second probe: estimates under the SPEF
--------------------------------------

The first probe's log shows ``EST-0027`` (no estimated parasitics, wire load models used) before each repair, so
every net that the repair changed was timed by a wire load model. We ran the stage again on the same ``gcd`` database
(2026-12-23, two threads, stand-in SPEF as before) with three changes to ``flow/eco.tcl``:

- Once the incremental global router is started, ``estimate_parasitics -global_routing`` gives the repair an estimate
  for the nets it changes, and both SPEF files are read over it again. The figures taken right after (``estimate``
  in ``eco.rpt``) equal those before it, so the SPEF values stand for every untouched net.
- New and resized cells keep one free site on each side in legalization, against the seventh run's ``DRT-1231``
  (``runs/route-seventh.rst``).
- Setup repair sizes and swaps only. With unbuffering in the sequence, the repair removed three buffers, its worst
  slack went from -28.6 to -39.4 ps and back during the pass, and the routed result had 11 slew violators at the
  slow corner against the probe's 60 ps limit.

With the estimate, the incremental router's end reported congestion (``GRT-0116``) and stopped the stage, so it now
ends with ``-allow_congestion`` and the detailed router resolves the overflow (71, 11, 9, then 0 violations).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slow corner, setup
     - Repair's own figure
     - Routed result
     - Difference
   * - Wire load models (first probe)
     - -7.7 ps
     - -28.5 ps
     - 20.8 ps optimistic
   * - Global-route estimate, sizing and swaps (second probe)
     - -29.9 ps
     - -20.7 ps
     - 9.2 ps pessimistic

In the second probe the repair added 41 cells and resized 16, hold closed at both corners (+6.3 ps slow, +18.4 ps fast),
there were no slew or capacitance violators, and the whole stage took 65 s.

Third probe: clock leaves
-------------------------

Sign-off fails clock pins over 60 ps of slew at TT, and the flow's repairs do not touch clock nets. The stage
therefore starts with a session of its own (``flow/eco_clock.tcl``) that splits every leaf net with a register clock
pin over 55 ps at the slow corner. The sinks are halved across the leaf's longer side, the leaf's buffer moves to the
middle of one half, and a twin of the same master, fed from the same input, goes to the middle of the other. The
buffers are legalized with one free site on each side, their nets lose their wiring and take new names, so that the
SPEF's values for the old pins do not apply, and the incremental global router routes them and stores their guides.
In the repair's own session the global-route estimate stopped with ``EST-0005`` as long as a net had no guide, which
is why the split runs first and ends with the router.

On ``gcd`` we set the threshold to 45 ps, which split all four leaves of its tree (4 + 4 to 5 + 6 sinks). Figures are
OpenROAD's extraction of the base and of the stage's result, read at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Base
     - After the stage
   * - Worst register clock pin slew
     - 56.8 ps
     - 34.1 ps
   * - Clock pins over 45 ps
     - 35
     - 0
   * - Setup skew (``report_clock_skew``)
     - 38.9 ps
     - 38.5 ps
   * - Setup WNS at slow (failing endpoints)
     - -36.7 ps (7)
     - -22.3 ps (7)
   * - Hold WNS at slow (failing endpoints)
     - -32.7 ps (30)
     - -13.6 ps (15)

The repair expected hold to close at both corners, but after routing 15 endpoints still missed at the slow corner.
In this probe every leaf of the tree changed, and the repair timed the new clock nets by their global routes, so
clock arrivals moved again when they were routed. On the block only the leaves over the limit change. A miss that
stays after one pass needs a second pass of the stage on its own result, which ``make eco`` does not yet run.

Not checked
-----------

- The retry after ``DRT-1231`` never ran in either probe, since no pin lost its access point.
- Slew and capacitance repair had nothing to fix.
- DRC was judged by the router's own count and the antenna check only. KLayout DRC and sign-off were not run on the
  result.
- The block itself was not run. On it, every cell of a failing setup path loses its wiring before the repair, so
  detailed routing time grows with the number of failing paths, and its memory at 14 threads is not known.
