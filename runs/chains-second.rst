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
