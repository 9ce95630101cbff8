Setup closure: threshold-voltage ECO on the ninth run's ECO database
=====================================================================

The ninth run's ECO database missed setup by 10.9 ps at SS on 4 endpoints of lane 0's head array at sign-off
(``06bbd51``, ``runs/route-ninth.rst``)::

    -0.0109  first_segment_select[10] -> u_heads.list_held[16]
    -0.0013  g_ram_a[3].u_ram.rdata[49] -> u_heads.g_compare[0].field[12]
    -0.0009  g_ram_a[3].u_ram.rdata[49] -> u_heads.g_compare[0].field[19]
    -0.0002  g_ram_a[3].u_ram.rdata[49] -> u_heads.g_compare[0].field[13]

Cause
-----

Both paths run through RVT and LVT cells that global routing's repair placed and sized against estimates: on the
worst one, ``place22764`` (``BUFx3_ASAP7_75t_R``) takes 143 ps at SS for a 16 fF load, and the launching register's
select fans out through three buffers of ``_L`` and ``_R`` cells. The ECO stage repairs by sizing, buffering and
routing every touched net again, and its own figures time those nets by global-route estimates. Three ECO runs lost
9.7 to 15.9 ps of setup between the repair's figure and the routed, extracted database, more as the margin grew
(``runs/route-ninth.rst``). Another repair of the same kind would pay the same error.

Fix
---

A stage after the ECO (``make vt``, ``flow/vt_swap.tcl``) times the routed database against sign-off's own parasitics
of it and swaps the logic cells on setup paths within 5 ps to their SLVT twins. The twins have the same footprint,
pins and pin shapes, so no cell moves and no wire changes, and the stage routes nothing. The parasitics stay those of
the layout, so its figures rest on no estimate. Registers, clock gates and cells that drive clock nets are left alone.
A swap that lowers a path's hold slack below 5 ps is taken back.

Run
---

The stage ran on ``build/flow/results/asap7/gju/eco/6_final.odb`` from 01:50 UTC with the script of ``27b483c``. Its
parasitics were the SS and FF SPEF files of the sign-off run at ``06bbd51`` on that database, copied into the stage's
folder, since its own rule (``signoff run --only parasitics``) would have extracted the same files again. OpenROAD's
extraction of the same database (``eco/6_final.spef``) is identical to them apart from the date line. The swap session
took about 4 minutes, the flow's final report 6 min 27 s and the GDS merge 19 s. The stage's report (``vt.rpt``)::

    before  slow  setup WNS     -10.9 ps  failing endpoints      4
    before  fast  hold  WNS      -1.6 ps  failing endpoints      5
    round 1: 27 cells swapped, 0 taken back, worst setup 5.5 ps
    after   slow  setup WNS       5.5 ps  failing endpoints      0
    after   slow  hold  WNS      11.1 ps  failing endpoints      0
    after   fast  hold  WNS      -1.6 ps  failing endpoints      5

Its "before" figures equal sign-off's for setup. The 27 cells are 16 logic gates (``AO22``, ``OA22``, ``NAND2``,
``AND3``, ``AND5``, ``XNOR2``, ``NOR2``, ``INV``) and 11 buffers, ``place21295`` (``BUFx24``, 61 loads) among them. The
fast-corner hold misses are the input paths into the skid registers that the flow's two-corner session reads, as in
the ninth run; sign-off, one corner at a time, reads hold at +1.7 ps at FF on the same database, before and after.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran at ``27b483c`` from 02:06 UTC in the existing build folder (not a clean
clone), found every stage up to the ECO up to date and took the threshold-voltage database as final. The sign-off
command ran from 02:09 to 03:19 UTC::

    SIGNOFF PASS gju: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sign-off figure
     - ECO database (``06bbd51``)
     - After the swaps (``27b483c``)
     - Limit
   * - Setup at SS, worst
     - -10.9 ps, 4 endpoints
     - +0.33 ps
     - 0 ps
   * - Hold at FF, TT, SS
     - +1.7, +10.0, +18.0 ps
     - +1.7, +10.0, +18.0 ps
     - 0 ps
   * - Port skew
     - 36.7 ps
     - 36.7 ps
     - 50 ps
   * - Clock slew, worst pin
     - 49.3 ps
     - 49.3 ps
     - 60 ps
   * - Power, bench workload
     - 134.3 mW
     - 134.3 mW
     -
   * - Static IR drop
     - 1.65%
     - 1.65%
     - 2.5%
   * - SLVT share (``make check-targets``)
     - 14.66%
     - 14.68% (20,754 of 141,413)
     - 25%

