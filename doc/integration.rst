Integration notes
=================

The accelerator carries eight copies of ``gju``, one per memory channel, each hardened flat. The block is a hard macro
of 313.2 x 209.52 um with its wide buses on the south edge and its control pins on the west edge. These notes list
what the chip must provide and what it can rely on. Ports and registers are specified in ``interface.rst``, and the
views that we hand over are built by ``make views`` (``flow/views/README.rst``).

The block passes sign-off. Figures below name the run that produced them, and most come from the sign-off run.
"The sign-off run" is ``make signoff SIGNOFF_FLAGS=--record`` at commit ``27b483c``, which ran ``signoff run
signoff/gju.toml -D variant=vt`` on the threshold-voltage database of the ninth run (``runs/vt-eco.rst``) and ended
SIGNOFF PASS with 28 checks passed and none pending. At SS, setup is met by +0.33 ps on an input port path and by
5.5 ps on internal paths. Hold is met by +1.7 ps at FF, and port skew is 36.7 ps against 50 ps. ``make views`` ran in
the same ``make signoff``, built every view below from that database and read each one back. The run reused a build
folder, so release 1.0, which needs the same run from a clean clone, has not been made.

Query spine
-----------

- The probe, dimension and result buses leave through the south edge in the spine's order, west to east: results,
  probe, dimension, each bus LSB first with its handshakes after its data.
- Neither stream's sender may wait for the other stream to be accepted.
- After a core reset of the block alone, the spine restarts both streams at a run and table boundary: the first probe
  beat after the reset opens a run, and the first dimension beat opens that run's table. Rows in flight when the reset
  took effect are lost, and the spine must send their runs again if it needs them.

Configuration
-------------

- APB3 on ``pclk`` from the chip's configuration network, asynchronous to ``clk``. An access takes a few ``pclk``
  cycles because it is carried out in the core clock domain.
- BIST is started over APB and is accepted only while the block is empty. Software should stop both streams and wait
  for ``STATUS.BUSY`` to fall before starting it. The run, its register sequence and its result are described in
  ``control_and_test.rst`` (sections "BIST controller" and "Running BIST over APB").

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Port
     - Frequency
     - Notes
   * - ``clk``
     - 1.0 GHz
     - Core clock. It enters on the west edge and feeds the block's own tree, whose latency is in the timing models
       (``max_clock_tree_path`` of ``clk``).
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous to ``clk``. It must be at least four times slower than ``clk``, because the handshake
       relies on it after an APB reset (``control_and_test.rst``).
   * - ``rst_n``
     - async
     - Core reset, active low. Asserted and released through a two-flop synchronizer on ``clk``.
   * - ``presetn``
     - async
     - APB reset, active low. Asserted and released through a two-flop synchronizer on ``pclk``.

Each reset may be asserted and released at any time, alone or with the other. A reset takes effect at the second
rising edge of its clock after the pin falls, and ends at the second rising edge after the pin rises. The reset pins
are asynchronous, so the chip owes them no timing. Inside the block, the path from each reset pin to its synchronizer
is bounded by one core period.

Port budgets
------------

The block was closed against the budgets below, counted from the mean clock arrival at its own registers, not from
the ``clk`` pin. Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to see 5 fF, in
every mode. The same figures stand in ``constraints/gju_ports.sdc`` and in the ``[[timing.port]]`` entries of
``signoff/gju.toml``.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Ports
     - Clock
     - Input, max
     - Output, max
     - Modes
   * - ``probe_data``, ``probe_valid``, ``probe_last``, ``res_ready``
     - ``clk``
     - 450 ps
     -
     - all
   * - ``dim_data``, ``dim_valid``, ``dim_last``
     - ``clk``
     - 500 ps
     -
     - all
   * - ``res_data``, ``res_valid``, ``res_last``, ``probe_ready``, ``dim_ready``
     - ``clk``
     -
     - 400 ps
     - all
   * - APB inputs and outputs
     - ``pclk``
     - 5.0 ns
     - 5.0 ns
     - all
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 500 ps
     - 400 ps
     - ``func``, ``mbist``
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 3.0 ns
     - 3.0 ns
     - ``shift``

An input budget of 450 ps means that the spine's register launches the beat and the wire delivers it to the pin
within 450 ps of the mean arrival of ``clk`` at the block's registers, which leaves the block the rest of the cycle. An
output budget of 400 ps is what the spine's wire and register setup may take before the next edge, so the block
delivers each output within 600 ps, less 30 ps of uncertainty. Every minimum delay is 0: an input may change as soon
as the clock edge has reached the block's registers, and an output may change at that edge, so the chip must meet
hold at its own registers with no help from the block. Uncertainty is 30 ps for setup and 8 ps for hold, and on-chip
variation is a derate of 5% on every cell and net (10% on the SRAM macros).

