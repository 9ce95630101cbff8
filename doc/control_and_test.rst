Control and test
================

The control and test units give the block its registers, its resets and its memory self-test. The APB slave
(``gju_apb_slave``) runs on ``pclk`` and hands every access to the register file (``gju_regfile``) on ``clk`` through a
four-phase request/acknowledge handshake. One March C- controller (``gju_mbist``) drives a collar inside each of the 18
SRAM wrappers (``sram_run_store``, ``sram_staging``), and a reset synchronizer (``gju_reset_sync``) serves each clock
domain. The registers, the BIST start rule and the reset behaviour seen at the ports are specified in
``interface.rst``. This note gives the cycle schedule behind them.

SRAM wrappers
-------------

Each wrapper holds one macro, a 2:1 test multiplexer in front of every macro input, a 64-bit read-data register and
the BIST collar. The multiplexers select the collar while the collar's registered copy of ``bist_active`` is high.
Nothing else stands between a unit's flop and a macro pin. The staging macro's write mask is tied to all ones, and
both of its clocks are ``clk``.

The read-data register loads the macro output in every cycle, without an enable, because the macro output holds its
value between reads. Its output is ``rdata``, so a functional read issued in cycle ``t`` appears at ``rdata`` in cycle
``t + 2``. The same register feeds the comparator, so the read data is always registered before any BIST compare.

The BIST bus runs from the controller in the south-west to macros spread across the whole north of the block, and its
data bit fans out to 64 multiplexer inputs in each of 18 collars. We therefore register the whole bus once in every
collar (the collar stage) and drive the multiplexers from there. Every signal of the bus passes the same single stage,
so the alignment that the controller sets up between a read and its compare holds at the collar.

.. list-table:: BIST bus
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Meaning in the cycle that it is high
   * - ``bist_active``
     - The controller owns the macros. Select of every test multiplexer.
   * - ``bist_write``
     - Write ``{64{bist_data}}`` to ``bist_addr``.
   * - ``bist_read``
     - Read ``bist_addr``.
   * - ``bist_addr[7:0]``
     - Word address.
   * - ``bist_data``
     - Data background. On a read it carries the expected value down the compare pipe.
   * - ``bist_compare``
     - Compare the read-data register with ``{64{bist_expect}}``.
   * - ``bist_expect``
     - Expected bit of the compare.
   * - ``bist_clear``
     - Clear the fail bit.
   * - ``bist_fail`` (out)
     - Sticky fail bit of the collar, cleared by ``bist_clear`` and by ``rst``.

A read put on the bus by the controller in cycle ``c`` runs through a collar as follows.

.. list-table:: Read and compare schedule
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Controller
     - Collar
   * - ``c``
     - ``bist_read``, ``bist_addr``, ``bist_data``
     -
   * - ``c + 1``
     -
     - Collar stage drives the macro, which captures the address.
   * - ``c + 2``
     - ``bist_compare``, ``bist_expect``
     - Macro output.
   * - ``c + 3``
     -
     - Read-data register and the staged compare meet in the comparator.
   * - ``c + 4``
     -
     - Fail bit set on a mismatch.

The staging collar has 128 words. Its collar stage drops the write and read enables of every bus address with bit 7
set, and only bits 6:0 reach the macro. A two-flop pipe carries "this collar read" to the comparator, so a compare
counts only if the collar really did the read three cycles earlier on the bus. Without the skip, address ``128 + a``
would alias word ``a``, and element 1 would read back the 1 that it had just written to word ``a`` while expecting 0.
The cycle model shows a good macro failing in that case. Skipping the reads without gating the compare fails as well,
because the down elements begin on skipped addresses and would compare the read-data register left over from the
previous element.

BIST controller
---------------

``gju_mbist`` runs March C- over 256 addresses on all 18 collars in parallel, one operation per cycle, because the
run-store macros have a single port. The background is solid. A write puts ``bist_data`` on all 64 bits of the word
(w0 writes zeros, w1 writes ones), and a read compares all 64 bits of the read-data register with the expected bit.
An up element walks the addresses from 0 to 255, and a down element from 255 to 0. In a read-write pair both
operations go to the same address in two consecutive cycles before the address moves on.

