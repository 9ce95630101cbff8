Floorplan
=========

The block is a 3:2 rectangle with its long side south. The 16 run-store macros fill the north in two rows, level A
against the north edge and level B below it, and the logic between and below them follows the data flow. Every wide
bus enters and leaves through the south edge, so the logic that touches pins sits in the south band, and the lane
logic that serves the macros sits in four channels between them. The two staging macros stand at the east end of the
south band, above the dimension pins. The scripts in ``flow/`` derive every figure below from the netlist and find
every object by query, so a new netlist gets a new floorplan without edits.

Outline
-------

``flow/floorplan.tcl`` runs before the floorplan is initialized. It adds up the synthesized standard cells, counting
each flop at the size of its scan twin (``SDFHx1`` is 1.35 um wide against 1.08 um for ``DFFHQNx1``), and the macros,
and sizes the core so that they fill 52% of it with a width-to-height ratio of 1.5:

- core area ``A = (cells + macros) / 0.52``
- core width ``W = sqrt(1.5 A)``, rounded to 0.432 um (a common multiple of the 0.054 um site and the 0.048 um M5
  pitch)
- core height ``H = W / 1.5``, rounded to 2.16 um (a common multiple of the 0.27 um row and the 0.048 um M4 pitch)
- a margin of 2.16 um between core and die on every side, so rows and tracks keep the same grid as the core origin

The outline is never narrower than eight macros and four 30 um channels (253.8 um), nor lower than the two macro rows
and the staging stack with 14 um of rows above and below it (181.4 um). The script widens it and says so when the
netlist is too small for that, and the utilization check then fails.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity (``LANES = 2``, commit ``b13906f``)
     - Value
   * - Standard cells, flops at scan size
     - 125,164 cells, 21,233 um2
   * - Macros (16 x 702.2 um2, 2 x 280.9 um2)
     - 11,798 um2
   * - Core, width x height
     - 308.880 x 205.200 um (ratio 1.505)
   * - Die
     - 313.200 x 209.520 um
   * - Starting utilization
     - 52.1%

Macro rows and channels
-----------------------

All signal pins of ``fakeram_256x64`` (16.72 x 42.0 um) are on its west edge on M4, so each row runs as four pairs
around four channels. A macro in ``MY`` has its pins on the east, one in ``R0`` on the west, and the pairs abut back to
back, so every pin faces a channel and no sliver of rows lies between two macro backs. The macros at the west and east
ends are flush with the core edge, and level A is flush with the north edge. Level B sits 0.048 um, one M4 track,
below level A. The pin ``rd_out[0]`` lies 0.048 um above the macro's lower edge, and with the rows abutted it came
within 0.048 um of the M4 blockage of the level-B macro below, where M4 keeps 0.072 um from wide metal. The seventh
run's detailed routing ended with exactly those eight spacing violations, one at each level-A macro
(``runs/route-seventh.rst``).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Channel
     - West side (``MY``)
     - East side (``R0``)
     - Lane owning the level-A banks
   * - 0
     - ``g_ram_a[0]``, ``g_ram_b[0]``
     - ``g_ram_a[1]``, ``g_ram_b[4]``
     - lane 0
   * - 1
     - ``g_ram_a[2]``, ``g_ram_b[1]``
     - ``g_ram_a[3]``, ``g_ram_b[5]``
     - lane 0 (lane 1 at four lanes)
   * - 2
     - ``g_ram_a[4]``, ``g_ram_b[2]``
     - ``g_ram_a[5]``, ``g_ram_b[6]``
     - lane 1 (lane 2 at four lanes)
   * - 3
     - ``g_ram_a[6]``, ``g_ram_b[3]``
     - ``g_ram_a[7]``, ``g_ram_b[7]``
     - lane 1 (lane 3 at four lanes)

Lane ``i`` owns ``2 x 4 / LANES`` consecutive level-A banks, so at two lanes it faces two channels. Level-B bank ``c``
of both sets (``g_ram_b[c]`` of set 0 and ``g_ram_b[4+c]`` of set 1) faces channel ``c``. The script places banks by
index and does not depend on ``LANES``.