The worst setup path after the swaps is an input port path, ``probe_data[104]`` into ``u_input.stat_reserved[1]``, at
+0.33 ps. None of its cells was swapped. The next four are internal paths at +5.5 to +9.4 ps, the stage's own margin.
The stage's session times port paths with both corners loaded, where the port budgets' reference register and its
latency differ from sign-off's one-corner sessions, so it did not see that path within its margin. That is a weakness
of the stage: it leaves port paths at whatever slack they had.

``make signoff``'s own checks on the same database: ``check-targets`` read TARGETS PASS (52.22% at floorplan, 55.68%
after routing, SLVT 14.68%, 16 chains of 1,933 to 1,934 flops, latency 8 cycles, BIST 2,565 cycles), ``scan-shift``
shifted all 16 chains, ``bist-netlist`` and ``bist-rtl`` passed their 19 cases each (every macro faulted in turn,
flagged by its own index only, and the fault-free case), and ``xcheck`` passed. ``views`` built every hand-off view
from the threshold-voltage database and read each one back. Its timing models match flat timing as on the ECO
database: inputs 0.0 ps at every corner, the latest clock-to-output within 14.5, 9.3 and 6.8 ps at slow, typical and
fast, and the earliest up to 197.5, 148.1 and 119.2 ps late (``probe_ready``). The steps ran one after another from
03:19 UTC, and the whole target ended at 04:13 UTC with no failed step, 2 h 7 min after it started.

Second run with the checks beside the sign-off command
------------------------------------------------------

``make signoff`` then changed to run the project's checks one after another in the background while the sign-off
command runs, with each step's start and end logged (``8d12434``). ``make signoff SIGNOFF_FLAGS=--record`` at that
commit ran from 04:13 to 05:49 UTC in the same build folder. Since ``flow/vt_swap.tcl`` had changed (comments only),
make ran the stage again on the ECO database. It swapped the same 27 cells with the same figures (setup +5.5 ps by its
own report) and wrote a database of the same size, in 14 min with the final report and GDS. Then::

    make signoff: sign-off command from 04:28:11
    make signoff: scan-shift from 04:28:11
    make signoff: bist-netlist to 04:51:22, exit status 0
    make signoff: views to 05:15:21, exit status 0
    SIGNOFF PASS gju: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: sign-off command to 05:47:44
    make signoff: check-targets to 05:49:06, exit status 0

Every check passed, and ``runs/signoff.csv`` came out unchanged. The rebuilt ``vt/6_final.odb`` has the same SHA-256
as the first run's (``dd82c55d...`` in both sign-off reports' inputs). The GDS differs in 1,362 bytes, the first of
them in the date fields of the library and structure headers; we did not compare the rest. The timing models' comparison and the LEF abstract
were byte for byte those of the first run. The sign-off command took 79 min beside the checks against 70 min alone,
and the whole target 1 h 35 min against 2 h 7 min.

Clock report on the final database
----------------------------------

``make clock-report CLOCK_ODB=build/flow/results/asap7/gju/vt/6_final.odb`` (1 min 16 s, functional mode, SS, wire
parasitics estimated from placement, not extracted) read insertion delays of 403.3 to 510.5 ps over 30,887 register
sinks, 107.2 ps of spread, the most in the easternmost strip below level B (106.4 ps). Of the 18 macros, 13 have
their clock pin after the mean arrival of their interface registers, ``g_ram_b[5]`` the latest at 47.6 ps,
``g_ram_b[2]`` at 45.4 ps and ``g_ram_b[1]`` at 41.4 ps. The plan wants each macro's clock about 50 ps ahead. The
swaps touch no clock cell, so these are the ECO database's figures too.

Not run or not shown
--------------------

- The run reused the build folder. A clean clone of one commit through ``make signoff`` is the release run, which has
  not been made.
- The head array's RTL is unchanged, so the swaps hide the logic depth that design review rows 21 and 34 describe.
  Lane 0's ``list_held[30]`` is at +9.4 ps and lane 1's ``out_row[35]`` at +8.7 ps.