.. list-table:: March elements
   :header-rows: 1
   :widths: 10 14 14 16 22 24

   * - Element
     - Order
     - Operations
     - Bus cycles
     - Run-store operations
     - Staging operations
   * - 0
     - up
     - w0
     - 256
     - 256
     - 128
   * - 1
     - up
     - r0, w1
     - 512
     - 512
     - 256
   * - 2
     - up
     - r1, w0
     - 512
     - 512
     - 256
   * - 3
     - down
     - r0, w1
     - 512
     - 512
     - 256
   * - 4
     - down
     - r1, w0
     - 512
     - 512
     - 256
   * - 5
     - up
     - r0
     - 256
     - 256
     - 128
   * - Total
     -
     -
     - 2,560
     - 2,560
     - 1,280

The staging collars take part only while bit 7 of the bus address is low. They are therefore busy in the first half
of an up element and in the second half of a down element, and idle otherwise. Both macro kinds are tested in the
same 2,560 bus cycles, so the staging macros add no time.

A sequencer walks the elements with an address counter and a flag for the write half of each pair. A down element
uses the inverted counter. The bus signals are registered from the sequencer state, and the compare and expect pass
two more flops. After the last element the sequencer spends four drain cycles (addresses 0 to 3 of a seventh state),
which cover the read pipe, the collar stage and the fail bit. With ``start`` high in cycle ``s``:

- ``running``, ``bist_active`` and ``bist_clear`` are high from ``s + 1`` (``bist_clear`` for that one cycle), so every
  fail bit is clear from ``s + 3``.
- The sequencer holds the 2,560 operations in cycles ``s + 1`` to ``s + 2560``, and they are on the bus in cycles
  ``s + 2`` to ``s + 2561``.
- The drain runs from ``s + 2561`` to ``s + 2564``. The last compare reaches the collars in ``s + 2564``, and its fail
  bit is final in ``s + 2565``.
- ``done`` is high for the single cycle ``s + 2565``, and ``running`` falls after it.
- ``cycles`` counts from 1 in ``s + 1`` and holds 2,565 from ``s + 2565`` until the next start.

A run therefore takes 2,565 cycles for all 18 macros together (2,560 operations, four drain cycles and the done
cycle), against the specification's limit of 20,000. Seen from APB, the start write is decided in cycle ``d``,
``bist_start`` is high in ``d + 1`` and ``STATUS.BIST_DONE`` reads 1 from ``d + 2567``. At 1.0 GHz that is 2.57 us, or
about 26 periods of a 100 MHz ``pclk``.

Every case of ``make bist-rtl`` read ``BIST_CYCLES`` as 2,565, twice per case in 19 cases, and so did every case of
``make bist-netlist`` on the synthesized netlist (``runs/bist-macros.rst``). All 19 cases of ``make bist-netlist`` also
passed on the ECO database's netlist at ``09ce988`` (``runs/route-eighth.rst``), and again on the final
netlist in the sign-off run at ``27b483c`` (``runs/vt-eco.rst``).

A start while the controller runs is ignored (the register file refuses it anyway). A core reset ends a run at once.
The controller and every collar are reset, ``bist_active`` falls, and ``cycles`` and the fail bits return to 0.

Macro index
~~~~~~~~~~~

Bit ``n`` of ``BIST_FAIL`` is the fail bit of the collar around macro ``n``. The instance names are those of the flat
netlist, where each is one escaped identifier (``\g_ram_a[3].u_ram.u_macro``). We took them from the synthesized
netlist. ``checks/bist_macros.txt`` holds the same table for the BIST checks.