The channels take all the width that the macros leave, ``(W - 8 x 16.72) / 4``, which is 43.78 um for this netlist.
What a channel must hold comes from the hierarchical synthesis of the same RTL (``make synth-units``), as half of one
lane's merge logic and four macro interfaces:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Content of one channel
     - Area, um2
   * - Half a segment buffer
     - 1,403
   * - Half a head array
     - 855
   * - Half a read forecast
     - 264
   * - Half the lane control
     - 150
   * - Four macro interfaces (collar, test multiplexer, read register)
     - 173
   * - Sum, flops at scan size (about 7% more)
     - about 3,040

At 60% density that is 5,070 um2, or 60 um over the 84 um height of the two rows. The 43.8 um channel, less 1.08 um of
halo on each side, offers 3,500 um2 of rows, which holds about 2,100 um2 at 60%. The channels are therefore a third too
narrow for all of their lane logic at the 52% outline, and about 900 um2 a channel must sit in the band just below
level B. Widening the channels to 60 um would take the outline to about 375 um and the utilization to about 35%, so
we keep the outline and let the lane logic overflow downward, where it stays next to its macros' pins. The placer
does so on its own: at ``b13906f`` it put 39% to 46% into the channels and the rest of the lane logic in the band
under level B (``runs/place-third.rst``). The serial merge stages of formation (1,381 um2 per lane) go to the south
band in any case. At four lanes the outline was
367.6 um wide and the channels 58.5 um, which fitted their content at about 64%.

The two ``fakeregfile_128x64`` staging macros (8.36 x 33.6 um) stand one above the other, flush with the east edge, in
``R0`` so that their pins face west toward the dimension input and the join. The stack sits midway up the south band
on the 2.16 um grid (25.92 um of rows below it and 28.08 um above with this outline), and the script stops if either
gap falls under 14 um, so the rows beside it are never too short for a tap.

Placement runs with ``place_macro``, which puts each macro on the manufacturing grid and on the track grid, and then
marks it ``FIRM``. Macro origins fall on multiples of 0.048 um in y, so the M4 pins lie on M4 tracks.

Halos, rows and taps
--------------------

- Rows are cut 1.08 um around every macro (``MACRO_ROWS_HALO_X`` and ``_Y``), which keeps standard cells clear of
  the macro pins and obstructions. ``scripts/check_floorplan.tcl`` checks that no placed cell other than a tap comes
  within that halo.
