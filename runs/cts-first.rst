First clock tree: clock-gate enables, SRAM clock loads and scan hold
=====================================================================

The first two clock-tree runs started from the placed database of ``d4596d1`` (the RTL of ``b13906f``), with the
chains stitched before the tree (``flow/scan_stitch.tcl``) and the SRAM clock pins held off the tree and hung on tree
nets afterwards (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``). ``clock_tree_synthesis`` used ``BUFx12_ASAP7_75t_L``
only, with clock wires estimated on M5. Both ran eight threads.

Clock-gate enables
------------------

Right after the tree, 3,447 endpoints failed setup at the slow corner, against 720 with ideal clocks. The worst were
the enables of the merge units' slot clock gates:

::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -184.666 | -194390.3 | -103146.8 | 3447 | g_lane\[1\].u_lane.u_merge_16.g_slot\[15\].u_slot_gate.u_icg/ENA

The tree builder puts the 258 clock gates on a tree of their own (``Clock net "clk" for macros has 258 sinks``, depth
5) and the 10,575 ungated sinks on another (depth 7 to 8), then builds a subtree of depth 3 under each gate and
balances the leaves. A gate's clock pin therefore arrives about 200 ps before the registers that launch its enable,
which is the gate's own delay plus its subtree. A trial tree with larger sink clusters (40 sinks, 40 um) left the
gated subtrees at depth 3 and changed nothing. Swapping the gates from ``ICGx2_ASAP7_75t_R`` to
``ICGx3_ASAP7_75t_L`` (``flow/cts_pre.tcl``) took the worst enable from -185 to -162 ps.

The first run's repair then stalled at -44.3 ps after 220 moves, on the lane head array's compare path, and ran on
without changing slack. It was stopped. The second run bounds setup repair and runs hold repair on its own:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - After the tree (slow corner, placement parasitics)
     - Setup WNS, ps
     - Setup TNS, ns
     - Failing endpoints
   * - Before repair
     - -162.0
     - -102.0
     - 3,430
   * - After setup repair (822 resized, 77 buffers, 45 minutes)
     - -17.3
     - -0.26
     - 44

SRAM clock loads and hold
-------------------------

Hold repair found 11,108 endpoints failing at the fast corner, inserted 12,431 buffers and stopped at -75.7 ps
(``RSZ-0064``). A fast-corner report of the result (``4_cts.odb``, placement parasitics) shows the cause on the worst
path, a scan hop:

::

     2    1.3   14.3   29.8  260.2 v g_lane[1].u_lane.queue_second_row[29]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
    20   93.3   30.9   23.0  254.8 ^ clkbuf_6_47__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
    13   10.1   15.3   77.3  332.1 ^ clkbuf_leaf_622_clk_regs/Y (BUFx12_ASAP7_75t_L)
                             -66.3   slack (VIOLATED)

Each SRAM clock pin loads 25 fF, and ``flow/cts_post.tcl`` had hung the pins straight on tree nets. The net of
``clkbuf_6_47`` carried both clock pins of staging macro 1 (93 fF in all), so every leaf below it arrived about 80 ps
late, and paths into those leaves failed hold while paths out of them failed setup. The dimension input's registers
(``u_dim_input.in_beat``, -49 ps hold from the port) and level-B bank 2's write data (-43 ps) sit under such nets too.
The second cause is the chain order. The chains were stitched before the tree, so neighbours in a chain often hang on
different leaves, and every such hop needs as much hold margin as the skew between them.

Fixes for the next tree, in ``flow/cts_post.tcl`` and ``flow/scan_stitch.tcl``:

- Each SRAM clock pin gets a ``BUFx4_ASAP7_75t_L`` of its own beside it, fed from the tapped tree net, so the tree
  keeps its loads. The buffer's 20 ps comes off the tap's target arrival.
- The chains are stitched after the tree, with flops on one clock leaf following each other. The bands, the chain
  lengths, the APB flops, the lockup latch and the synchronizer pairs stay as before.

``make clock-report`` on that database (slow corner, placement parasitics, after repair) shows the same thing from
the tree's side. The SRAM pins came out 3 to 32 ps ahead of their registers rather than 50, and four pins behind
them (``g_ram_a[4]``, ``g_ram_a[5]`` and both staging macros' ``rclk``, -27 to -47 ps), because each pin's 25 fF slowed
the very net it was hung on:

::

    region         sinks    min ps   mean ps    max ps  skew ps
    channel 0       1397     426.4     458.5     480.4     54.0
    channel 1       1867     410.5     454.1     484.0     73.5
    channel 2       2235     404.1     458.7     498.2     94.1
    channel 3       1435     417.2     456.3     490.2     72.9
    south 0         4971     414.2     445.6     466.8     52.5
    south 1         7001     399.4     432.2     470.7     71.3
    south 2         7021     398.9     428.1     479.2     80.3
    south 3         4928     407.6     447.6     526.6    119.0
    all            30855     398.9     441.4     526.6    127.7

The report lists one clock pin of each staging macro (``rclk``), because the timer returns one clock pin per register.

Third tree
----------

The third run (``e25ef69``, the same placement) put a ``BUFx4_ASAP7_75t_L`` beside each SRAM clock pin before the
tree, fed it after the tree from a net chosen 70 ps ahead of the interface registers, and stitched the chains with the
flops of one clock net together. Setup repair ended where the second run's did; hold repair had a seventh of the work
and finished with margin:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After repair (slow setup, fast hold, placement parasitics)
     - Second tree (``9fe37cb``)
     - Third tree (``e25ef69``)
   * - Setup WNS, TNS, failing endpoints
     - -17.3 ps, -0.26 ns, 44
     - -17.3 ps, -0.21 ns, 59
   * - Hold endpoints failing before hold repair
     - 11,108
     - 1,649
   * - Hold buffers, hold WNS after repair
     - 12,431, -76.0 ps
     - 4,995, +4.9 ps
   * - Instances (taps left out), cell and macro area
     - 143,024, 35,292 um2
     - 135,604, 34,751 um2
   * - Core-clock skew, all registers (``make clock-report``)
     - 127.7 ps
     - 102.2 ps

The SRAM clock pins still do not lead their registers by 50 ps. ``make clock-report`` gives leads of 5 to 25 ps for
twelve pins and lags of 1 to 70 ps for six, the worst at ``g_ram_b[2]`` (pin at 536.6 ps, registers at 466.3 ps).
The tap is chosen by the arrival at its driver's output, but the buffer hangs at the far end of a leaf net that also
drives its own registers, 31 um away in that case, and the wire and the buffer's slow input add about 130 ps. The next
tree should pick the tap by the arrival at the buffer's own input, measured after connecting it, or drive each SRAM
buffer from a branch net higher in the tree.

The database of the second run (``4_cts.odb``, 143,006 cells with the hold buffers) went on to routing as it was, so
that the first routed database and a whole sign-off run would show every other class of miss. That routing was stopped
(``runs/route-first.rst``), and the third tree goes on to global routing instead.