.. list-table::
   :header-rows: 1
   :widths: 8 12 34 20 26

   * - Index
     - ``BIST_FAIL``
     - Instance
     - Macro
     - Use
   * - 0
     - 0x00001
     - ``g_ram_a[0].u_ram.u_macro``
     - ``fakeram_256x64``
     - Level A, lane 0, even runs
   * - 1
     - 0x00002
     - ``g_ram_a[1].u_ram.u_macro``
     - ``fakeram_256x64``
     - Level A, lane 0, odd runs
   * - 2
     - 0x00004
     - ``g_ram_a[2].u_ram.u_macro``
     - ``fakeram_256x64``
     - Level A, lane 1, even runs
   * - 3
     - 0x00008
     - ``g_ram_a[3].u_ram.u_macro``
     - ``fakeram_256x64``
     - Level A, lane 1, odd runs
   * - 4
     - 0x00010
     - ``g_ram_a[4].u_ram.u_macro``
     - ``fakeram_256x64``
     - Level A, lane 2, even runs
   * - 5
     - 0x00020
     - ``g_ram_a[5].u_ram.u_macro``
     - ``fakeram_256x64``
     - Level A, lane 2, odd runs
   * - 6
     - 0x00040
     - ``g_ram_a[6].u_ram.u_macro``
     - ``fakeram_256x64``
     - Level A, lane 3, even runs
   * - 7
     - 0x00080
     - ``g_ram_a[7].u_ram.u_macro``
     - ``fakeram_256x64``
     - Level A, lane 3, odd runs
   * - 8
     - 0x00100
     - ``g_ram_b[0].u_ram.u_macro``
     - ``fakeram_256x64``
     - Level B, set 0, bank 0
   * - 9
     - 0x00200
     - ``g_ram_b[1].u_ram.u_macro``
     - ``fakeram_256x64``
     - Level B, set 0, bank 1
   * - 10
     - 0x00400
     - ``g_ram_b[2].u_ram.u_macro``
     - ``fakeram_256x64``
     - Level B, set 0, bank 2
   * - 11
     - 0x00800
     - ``g_ram_b[3].u_ram.u_macro``
     - ``fakeram_256x64``
     - Level B, set 0, bank 3
   * - 12
     - 0x01000
     - ``g_ram_b[4].u_ram.u_macro``
     - ``fakeram_256x64``
     - Level B, set 1, bank 0
   * - 13
     - 0x02000
     - ``g_ram_b[5].u_ram.u_macro``
     - ``fakeram_256x64``
     - Level B, set 1, bank 1
   * - 14
     - 0x04000
     - ``g_ram_b[6].u_ram.u_macro``
     - ``fakeram_256x64``
     - Level B, set 1, bank 2
   * - 15
     - 0x08000
     - ``g_ram_b[7].u_ram.u_macro``
     - ``fakeram_256x64``
     - Level B, set 1, bank 3
   * - 16
     - 0x10000
     - ``g_stage[0].u_ram.u_macro``
     - ``fakeregfile_128x64``
     - Dimension staging, even rows
   * - 17
     - 0x20000
     - ``g_stage[1].u_ram.u_macro``
     - ``fakeregfile_128x64``
     - Dimension staging, odd rows

The lane column holds for four lanes. With two lanes, lane ``i`` owns indices ``4*i`` to ``4*i+3``, and the instance
names do not change.

Running BIST over APB
~~~~~~~~~~~~~~~~~~~~~

These register fields start a run and give its result. The full register map is in ``interface.rst``.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Register
     - Address
     - Bits
     - Use in a BIST run
   * - ``BIST_CONTROL.START``
     - 0x040
     - 0
     - Write 1 to request a run. Reads 0.
   * - ``STATUS.BUSY``
     - 0x008
     - 0
     - A start is refused while it is 1.
   * - ``STATUS.BIST_RUNNING``
     - 0x008
     - 1
     - 1 while the controller runs, from ``d + 2`` to ``d + 2566`` for a start decided in cycle ``d``.
   * - ``STATUS.BIST_DONE``
     - 0x008
     - 2
     - 1 once the last accepted run has ended. Cleared by the next accepted start.
   * - ``STATUS.BIST_REFUSED``
     - 0x008
     - 3
     - 1 when the last start was refused. Cleared by the next accepted start.
   * - ``STATUS.BIST_FAIL``
     - 0x008
     - 4
     - OR of the 18 bits of ``BIST_FAIL``.
   * - ``BIST_FAIL``
     - 0x044
     - 17:0
     - Fail bit of each macro (index table above). 0 after a run means that every macro passed.
   * - ``BIST_CYCLES``
     - 0x048
     - 15:0
     - Cycles since the accepted start, 2,565 once the run has ended.