The timing models give the block's own setup, hold and clock-to-output from the ``clk`` pin, with the block's clock
latency inside each arc, so a top level that reads them needs no correction for the latency. The SDC views carry the
budgets against an internal register (``-reference_pin``), which serves a flat top-level analysis only.

Port timing of the final database
---------------------------------

``make views`` compares the timing models with flat timing of the netlist and SPEF at the same corner, with the same
propagated clocks, ideal inputs and no derate or uncertainty on either side (``flow/views/compare.tcl``). It writes
``build/views/gju_model_check_<corner>.csv`` with the input setup and hold requirement of ``probe_data[0]``,
``probe_valid``, ``dim_data[0]``, ``dim_valid`` and ``res_ready``, and the clock-to-output of ``res_data[0]``,
``res_valid``, ``res_last``, ``probe_ready`` and ``dim_ready``. The figures are taken from the ``clk`` pin, as the
models state them, and show how far a top level that reads the models lands from flat timing.

On the threshold-voltage database of the ninth run (``make views`` in the sign-off run at ``27b483c``) the models
matched every input's setup and hold requirement to 0.0 ps at all three corners. The latest clock-to-output was
within 14.5 ps of flat timing at slow, 9.3 ps at typical and 6.8 ps at fast. The models give the same figure as the
earliest, which was up to 197.5 ps (slow), 148.1 ps (typical) and 119.2 ps (fast) later than flat timing, each on
``probe_ready``. The ninth run's ECO database gave the same figures (``06bbd51``, ``runs/route-ninth.rst``), and the
third ECO database of the eighth run gave 0.0, 14.4 and 198.9 ps at slow (``runs/route-eighth.rst``).

The sign-off run times the port paths flat against the budgets above. The worst input path, ``probe_data[104]`` into
``u_input.stat_reserved[1]``, meets setup at SS by +0.33 ps, which is also the block's worst setup slack. The outputs
meet setup at SS by +116.1 ps (``dim_ready``) and hold at FF by +45.4 ps (``res_data[166]``). Hold at the inputs is
not quoted on its own, but no path of the block has less than +1.7 ps at FF. No run has quoted the port margins as
the Liberty models state them.

Two properties of the models matter for hold at the top:

- A clock-to-output arc has one table, the latest path at its corner. The earliest path to the same port can be much
  shorter, and the model does not show it. The comparison gives the difference for each port listed above. Hold
  at the chip's registers that take ``res_*``, ``probe_ready`` and ``dim_ready`` must be checked against the fast
  corner's model less that difference, or in flat timing.
- The models leave out derates and uncertainty, which the top level applies in its own session.

Scan and test
-------------

The block has 16 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``. Stitching in the eighth run made chains
of 1,933 to 1,934 flops. In the sign-off run ``make check-targets`` read the same lengths on the threshold-voltage
database, and ``make scan-shift`` shifted all 16 chains on its netlist.

``make views`` writes the chains of the database as a DEF ``SCANCHAINS`` section (``build/views/gju_scan.def``, from
``flow/views/scan_def.tcl``), which a DFT tool reads with the netlist. The script first checks every link of every
chain in the database against the chain file that stitching wrote.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Phase
     - ``test_mode``
     - ``scan_en``
     - Notes
   * - Functional
     - 0
     - 0
     - Both held low in the chip's functional use.
   * - Shift
     - 1
     - 1
     - Both clocks at 100 MHz from one tester source, in phase.
   * - Capture
     - 1
     - 0
     - Every clock gate is open, so a capture pulse clocks every flop. ATPG pulses ``clk`` and ``pclk`` in separate
       capture cycles.

