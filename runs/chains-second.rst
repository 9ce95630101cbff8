Chain order by location: a fourth tree judged at global route
=============================================================

Purpose: less wire and fewer nets for the detailed router, which ran out of memory on the third tree
(``runs/route-second.rst``), and scan outputs that end beside their ports.

Change (branch ``chains-serpentine``, ``flow/scan_stitch.tcl`` only): each chain runs out along the lower half of its
band, west to east, and back along the upper half, east to west, in columns by location alone, so it starts and ends
near the west edge where its ``scan_in`` and ``scan_out`` ports are. The flops of one clock gate are no longer kept
together. The scan output buffer is a ``BUFx4`` in place of a ``BUFx2``. Placement, the tree's settings and the
repair settings are those of ``d08e541``; the run starts from the same placed database.

Measures, against the third tree: wire at global route, hold buffers after the tree and after global routing, setup
and hold with global-route parasitics, and the scan output slew.

The run was started at 09:44 UTC in a build folder of its own (clock tree at eight threads, then global routing with
repair at twelve).

Result at the clock tree
------------------------

The tree itself is the third tree again: the sinks have not moved, so ``make clock-report`` gave the same insertion
delays, the same 102.2 ps of skew and the same SRAM leads (``g_ram_b[2]`` 70.4 ps behind its registers). Setup repair
ended where the third tree's did. Hold did not:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After the tree's repair (placement parasitics)
     - Third tree, chains by clock net (``e25ef69``)
     - Chains by location (``chains-serpentine``)
   * - Setup WNS, endpoint TNS, failing endpoints
     - -17.3 ps, -0.21 ns, 59
     - -17.3 ps, -0.20 ns, 53
   * - Hold endpoints failing before hold repair
     - 1,649
     - 10,613
   * - Hold buffers, hold WNS after repair
     - 4,995, +5.0 ps
     - 11,745, -85.5 ps

The tool's lines for the new order:

::

    [INFO RSZ-0046] Found 10613 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -104.958 | -78762.664 | g_ram_b[2].u_ram.u_macro/wd_in[39]
        final |       0 |   11745 |            0 |    +2.5% | -85.471 | -23385.477 | g_ram_b[2].u_ram.u_macro/wd_in[39]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 11745 hold buffers.

Only the scan connections differ between the two runs, so the 8,964 more failing hold endpoints are scan inputs:
without the grouping, a hop between neighbouring flops crosses from one gated leaf net to another far more often, and
such hops see up to the full skew. The repair spent its last thousands of buffers without moving the total
(-23,385 ps over its final hundreds of iterations) and stopped with the write-data inputs of ``g_ram_b[2]``, whose
clock pin lags its registers by 70 ps, still 85 ps short; the third tree repaired those same pins.

Verdict: rejected. The 6,750 more hold buffers are more nets for the detailed router than the wire that the plain
order saves, and hold is no longer met. Global routing of this tree was stopped before it began its work, so its wire
was not measured. The order by clock net stays; a cheaper way to keep its hold benefit is to group by clock net only
inside a small window (for example, within each column of a band) and to keep the out-and-back path, so that each
chain ends beside its port. The scan output buffer as a ``BUFx4`` remains to be tried with that order.