The fail bits are read straight from the collars, so they can already be set while a run goes on. A result is final
only once ``BIST_DONE`` reads 1. The probe and dimension sources must be stopped before the start, because a start
in a cycle with a transfer, or with any row still in the block, is refused.

.. list-table:: APB sequence
   :header-rows: 1
   :widths: 6 10 12 14 58

   * - Step
     - Access
     - Address
     - Data
     - Check
   * - 1
     - read
     - 0x008
     -
     - ``BUSY`` and ``BIST_RUNNING`` are 0. Otherwise wait, because the start would be refused.
   * - 2
     - write
     - 0x040
     - 0x00000001
     - The request is decided in the core clock domain before ``apb_pready``.
   * - 3
     - read
     - 0x008
     -
     - ``BIST_REFUSED`` is 0 and ``BIST_RUNNING`` is 1. If ``BIST_REFUSED`` is 1, nothing was started and the sequence
       goes back to step 1.
   * - 4
     - read
     - 0x008
     -
     - Repeated until ``BIST_DONE`` is 1, about 2.6 us after step 2. A passing run reads 0x04, a failing one 0x14.
   * - 5
     - read
     - 0x044
     -
     - 0 when every macro passed, else the bits of the failing macros.
   * - 6
     - read
     - 0x048
     -
     - 2,565 (0xA05).

A core reset during the run ends it and clears ``BIST_DONE``, ``BIST_FAIL`` and ``BIST_CYCLES``, so step 4 would wait
for ever. An APB reset does not affect a run.

Fault models
------------

``models/faulty/`` holds a faulty variant of each behavioural macro model, with the same module name and ports. It
behaves exactly as the good model except in the one instance whose hierarchical name ends in the string given by the
plusarg ``+faulty_macro=NAME``. In that instance one cell is stuck. A name that matches several instances (for
example ``u_ram.u_macro``) makes each of them faulty. Every faulty instance prints one line starting with ``FAULT``.

The stuck cells are found in element 1 (run store) and element 2 (staging), so they leave the reads of the final r0
element untested. With ``+fault=coupling`` a faulty run-store model carries an idempotent coupling fault instead of its
stuck cell: a write that clears bit 17 of the aggressor word 0x3C sets bit 17 of the victim word 0xC3. Element 2
clears the aggressor while the victim still holds its 1. Element 4 runs down, so it writes the victim's 0 before it
clears the aggressor, and the flipped bit is read only by element 5, about 2,500 cycles after the start. A controller
whose final element does not read passes such a macro.

.. list-table:: Stuck cells
   :header-rows: 1
   :widths: 30 14 10 16

   * - Model
     - Word
     - Bit
     - Stuck at
   * - ``fakeram_256x64``
     - 0x96
     - 41
     - 1
   * - ``fakeregfile_128x64``
     - 0x2D
     - 9
     - 0

The fault bench ``tb/gju_bist_fault_tb.sv`` runs the whole block with these models. Each run starts BIST twice and
checks the exact fail bits, the status, the cycle count, that the second start clears the result before the stuck
cell is read again, and that a core reset clears it all. A run without a fault also sends traffic after the test. The
bench takes the expected ``BIST_FAIL`` from ``+expect_fail=HEX``, or else from the instance name. The sign-off
configuration runs it as an extra bench in five runs: one faulty level-A macro, one faulty level-B macro, one faulty
staging macro, all 18 faulty, and none.