- In ``test_mode`` both reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` act on the flops directly. The
  tester must hold them high during shift.
- Every scan flop (``SDFH``) has only an inverting output, so the shifted data inverts at every flop. The DEF names
  ``SI`` and ``QN`` as the scan pins, and the DFT tool takes the inversions from the netlist.
- One chain starts with the 51 ``pclk`` flops and crosses to ``clk`` through a ``DLLx1`` lockup latch, which the DEF
  lists with ``BITS 0``. No record of the eighth run names the latch or its chain. Both are in the scan DEF that
  ``make views`` writes.
- Buffers at the ``scan_in`` ports and repeaters before the ``scan_out`` ports are not chain elements.

Power and the chip grid
-----------------------

The block's supply pins are its M7 straps, one per rail every 10.8 um (0.544 um wide), running north to south over the
whole core. M8 and M9 belong to the chip grid and carry no block metal.

The static IR-drop limit of 2.5% per rail is divided between the block and the chip grid above it, since their drops
add. The block's own analysis feeds each rail where a chip M8 strap pair crosses the block's M7 straps: pairs every
25 um, the VDD strap at 12.5 um plus steps of 25 um from the block's south edge and the VSS strap 1.6 um above it,
232 feed points per rail (``signoff/gju.sources.toml``, written by ``scripts/power_sources.tcl``). A chip grid that is
sparser than that, or not aligned to it, leaves less of the limit to the block.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Mode
     - Power
     - Source
   * - Functional, bench workload
     - 134.3 mW (estimate)
     - The sign-off run (power, ``runs/signoff.csv``). Of it, 80.5 mW is the SRAMs' typical-only Liberty figure.
   * - Static IR drop, same workload
     - 1.65% (11.5 mV, estimate)
     - The sign-off run (ir), worst on ``VSS``, fed at the 232 points per rail. ``VDD`` drops 1.38%.
   * - Scan shift, MBIST
     - not measured
     - No run has measured power in these modes.

Keep-outs and layers
--------------------

- The abstract obstructs M1 to M7, so the chip routes across the block on M8 and M9 only. The obstructions do not
  cover the whole die. In the abstract of the sign-off run they cover 311.04 x 208.877 um from the origin, which leaves
  a strip 2.16 um wide on the east edge and 0.643 um on the north edge open on M1 to M7. The chip should keep its own
  routing out of that strip.
- Signal pins sit on the die edge: M4 on the west edge, M5 on the south edge, 0.024 um wide and 0.288 um deep. The
  chip reaches them from outside the outline.
- The pins lie on the kit's M4 and M5 tracks only if the block is placed in R0 with its lower left corner on a
  multiple of 0.048 um in both directions. Off that grid the router finds no access point for them. Mirrored in MY,
  the corner must sit 0.024 um off the grid in x (``flow/views/README.rst``).
- The north and east edges carry no pins. No signal pin or shape of the block is above M7.
- The 16 run-store and two staging macros sit inside the block with their own halos, so the chip needs no keep-out
  for them.

Estimates
---------

The SRAM models have a typical view only, which stands in at the slow and fast corners with a derate of 10% in place
of 5%. The following are therefore estimates:

- every timing figure on a path into or out of a macro, and the timing models at the slow and fast corners where
  such a path sets an arc;
- the SRAMs' 80.5 mW of the sign-off run's 134.3 mW, and the static IR drop of 1.65% that rests on it.

The sign-off run's routing and LVS checks found no violation, open or short on the threshold-voltage database, and
its DRC deck found none beyond the kit's stock markers in the 135 of 672 windows that it ran on. The layout adds no
caveat of its own beyond that sample.

Hand-off views
--------------

``make views`` writes every view to ``build/views/`` and reads each one back. The pin order is the table
``gju_pins.rst`` (and ``gju_pins.csv``), written from the database by ``flow/views/pin_table.tcl``, with every
signal pin's edge, position along the edge, layer and centre.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``gju.gds``
     - Layout merged with the kit's cells. ``fakeram_256x64`` and ``fakeregfile_128x64`` are empty cells, because
       the kit has no layout for either macro.
   * - ``gju.lef``
     - Abstract with size, pins, M7 supply pins and obstructions on M1 to M7.
   * - ``gju_slow.lib``, ``gju_typical.lib``, ``gju_fast.lib``
     - Timing models in the functional mode, each written with its corner alone loaded.
   * - ``gju.v``, ``gju_supply.v``
     - Netlist without and with supplies and physical-only cells.
   * - ``gju_slow.spef``, ``gju_typical.spef``, ``gju_fast.spef``
     - Parasitics. The kit's rules hold one model, so the three files are the same.
   * - ``gju_func.sdc``, ``gju_shift.sdc``, ``gju_mbist.sdc``
     - Constraints of each mode, for a flat top-level analysis.
   * - ``gju_pins.rst``, ``gju_pins.csv``
     - Pin order table.
   * - ``gju_scan.def``
     - Scan chains.
   * - ``gju_model_check_<corner>.csv``
     - Timing models against flat timing at the ports.
