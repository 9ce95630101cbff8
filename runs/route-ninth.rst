Ninth run: the eighth run's flow on a new machine, fourth ECO stage
==================================================================

The machine was replaced after the eighth run, and ``build/`` started empty. ``make finish`` rebuilt the base
database from 19:25 UTC at ``d95aa74``, whose flow inputs up to routing are those of the eighth run (``git diff
7885941`` touches only the ECO stage and the views). Every stage repeated the eighth run's figures at the same thread
counts, so the base database is the eighth run's:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time on this machine
     - Figures, as in the eighth run
   * - Synthesis, 4 threads
     - 4.5 min
     -
   * - Floorplan and placement, 4 threads
     - 12 min
     -
   * - Clock tree and its repair, 8 threads
     - 35 min
     - repair at -74.8 ps at its iteration 2,072
   * - Global routing and its repair, 12 threads
     - 37 min
     - 1,565 buffers on 694 nets, setup -29.8 ps on 546 endpoints, 247 hold buffers, no overflow
   * - Detailed routing, 14 threads
     - 53.5 min, peak 49.0 GB
     - 48,448, 6,099, 3,930, 135, 4, 1, 0 violations

The base database is complete at 22:07 UTC, 2 h 42 min after synthesis started. Sign-off's parasitics check extracted
it for the ECO stage.

ECO stage, fourth version
-------------------------

Three changes went into the stage before it ran (``c966145``):

- The clock session measures port registers as the port constraints do: each register's latency midway between its
  early and late arrival, against the mean of all registers of ``clk`` (``at_mean_arrival``). The third run had
  compared late arrivals with the port registers' own mean, so it found only a clock gate early
  (``u_result.output_gate``) and left ``u_input.skid_rows[61]`` 54.4 ps before sign-off's mean. Registers more than
  40 ps early are delayed in groups of up to 8 behind one ``BUFx2`` (up to 4 registers) or ``BUFx4``.
- Failing setup registers are delayed to +15 ps of slack instead of +8 ps.
- The repair sizes setup to +10 ps instead of 0, since the third run's own figure of 0.0 ps came out at -9.7 ps once
  routed and extracted.

The clock session on the base database read::

    Clock: 38 leaf nets with a clock pin over 55.0 ps at the slow corner, 18 split
    Clock delays: 90 registers failing setup, 256 port registers more than 40.0 ps before the mean clock arrival of
    406.7 ps at slow (902 port registers, farthest 53.8 ps, 0 more than 40.0 ps after), 3 kept their clock,
    50 leaves, 76 groups, 91 delay buffers

The mean of 406.7 ps and the farthest register at 53.8 ps agree with sign-off's figures on the third database (407.5
and 54.4 ps). The early registers are the input skid buffer's (``u_input.skid_clk``), 17 to 22 ps wanted, 19 to 30 ps
added by one stage each. The two ``first_segment_select`` registers of lane 1 whose own launched paths fail keep their
clock (-10.4 and -37.3 ps allowed), so the repair started at -16.3 ps on 22 endpoints, as in the third run. The
setup repair reached +10.2 ps by its own figures with 33 cells resized.

A first attempt also raised the hold margin to 15 ps (``6f8f31b``). The hold repair then found 5,343 endpoints below
the margin, inserted 1,866 buffers in 3,000 iterations without ending, and stayed at -17.1 ps on a level-B slot's
scan input (``u_level_b.u_buffer.g_slot[6].data[85]/SI``). That path has 46 ps of skew at FF between two leaves of
the slot's clock (``clkbuf_4_4_0`` and ``clkbuf_4_0_0``, the latter 59 ps for 12 sinks), and the third run had
repaired it with a 10 ps margin. We stopped the stage in the repair at 22:53 UTC and ran it again with the 10 ps
margin (``6a131e6``).

The second attempt started at 22:55 UTC. Its repair read (SPEF of sign-off on untouched nets, global-route estimates on
the changed ones)::

    repaired slow  setup WNS       5.0 ps  failing endpoints      0
    repaired slow  hold  WNS      12.0 ps  failing endpoints      0
    repaired fast  hold  WNS      10.0 ps  failing endpoints      0
    Repair: 1672 cells added, 28 resized, 0 removed, 5517 nets to route