``make bist-rtl`` (``checks/bist.mk``) runs the same bench once without a fault and once for each of the 18 macros,
with the expected value taken from ``checks/bist_macros.txt``. ``make bist-netlist`` does the same on a netlist
(``checks/gatesim/README.rst``). ``checks/bist_case.sh`` judges each case. A case passes when the bench passes, the
models printed exactly one ``FAULT`` line (none without a fault), and every ``BIST_FAIL`` that the bench read holds
the bit of the case's own index and no other.

The fault bench makes no refused start. The top-level testbench (``tb/gju_tb.sv``) covers it in its ``+test=bist``
run, one of sign-off's bench runs (``design.json``). That run has a start refused with a run coming in, with rows in
the sort engine only, with a table inside and with results held inside, and checks ``STATUS``, ``BIST_CYCLES`` and
``BIST_FAIL`` after each. It also starts once during a run and checks that ``STATUS`` shows the refusal while the run
goes on.

The top-level testbench is built with the same models, which act as the good ones in every run but
``+test=bist_fault``. That run gives each run-store macro the coupling fault and each staging macro its stuck cell
(``+faulty_macro=u_ram.u_macro +fault=coupling``). It reads ``BIST_FAIL`` 2,250 cycles after the setup phase of the
start, late in element 4, and requires the 16 run-store bits to be clear, and at the end it requires all 18 bits and
``BIST_FAIL`` in the status.

Register access
---------------

The slave raises ``request`` at the end of the APB setup phase and at the same edge loads the held request bus
(``request_address``, ``request_write``, ``request_wdata``). The register file synchronizes ``request`` with two flops,
copies the held bus into its command register in the first cycle that it sees the request, carries the access out in
the next cycle, and raises ``acknowledge`` together with its held answer (``acknowledge_rdata``,
``acknowledge_error``). The slave synchronizes ``acknowledge`` with two flops, loads ``apb_prdata`` and
``apb_pslverr`` from the answer, raises ``apb_pready`` for one cycle and drops ``request``. The register file then
drops ``acknowledge``. A new request waits until the slave sees ``acknowledge`` low, which completes the four phases.

The cycle model gives 5 ``pclk`` cycles from the start of the setup phase to the cycle with ``apb_pready`` (three wait
states) for an access to an idle handshake, and 5 to 6 for back-to-back accesses, at 1.0 GHz and 100 MHz with random
phase. The same model passes ordinary accesses at ``pclk``/``clk`` ratios of 3, 1 and 0.5, because each side waits
for a level from the other.

A write returns read data 0. A read of an unlisted address returns 0 with ``acknowledge_error``, and the slave forces
``apb_prdata`` to 0 whenever the error is set. Only bit 0 of the write data is used, because ``CONTROL.CLEAR`` and
``BIST_CONTROL.START`` are the only writable bits.

Crossings
~~~~~~~~~

Every signal that crosses between ``clk`` and ``pclk`` is listed here. The held buses are qualified crossings: the
register that samples them loads only under an enable that comes from the synchronizer of the same handshake.

.. list-table::
   :header-rows: 1
   :widths: 26 10 26 38

   * - Signal
     - Scheme
     - Sampled by
     - Why it is stable when sampled
   * - ``request``
     - synchronizer
     - ``u_request_sync`` in the register file
     -
   * - ``acknowledge``
     - synchronizer
     - ``u_acknowledge_sync`` in the slave
     -
   * - ``request_address``, ``request_write``, ``request_wdata[0]``
     - qualified
     - Command register, when the synchronized request is high, no answer is out and no command is pending
     - Loaded at the edge that raises ``request``, which reaches the enable two flops later. Reloaded only for the next
       request, which needs the synchronized acknowledge low, which needs the register file to have captured and
       answered this one. Never reset, so an APB reset cannot change them.
   * - ``acknowledge_rdata``, ``acknowledge_error``
     - qualified
     - ``apb_prdata`` and ``apb_pslverr`` registers, when ``request`` and the synchronized acknowledge are both high
     - Loaded only at the edge that raises ``acknowledge``, and held while it is high. ``acknowledge`` falls only after
       the slave has dropped ``request``, which it does at the edge that samples them.