- ``TAPCELL_ASAP7_75t_L`` is placed at both ends of every row and every 25 um along it (the platform's script). The
  kit's limit, which sign-off checks, is 30 um from any cell to a tap along both wells.
- By construction no row segment beside a macro is shorter than 14 um: the channels are far wider, the staging stack
  keeps 14 um on both sides, and the macros abut back to back, with the two rows one M4 track apart.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Edge
     - Order
     - Layer
     - Pitch (this outline)
   * - South
     - west to east: ``res_data[0..255]``, ``res_valid``, ``res_ready``, ``res_last``, ``probe_data[0..255]``,
       ``probe_valid``, ``probe_ready``, ``probe_last``, ``dim_data[0..127]``, ``dim_valid``, ``dim_ready``,
       ``dim_last``
     - M5
     - 649 pins over ``W - 2`` um, 0.474 um
   * - West
     - north to south, starting 2 um below level B: APB (``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``), ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``,
       ``scan_in[0..15]``, ``scan_out[0..15]``
     - M4
     - 119 pins, 0.99 um

``flow/pins.tcl`` builds both lists from the ports by query, places each pin on a track of its layer, and stops if any
port is left without a position. The north and east edges carry no pins. No signal pin is above M7.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 28 15 15 15 15

   * - Layer
     - Use
     - Width, um
     - Spacing, um
     - Pitch, um
     - Offset, um
   * - M1, M2
     - rails on the rows
     - 0.018
     -
     - 0.54 (pair)
     -
   * - M5
     - vertical straps over the rows
     - 0.120
     - 0.072
     - 12.96
     - 1.08
   * - M5
     - vertical straps over the macros (macro grid)
     - 0.120
     - 0.072
     - 4.32
     - 1.08 from the macro
   * - M6
     - horizontal straps
     - 0.288
     - 0.096
     - 4.32
     - 1.08
   * - M7
     - vertical straps, block supply pins
     - 0.544
     - 0.544
     - 10.8
     - 2.7

The macros block M1 to M4 only, and their ``VDD`` and ``VSS`` pins are M4 stripes across the whole macro. A macro grid
draws its own M5 straps over each macro at 4.32 um and joins them to the macro's M4 stripes and to the M6 straps. Vias between M6 and M7 use a cut pitch of
0.08 um, because the default array puts cuts 34 nm apart and the rules ask for 45 nm. Nothing of the block is drawn on
M8 or M9, which belong to the chip grid, and the M7 straps are where the chip's M8 straps land. Static IR drop is judged
with feed points where an assumed chip M8 strap pair every 25 um crosses the M7 straps (VDD at 12.5 um plus steps of
25 um, VSS 1.6 um above it). ``make power-sources`` writes them from the floorplan database to
``signoff/gju.sources.toml``, 232 for each rail.

M5 strap pitch
~~~~~~~~~~~~~~

Every crossing of an M5 strap with a row rail of its net carries a stacked via from M2 to M5, with landing pads on M3
and M4. At the first pitch of 4.32 um that is a stack every 4.32 um along every rail, and the detailed router's first
pass left its shorts and V3 cut-spacing faults on exactly those layers (``runs/route-fourth.rst``). We therefore set
the pitch from the drop budget instead.

- The limit is 2.5% of 0.7 V, 17.5 mV. We keep 5 mV of it as margin, so the grid is designed for 12.5 mV.
- The whole sign-off run measured 9.0 mV (1.28%) on the 4.32 um grid with the bench workload's 133.6 mW, of which
  80.5 mW is the SRAMs' typical-only figure (an estimate).
- The logic draws 53.1 mW over 51,585 um2 of rows, 1.03 uW/um2 on average. We take three times that as the local
  peak, 4.4 uA/um2 at 0.7 V. A rail of one net serves 0.54 um of rows, so it carries 2.4 uA per um.
- A rail fed from both ends by straps ``P`` apart drops ``I' r P^2 / 8``, with ``r`` = 46 ohm/um for the 0.018 um M2
  rail alone (the M1 rail beside it is left out). Each stack feeds ``I' P`` through three single cuts of 17 ohm.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - M5 pitch, um
     - Rail, mV
     - Stacked via, mV
     - Added to the measured 9.0 mV
   * - 4.32
     - 0.26
     - 0.52
     - 0
   * - 8.64
     - 1.02
     - 1.05
     - 1.3
   * - 12.96
     - 2.30
     - 1.57
     - 3.1
   * - 17.28
     - 4.08
     - 2.09
     - 5.4

12.96 um, three M6 pitches, is the widest pitch that stays within 12.5 mV (about 12.1 mV), and it cuts the stacks
to a third. Over the macros the straps keep 4.32 um, because the 8.36 um staging macros would otherwise get no strap,
and the SRAMs draw most of the power.

OpenROAD's own analysis (``flow/probe/ir.tcl``, vectorless activity at TT, 76 mW, feeds every 25 um on the M7 straps)
set the two grids against each other on the placement of ``499bcd0``: the worst drop went from 3.86 to 5.00 mV, a
factor of 1.30, which put the sign-off figure near 11.7 mV (1.67%). Sign-off has since measured 11.5 mV (1.65%) on
the routed block (``27b483c``, ``runs/vt-eco.rst``). The grid's vias fell from 75,542 to 29,198 on ``VDD``. With 8.64 um and no macro straps the worst drop was at the
staging macros (6.55 mV), which is why the macro grid keeps its own straps.

Routing layers
--------------

Signals route on M2 to M7 (``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``) and clocks on M4 to M7. Clock wires are
estimated with M5 resistance and capacitance (``flow/rc.tcl``).

Scan flops
----------

Right after the floorplan, ``flow/scan_swap.tcl`` replaces every ``DFFHQN`` and ``DFFLQN`` by the ``SDFH`` or ``SDFL``
of the same drive and Vt. Both kinds have only a ``QN`` output, so the logic is unchanged. ``SE`` goes to the
``scan_en`` port net and ``SI`` to ``VSS``, which the timer reads as a constant 0, until the chains are stitched. The
script lists any sequential cell without a scan twin. Synthesis never uses ``DFFHQx4``, which has none.

Scan chains
-----------

``flow/scan_stitch.tcl`` stitches the chains on the placed database, just before the clock tree is built. There are 16
chains, each from ``scan_in[i]`` to ``scan_out[i]``, and they differ in length by one flop at most.

- The core-clock flops are sorted from south to north and cut into 16 bands of equal length. Inside a band, the flops
  behind one clock gate follow each other, so that a hop seldom crosses from one gated subtree to another, where the
  skew between neighbours is largest. The gated nets are visited in columns 2.16 um wide by their centres, up one
  column and down the next, eastward through the southern half of the band and back westward through its northern
  half, and the flops of each net in the same way. The flops of one clock net stay in one half: the nets are taken by
  their mean height from the south until half of the band's flops are in, and a band of one clock net is split by each
  flop's height. This order cut the hold buffers of the scan hops from 12,431 to
  4,995 but added about 320 mm of wire against a plain serpentine (``runs/route-first.rst``).
- Both ends of a chain are near the west edge, where the scan ports are. With the chain ending at the east end of its
  band, the functional-mode ``scan_out`` budget of 400 ps failed on the northern chains by up to 45 ps
  (``runs/route-fifth.rst``), and repeaters along a 470 um return path still left -24 ps. Ending on the way back
  leaves 18 repeaters in all, on both sides, and at least 158 ps of slack on every ``scan_in`` and ``scan_out`` path
  at placement (ideal clocks, ``3_place.odb`` of ``8af5fae`` stitched by the current script). The scan hops then add
  up to 255.7 mm, against
  257.3 mm for chains that end at the east end of their band. A first fold that split the band by the height of
  each flop, not of each clock net, cut gated groups in two and came to 335.0 mm; the sixth run was stitched that
  way (``runs/route-sixth.rst``).
- In the functional and MBIST modes the scan ports carry port budgets, so each chain's first and last flop is a port
  register, which sign-off wants within 50 ps of the mean clock arrival. On the seventh run chain 5 started on a row-store
  flop behind its slot's clock gate, 76 ps after the mean at SS (``runs/route-seventh.rst``). Each chain therefore starts
  and ends on a flop whose clock pin reaches its port through buffers only. The nearest such unit of the same size trades
  places with the unit at each end, from another band where needed, since some bands have no ungated flop near their
  west end. On the placement of the current floorplan (``3_place.odb`` of ``513fe50``) the unchanged order left 15 of
  16 chains with a gated end and the new one none, for 0.2% more hop wire (254.9 mm), 14 port repeaters and at least
  155.3 ps of setup and 23.9 ps of hold slack on every scan port (SS, ideal clocks). The arrivals themselves are only
  known once a tree is built.
- The 51 APB-clock flops lead the chain of the band at their mean height. A ``DLLx1`` lockup latch on ``pclk``, open
  while the clock is low, follows the last of them and feeds the first core flop. It holds the APB flop's bit through
  the core clock's rising edge, so the two trees may be skewed by up to half a shift period.
- A synchronizer's second stage always follows its first stage in the chain. A first stage therefore never ends a
  chain, and its output reaches no flop but its own second stage.
- ``SDFH`` has only ``QN``, so every flop inverts the shifted data. A ``BUFx4`` at the port drives each ``scan_out``
  pin, on a net of the port's name, and where the last flop is more than 100 um away, repeaters at most 100 um
  apart carry its output there. The ``scan_in`` side has the same repeaters toward a distant first flop. The spacing is near the delay optimum of a ``BUFx4`` on the estimated signal wire
  (about 130 um at 32 ohm and 0.17 fF per um), a little shorter for wire on M2 and M3. A ``BUFx2`` at each
  ``scan_in`` port drives the chain's first flop.

The order of every chain goes to ``build/flow/scan_chains.txt`` (chain, position, clock, instance), which the shift
simulation reads. The first stitching gave 10 chains of 1,932 flops and 6 of 1,931 (30,906 flops in all).

Clock tree
----------

The tree is built after placement by the flow's ``clock_tree_synthesis`` from the ``clk`` pin on the west edge, with
``BUFx12_ASAP7_75t_L`` only and clock wires estimated on M5. The tool builds its own H-tree from that root, with the
258 clock gates on one branch and the ungated registers on another, and balances the leaves. It does not build the
trunk into the south band with one branch per channel that the plan drew, and we have not built that trunk by hand.
The builder chooses its own leaf clusters. With them, a few leaves of the level-B slots spanned about 54 x 49 um,
and their clock pins went up to 80.7 ps of slew at TT against the 60 ps limit (``runs/route-seventh.rst``). A bound
of 16 sinks within 24 um on every leaf was tried and stopped during the repair after the tree, before its slew was
measured (``runs/route-eighth.rst``). The ECO stage splits the leaves that stay over the limit on the routed block.

- Before the tree, ``flow/cts_pre.tcl`` stitches the chains, takes the 20 SRAM clock pins off ``clk`` so that the
  tool does not give them a tree of their own, and puts a ``BUFx4_ASAP7_75t_L`` beside each, because a pin loads
  25 fF. It also swaps every clock gate to ``ICGx3_ASAP7_75t_L``. A gate's clock pin arrives a gate delay and a subtree
  ahead of its registers, so its enable path has the least time in the block.
- After the tree, ``flow/cts_post.tcl`` feeds each SRAM clock buffer from the ungated tree net within 60 um whose
  arrival is nearest to 70 ps before the mean arrival at the registers within 30 um of the pin, so that the pin
  itself leads by about 50 ps once the buffer's 20 ps is counted. It then reads the SDC again, so that port budgets
  count from the registers' mean arrival, and repairs setup and hold at both corners.

``make clock-report`` (``flow/clock_report.tcl``) gives the insertion delay and skew per channel and per quarter of
the south band at the slow corner, and each SRAM clock pin's lead over its registers. ``runs/cts-first.rst`` records
the first trees, and ``runs/clock-second.rst`` compares this trunk with the builder's own tree on one placement.

Designed trunk
~~~~~~~~~~~~~~

``flow/clock_tree.tcl`` holds a designed trunk for the core clock, which is not in the flow yet: the hooks do not
call it, and every database so far has the tool's own tree. ``runs/clock-second.rst`` set it against that tree on one
placement, before repair. It brings every clock pin under the 60 ps slew limit at TT and gives every SRAM clock pin a
lead of 39 to 64 ps at SS, but its skew at SS is 112 ps against 98 ps and setup enters repair at -86.6 ps against
-46.4 ps. Its full stage with repair ended at -90.0 ps against -20.5 ps, with 2,716 hold buffers against 4,905, so it
goes into the flow only once its setup cost is removed. As written,
it works as follows.

The script builds the trunk before the tool's tree builder runs, and the builder builds only the leaves below it. The script places every trunk buffer (``BUFx16f_ASAP7_75t_L``) from the
macro positions that it finds by query:

- a root buffer at the ``clk`` pin on the west edge, and repeaters along the pin's row and up to the middle of the
  south band, with no wire longer than 60 um;
- a centre driver midway between channels 1 and 2, which drives a west and an east driver one channel pitch
  (77.2 um) away;
- a column driver under each channel, midway up the south band, 38.6 um from its west or east driver;
- in each column, a branch buffer at the channel mouth, 2 um below level B, which drives the channel's tap, and two
  south taps that split the band under the column at half its height.

That gives 12 taps, one per channel and two per column of the south band. Every register and clock-gate clock pin on
``clk`` moves to the tap of the tile that holds it. The tree builder then gets the 12 tap nets and the 258 gated nets
(``-clk_nets``), with leaf clusters of at most 16 sinks within 24 um. A gated net must be listed, or the builder
leaves it without a tree. The pclk net is listed too, so that its tree is built as before.

- Before the tree, ``flow/cts_pre.tcl`` stitches the chains, takes the 20 SRAM clock pins off ``clk``, puts a
  ``BUFx4_ASAP7_75t_L`` beside each because a pin loads 25 fF, swaps every clock gate to ``ICGx3_ASAP7_75t_L``, and
  then builds the trunk.
- After the tree, ``flow/cts_post.tcl`` runs three steps of the same script. Leaf buffers more than 12 um from the
  middle of their registers move there, because the builder can leave one at its branch point, pushed out of a
  macro, 45 um from the level-B slot registers that it drives. The builder balances nothing across listed nets, since
  it finds no clock path from them (``CTS-0179``), so the script measures the mean arrival of every group at the slow
  corner (the registers behind one gate, or the ungated registers of one tap) and puts ``BUFx2_ASAP7_75t_L`` stages
  of about 23 ps ahead of the early gates, the early ungated subtrees and the early taps, correcting the counts in
  three passes. Last, each SRAM clock buffer is fed from the branch net ahead of its nearest tap through enough delay
  stages to give its pin the lead derived below.
- The post step then delays the pclk root (``doc/constraints.rst``), reads the SDC again so that port budgets count
  from the registers' mean arrival, and repairs setup and hold at both corners.

SRAM clock lead
~~~~~~~~~~~~~~~

Each SRAM clock pin is fed ahead of its interface registers, the core registers within 30 um of the pin. The macro
Liberty gives the same figures at every slew and load: 50 ps of setup and 50 ps of hold on every input, and 218 ps
from clock to read data. It is a typical view only, which the SDC derates by 10%. The scan flop ``SDFHx1_ASAP7_75t_L``
takes 36 to 44 ps from clock to output at FF and 69 to 85 ps at SS (20 to 40 ps of slew, 3 to 6 fF), with a setup of
about 20 ps and a hold under 10 ps. With the SRAM pin ``L`` ahead of its registers:

- Write hold at FF. An input changes 34 ps after the register's clock at the earliest (0.95 derate) and must hold
  50 ps plus 8 ps of uncertainty after the SRAM's clock, so the slack is about ``L - 24`` ps before the test
  multiplexer's few ps. Every one of the 1,344 SRAM inputs fails without a lead, and each then needs hold buffers in
  the channel.
- Read hold at FF. Read data changes 196 ps after the SRAM's clock (218 ps at 0.90), and the read register holds
  for under 20 ps with uncertainty, so the slack is about ``178 - L`` ps.
- Read setup at SS. Read data arrives 240 ps after the SRAM's clock (218 ps at 1.10), so every ps of lead is a ps
  more for the read path into the join and the merge levels.
- Write setup at SS. An input arrives about 140 ps after its register's clock, against ``920 - L`` ps, so it does not
  bind.

The lead must therefore lie between about 25 ps and 170 ps at FF, and the read paths gain from a longer one. The
flow sets it at the slow corner, and the lead shrinks from SS to FF along with the delay stages that make it. We take
50 ps at SS, which the script meets within about half a delay stage (12 ps). On the trunk of
``runs/clock-second.rst`` that gave 39 to 64 ps at SS and 32 to 52 ps at FF, so by the estimate above the write
hold keeps at least 8 ps without hold buffers and the read hold over 120 ps. A longer lead would give the read paths more time, at the
cost of more delay stages per macro.

Checks
------

``make check-floorplan`` (``scripts/check_floorplan.tcl``) holds the floorplan and placed databases and the flow
settings to these rules, and fails on any miss:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - Starting utilization
     - cells (no taps) and macros over the core in the floorplan database, 52% within 1.0 point
   * - Aspect
     - core width over height 1.5 within 0.01
   * - Orientation
     - level A ``MY`` for even banks and ``R0`` for odd ones, against the north edge; level B ``MY`` for banks 0 to 3
       and ``R0`` for 4 to 7; staging ``R0``
   * - Channels
     - no macro within 20 um in front of any run-store macro's pins, and no pins against the core edge
   * - Keep-outs
     - no placed cell other than a tap within 1.08 um of a macro
   * - Pins
     - the south list on the south edge in order, the west list on the west edge below the macro rows, all on M4 to
       M7
   * - Layers
     - ``MIN_ROUTING_LAYER = M2`` and ``MAX_ROUTING_LAYER = M7`` in ``flow/config.mk``, no shape or pin on M8 or M9
   * - Scan flops
     - no plain flop left, and every scan flop's ``SE`` reaches ``scan_en`` through buffers only