The setup repair reached +10.2 ps with 33 cells resized, and the 653 hold buffers that followed took 5 ps of it back.
The router took 45 min 32 s at 14 threads over 135,184 nets (49,120, 6,428, 4,261, 110, 9, 0 violations; peak
47.8 GB), and the database was complete at 00:15 UTC. After routing, with OpenROAD's extraction::

    after  slow  setup WNS     -10.9 ps  failing endpoints      4
    after  slow  hold  WNS      11.1 ps  failing endpoints      0
    after  fast  setup WNS     225.2 ps  failing endpoints      0
    after  fast  hold  WNS      -1.6 ps  failing endpoints      5

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - After routing (OpenROAD's extraction)
     - Third ECO run (``779b2d8``)
     - This run (``6a131e6``)
     - Repair's own figure, this run
   * - Setup at SS
     - -9.7 ps, 12 endpoints
     - -10.9 ps, 4 endpoints
     - +5.0 ps
   * - Hold at FF
     - -0.1 ps, 1 endpoint
     - -1.6 ps, 5 endpoints
     - +10.0 ps

The larger margins did not carry through routing. Between the repair's figures and the routed, extracted result the
stage lost 15.9 ps of setup and 11.6 ps of hold, against 9.7 and 10.1 ps in the third run. The loss grows with what
the repair changes, so a further margin would buy little. The stage needs a second repair on its own routed and
extracted database, with only the touched nets routed again, where the estimates cover a few nets instead of
thousands. That step has not been written or run.

Probe: a second repair against the stage's own extraction
---------------------------------------------------------

A probe script outside the repository loaded the ECO database with OpenROAD's SPEF of it (the one behind the "after"
figures above), repaired setup to 3 ps and hold to 3 ps by sizing and buffering, routed only the nets it touched,
and was to extract again. It read, before and after the repair::

    before   slow  setup WNS     -10.9 ps  failing endpoints      4
        g_lane[0].u_lane.u_heads.list_held[16]$_DFF_P_/D -10.9
        g_lane[0].u_lane.u_heads.g_compare[0].field[12]$_DFF_P_/D -1.3
    before   fast  hold  WNS      -1.6 ps  failing endpoints      5
        u_input.skid_rows[39]$_DFF_P_/D -1.6
    repaired slow  setup WNS       3.6 ps  failing endpoints      0
    repaired fast  hold  WNS       3.2 ps  failing endpoints      0
    Repair: 13 cells added, 1 resized, 32 nets touched, 205 nets to route

The setup repair resized one cell and swapped pins on two, and by its own figures gained 14.5 ps. A gain of that size
from so few changes is most likely the estimate itself: a net whose cell the repair changes is timed from then on by
the global-route estimate instead of the extraction. If so, that is the stage's error in small, paid once the nets are
routed. We have not yet compared the estimate with the extraction net by net to show it. The hold misses that OpenROAD's extraction showed are input paths into the skid registers
that the clock session had delayed.

The probe ran beside the sign-off run below at four threads. Its detailed routing of the 205 nets built the whole
design's routing data, grew to 38 GB in its first iteration and was killed by the kernel for want of memory, so it
gives no routed figures. Sign-off went on.

Sign-off on the ECO database
----------------------------

``signoff run signoff/gju.toml -D variant=eco --out build/signoff/gju -j 8 --record`` ran at ``06bbd51`` from 00:16 to
01:24 UTC. Beside it, the steps of ``make signoff`` ran one by one on the same database (``make latency``,
``scan-shift``, ``bist-netlist``, ``xcheck``, ``bist-rtl`` and ``views``, then ``check-targets`` on the sign-off
report), so that they ended with it. Every one of them passed. The sign-off verdict::

    SIGNOFF FAIL gju (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Result
     - Checks and figures
   * - pass
     - lock, design, size, structure, bench (16 of 16), placement, coverage, crossings, equiv, lvs (7 of 7), power
       (134.3 mW), grid, gatesim (24 of 24), parasitics, electrical (19 of 19), corners, macros, drc (3 of 3),
       mutants, rtl, exceptions, constrained, sdc, ir (1.65%, 11.5 mV), routing (6 of 6), goals
   * - fail, met
     - hold, +1.7 ps at FF, +18.0 ps at SS and +10.0 ps at TT, in every mode; port skew 36.7 ps against 50 ps; clock
       slew 49.3 ps at worst. Both checks failed only because the pending rows for hold and port skew matched nothing
       any more.
   * - fail, open (pending)
     - setup -10.9 ps at SS in func and mbist, 4 of 63,481 endpoints, 13.3 ps in all (``first_segment_select[10]``
       into ``list_held[16]`` in lane 0)
   * - not applicable
     - frozen, antenna, rebuilt, levels, faults, record

``make check-targets`` read TARGETS PASS: 52.22% at floorplan and 55.68% after routing, SLVT 14.66% (20,727 of
141,413 cells), 16 chains of 1,933 to 1,934 flops with every flop on a chain, latency 8 cycles, BIST 2,565 cycles.
``make scan-shift`` shifted all 16 chains, and ``make bist-netlist`` and ``make bist-rtl`` passed their 19 cases each.

The pending list now holds the setup row alone, with this run's figures. Hold and port skew are closed on this
database. The run is recorded as it ended, SIGNOFF FAIL, and no sign-off has run with the new list.