The paths of the held buses need a maximum delay of one ``clk`` period (datapath only), so that each bus settles
before the enable that samples it. Neither synchronizer has a reset. The register file must see the request level
while the core is in reset, and after an APB reset the slave must see whether the acknowledge of an abandoned request
has fallen.

Core reset
~~~~~~~~~~

The register file keeps answering while ``rst`` is high. A request that it sees while no answer is out gets
``acknowledge`` at once with ``acknowledge_error`` set, and nothing is carried out. A command captured just before the
reset took effect is dropped. An answer already out stays as it is until the request falls. This gives the
interface's rules without any timing assumption:

- An access during a core reset completes with ``apb_pslverr`` and read data 0.
- An access in flight when the reset takes effect completes normally if its answer was already out, or if the reset
  ends before the register file sees the request, and with an error otherwise. A write was carried out once or not
  at all.
- A request that spans the release finds ``acknowledge`` already high, so it is never carried out a second time.
- An access that starts after the reset has ended reaches a register file out of reset and completes normally, in the
  first cycle after the release as well.

For the same reasons the slave does not look at ``core_reset``. A copy synchronized into ``pclk`` would end two
``pclk`` cycles late and would fail an access made in the first cycle after the release. The port is unused.

APB reset
~~~~~~~~~

``presetn`` resets ``request``, ``apb_pready`` and ``apb_pslverr``, and nothing in the core. An access in flight is
abandoned by the master. If the register file had already seen the request, it carries it out once and answers. The
answer is never sampled, and ``acknowledge`` falls once the dropped request is seen. Otherwise the access is not
carried out. The first access after the reset waits until the slave sees ``acknowledge`` low, so it never takes the
answer of the abandoned one.

That last rule holds when ``acknowledge`` falls within two ``pclk`` cycles after ``request`` does. The register file
needs up to four ``clk`` cycles for this, so ``pclk`` must be at least four times slower than ``clk``. The cycle model
finds no fault at a ratio of 4 and faults at 3. The block runs at a ratio of 10.

Registers
---------

The seven statistics inputs are registered once on entry, because the units that raise them are spread across the
block. A counter therefore moves one cycle after the event. Each counter computes
``(clear ? 0 : count) + increment``, so an event registered in the cycle of a ``CONTROL.CLEAR`` write is counted after
the clear and none is lost. A core reset clears the counters, the statistics registers, ``BIST_DONE``,
``BIST_REFUSED``, the controller and every collar.

A write of 1 to ``BIST_CONTROL.START`` is decided in the cycle ``d`` in which the register file carries it out. It is
accepted when ``busy``, ``probe_transfer``, ``dim_transfer`` and ``bist_running`` are all low in cycle ``d``. An
accepted start raises ``bist_start`` in ``d + 1`` and clears ``BIST_DONE`` and ``BIST_REFUSED`` from ``d + 1``. A
refused start sets ``BIST_REFUSED`` and changes nothing else. A start while a run is in progress is refused. The top
level must hold ``probe_ready`` and ``dim_ready`` low while ``bist_start`` or ``bist_running`` is high, which covers
every cycle from ``d + 1`` to the end of the run. ``bist_done`` sets ``BIST_DONE`` in the cycle after the fail bits
are final. ``BIST_FAIL`` and ``BIST_CYCLES`` read the collars and the controller directly.

Where two events can meet on one resource, the outcome is fixed:

- Functional access and BIST on a macro: the test multiplexer gives the collar every macro input while
  ``bist_active`` is high. The start rule keeps the functional units empty, and the memory contents after a run are
  arbitrary.
- Statistics event and ``CONTROL.CLEAR`` in one cycle: the event is counted after the clear.
- ``BIST_CONTROL.START`` and a probe or dimension transfer in cycle ``d``: the start is refused.
- ``BIST_CONTROL.START`` during a run: refused, and the run goes on.

Resets
------

