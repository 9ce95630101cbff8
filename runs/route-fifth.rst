Fifth run: to global routing with the fixes of the first sign-off run
=====================================================================

This run took the fixes that the first whole sign-off run called for (``runs/route-fourth.rst``) from synthesis to
global routing on a new machine, with an empty ``build/``. It stopped at global routing by plan: detailed routing's
first pass alone takes about two hours at 14 threads, and it could not have finished before the session ended. The
database ``5_1_grt.odb`` and its logs are in the build folder, not in the repository.

What went in
------------

- RTL: entry 0 of the lane head array keeps its segment one-hot for the segment buffer's selects (``fe0bd87``), for
  the worst setup path of the whole run.
- Constraints: 500 ps input and 400 ps output delays on the scan ports in the functional and MBIST modes
  (``02ce1fb``).
- Scan stitching: an input buffer at each ``scan_in`` port (``9dc31e4``).
- Clock tree: a chain of BUFx2 stages at the root of pclk, added until the pclk registers' mean arrival reaches the
  register file's core-clock registers' mean arrival at SS (``871f5bf``).
- Placement density 0.50 in place of 0.60, the global router's capacities of the M2 probe (0.55, 0.40, 0.30 and 0.15
  on M2, M3, M4 and M5 to M7, ``flow/grt_pre.tcl``), and slew and capacitance repair margins of 20% (``cf068bf``).

On these commits ``signoff run --only mutants`` caught 93.3% of all drawn mutants and 95.0% of the control ones,
with the same three survivors as before (README), and ``signoff run --early`` on this run's global placement passed
the constrained check (26 of 26 items) and the SDC check.

A trial at 0.55
---------------

Before the RTL change was ready, a trial ran the same flow changes at a placement density of 0.55, with the frozen
RTL and without the repair margins, in a separate checkout. Its placement met the functional mode to -20.8 ps at SS
(101 endpoints, -0.62 ns, ideal clocks), its clock tree stage ended at -12.6 ps, and the pclk chain took 16 stages
(464.0 ps against 455.8 ps). After the tree the band of rows south of the run-store macros was still at 56 to 61% of
its free area, against 26 to 37% in the southern rows. Global routing routed without overflow at first, and then
failed after its slew repair had added 1,397 buffers:

::

    [INFO RSZ-0038] Inserted 1397 buffers in 595 nets.
    global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

So 0.55 was not enough with M2 held back, and the run below used 0.50.

The run at 0.50
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement, SS, functional mode, ideal clocks (``make place``)
     - -96.5 ps, 2,370 endpoints, -57.74 ns; hold +13.7 ps. The worst endpoints are the head array's entry fields
       (``g_lane[1].u_lane.u_heads.g_compare[11].field[*]``), where the trial's worst was ``list_held[0]``
   * - Scan stitching
     - 16 chains of 1,933 to 1,934 flops
   * - Clock tree and its repair (31 min at 8 threads)
     - pclk chain of 17 stages, 487.7 ps against 473.8 ps; worst setup -66.0 ps and hold +4.75 ps with placement
       parasitics
   * - Global routing and its repairs (55 min at 12 threads)
     - no overflow; repair_design added 2,378 buffers; setup repair from -146.9 to -45.4 ps with 856 endpoints still
       failing, ending on ``u_apb_slave.apb_prdata[16]`` (SI); 1,218 hold buffers to +5.0 ps; 141,029 cells

The global router's final report after the repairs:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              719641        430760           59.86%             0 /  0 /  0
    M3             1405440        698814           49.72%             0 /  0 /  0
    M4             1270523        646559           50.89%             0 /  0 /  0
    M5             1659006        398772           24.04%             0 /  0 /  0
    M6             1175572        315830           26.87%             0 /  0 /  0
    M7             1232016         31766            2.58%             0 /  0 /  0
    Total          7462198       2522501           33.80%             0 /  0 /  0

Cell utilization by row of 10 um tiles, from ``flow/probe/cells.tcl`` on the two global-route databases:

.. list-table::
   :header-rows: 1

   * - Rows, y in um
     - Fourth run (0.60)
     - This run (0.50)
   * - 2 to 52
     - 0.25 to 0.38
     - 0.33 to 0.53
   * - 62 to 112
     - 0.48 to 0.67
     - 0.48 to 0.56
   * - 122 to 192 (between the macros)
     - 0.15 to 0.59
     - 0.40 to 0.53

The band is down from 67% to 56%, and the south of the core now takes its share. The cost is timing at placement:
the head array's entries, whose compare and shift logic now spreads further, are the worst paths, and global
routing's setup repair ended at -45.4 ps with 856 endpoints short.

``flow/report_timing.tcl`` read the global-route database after the run and reported the functional mode with
ideal clocks (the report shows ``clock network delay (ideal)``), so its -45.1 ps on ``scan_out[15]`` is not the
propagated figure. It does show a real fault in the new scan-port budgets: the last flops of chains 13 to 15 sit far
from their ports, and the wire after ``scan_out_buffer_15`` takes 506 ps (1,526 ps of slew), which a 400 ps output
budget cannot hold. The output buffer goes at the last flop, where it should go at the port with the wire repaired
ahead of it.

What was not done
-----------------

- No detailed routing, fill, GDS or sign-off run on this database; the open items of ``signoff/pending`` stay those
  of the fourth run's database until one runs.
- The hold in the shift mode was not timed on this database: the pclk chain was judged by the mean arrivals that the
  clock tree stage printed.
- The placement density and the RTL change went into the same run, so their shares of the head array's slack at
  placement are not separated.

Next run
--------

- Place ``scan_out_buffer_*`` at the port and let repair buffer the wire, or stitch each chain to end near its port.
- Recover the head array's timing at 0.50, for example by keeping each lane's head array together (a region or
  padding on the rest of the band) rather than a denser block-wide placement.
- Then detailed routing through its repair passes, and the timing and slew repair with extracted parasitics as a
  scripted stage on the routed database.