``gju_reset_sync`` inverts its pin and passes it through a ``gju_sync_cell`` (two flops, no reset of their own), so
``rst`` rises at the second rising edge after the pin falls and falls at the second rising edge after it rises. In
``test_mode`` a multiplexer takes ``rst`` straight from the pin, so scan controls it.

Verification
------------

The cycle model (``python3 model/control_and_test.py``) runs the controller and 18 collars cycle by cycle and the
handshake as two free-running clocks with metastable sampling. Its figures:

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Check
     - Result
   * - Start to done, and the ``cycles`` output
     - 2,565 and 2,565
   * - Operations per collar in March C- order, one per cycle
     - 2,560 (256 words), 1,280 (128 words)
   * - Good macros with a random initial state
     - no fail
   * - Stuck-at faults at 6 addresses, 4 bits, both values, both macro types
     - 88 of 88 detected
   * - Fault seen only by the last read
     - fail bit set in the ``done`` cycle
   * - 128-word collar without the skip, good macro
     - fails, so the skip is needed
   * - Access, setup to ``apb_pready``
     - 5 cycles single, 5 to 6 back to back
   * - 300 runs with random core and APB resets
     - no double execution, wrong answer or hang
   * - Smallest safe ``pclk``/``clk`` ratio with APB resets
     - 4

The unit benches run with ``tb/unit/run.sh``. Each ends in ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Bench
     - Content
     - Result
   * - ``gju_reset_sync_tb``
     - 20 assertions and releases at random points, each followed after exactly two edges, and the test-mode bypass
     - pass
   * - ``gju_mbist_tb``
     - Every operation against a reference March C-, compare and expect two cycles after each read, ``done``
       2,565 cycles after ``start``, a start while running, a reset in mid-run and a run after it
     - pass
   * - ``sram_run_store_tb``
     - Random reads and writes with read data checked two cycles later, BIST with traffic still driven, one good and
       one faulty macro (``+faulty_macro=u_bad.u_macro``), fail bit cleared by the next start and by reset
     - pass, the faulty macro alone fails
   * - ``sram_staging_tb``
     - As above with simultaneous reads and writes, including the same word, and two BIST runs
     - pass, the faulty macro alone fails
   * - ``gju_regfile_tb``
     - Slave, register file, controller and both reset synchronizers on two clocks, in three rounds with ``pclk`` near
       10 ns (twice) and near 2.6 ns, each with a random period and phase. ID, status, unlisted and read-only
       addresses, all counters against a reference, a clear in mid-traffic, BIST starts refused for busy, for each
       transfer and while running, accepted when idle, 30 starts against random transfers with every decision cycle
       checked, 60 core resets of 0.3 to 150 ns at random points of an access, an access in the first cycle after
       each reset, a core reset during BIST, and (in the two slow rounds) 60 APB resets at random points of a start
       and 40 of a read
     - pass, LANES 4, also built at 2
   * - Icarus, same benches
     - Four-state run of the benches above
     - pass

Each check was seen to fail once on a broken copy of the RTL: a one-flop reset synchronizer, a compare one cycle
early, ``rdata`` taken from the macro, the staging skip removed, the answer in reset removed (hang), a start rule
blind to probe transfers, an error-free unlisted address, a lost clear, a lost ``BIST_DONE``, a missing APB reset, a
command captured while an answer is out, and a request raised before the previous acknowledge fell (caught only in
the fast round).

Not covered here:

- The cycle model and the unit benches run on RTL only. The whole-block BIST runs on netlists are recorded in
  ``checks/gatesim/README.rst`` and ``runs/bist-macros.rst``, and the runs on the final netlists (19 cases each at
  ``09ce988`` and ``27b483c``) in ``runs/route-eighth.rst`` and ``runs/vt-eco.rst``.
- The handshake is checked at one ``clk`` frequency. The maximum delay on the held buses is in the crossing
  constraints (``constraints/gju_crossings.sdc``).
- The read-data register is clocked in every cycle, about 1,150 flops across the 18 wrappers. Gating it with the read
  of the previous cycle would save clock power, but needs a ``test_enable`` port that the wrappers do not have.
