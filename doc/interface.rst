Interface of the groupjoin unit
===============================

The block ``gju`` sorts probe rows into runs of 1,024 rows, joins each run against one sorted dimension table and
returns one partial-aggregate record for every key that matched. This note specifies what is seen at the ports and in
the registers, fully enough to verify the block from them. The internal structure is in the specification
(``spec.rst``).

Every bus carries rows of 64 bits. Row ``i`` of a bus sits at bits ``64*i+63 : 64*i``, with the key in the upper
32 bits and the value (probe) or payload (dimension) in the lower 32 bits. Keys compare as unsigned numbers. The key
``0xFFFF_FFFF`` is reserved on both inputs.

The parameter ``LANES`` (4 or 2) sets the size of the sort engine. It is fixed by the top level and readable in the
``ID`` register. ``LANES`` changes only throughput, never a result.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low.
   * - ``pclk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - async
     - APB reset, active low.
   * - ``test_mode``
     - in
     - static
     - Scan test mode. Held low in functional use.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable. Held low in functional use.
   * - ``scan_in[15:0]``
     - in
     - ``clk``
     - Scan chain inputs. Unused until the chains are stitched.
   * - ``scan_out[15:0]``
     - out
     - ``clk``
     - Scan chain outputs. Driven low until the chains are stitched.
   * - ``probe_data[255:0]``
     - in
     - ``clk``
     - Four probe rows.
   * - ``probe_valid``
     - in
     - ``clk``
     - Probe beat valid.
   * - ``probe_last``
     - in
     - ``clk``
     - Last beat of a run.
   * - ``probe_ready``
     - out
     - ``clk``
     - Probe beat accepted when high together with ``probe_valid``.
   * - ``dim_data[127:0]``
     - in
     - ``clk``
     - Two dimension rows.
   * - ``dim_valid``
     - in
     - ``clk``
     - Dimension beat valid.
   * - ``dim_last``
     - in
     - ``clk``
     - Last beat of a table.
   * - ``dim_ready``
     - out
     - ``clk``
     - Dimension beat accepted when high together with ``dim_valid``.
   * - ``res_data[255:0]``
     - out
     - ``clk``
     - One record or one trailer.
   * - ``res_valid``
     - out
     - ``clk``
     - Result beat valid.
   * - ``res_last``
     - out
     - ``clk``
     - High on a trailer beat, which ends a run.
   * - ``res_ready``
     - in
     - ``clk``
     - Result beat taken when high together with ``res_valid``.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``pclk``
     - APB3 control.
   * - ``apb_paddr[11:0]``
     - in
     - ``pclk``
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - Write data.
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - Read data, valid in the cycle that ``apb_pready`` is high.
   * - ``apb_pready``
     - out
     - ``pclk``
     - Access complete.
   * - ``apb_pslverr``
     - out
     - ``pclk``
     - Access failed. Valid with ``apb_pready``.

All three streams follow the usual valid/ready rules. A transfer happens on a rising edge of ``clk`` at which valid
and ready are both high. A sender must not withdraw or change a beat while its valid is high and the beat has not been
taken, and it must not wait for ready before raising valid. The block never waits for valid before raising ready, and
its result beat stays stable until it is taken.

Neither sender may wait for the other stream to be accepted. The block can take a whole table before the run that
it belongs to, and a whole run before its table, as far as its buffers allow, and it never needs one stream to move
for the other to be accepted beyond that. With no run in the block, the dimension port takes 134 beats.

Probe stream
------------

A run is a sequence of 1 to 256 probe beats, and ``probe_last`` marks its last beat. Every row of an accepted beat
belongs to the run, in any order. A row whose key is ``0xFFFF_FFFF`` is taken as padding. It never matches and is
counted in ``RESERVED_ROWS``.

A run shorter than 256 beats is filled up to 256 beats with padding inside the block. While the block pads,
``probe_ready`` is low, so every run occupies the input for 256 beat times whatever its length.

When a run reaches 256 beats without ``probe_last``, the block closes it after the 256th beat. It then discards every
further beat up to and including the next beat that carries ``probe_last``, and counts one framing error. Discarded
beats are accepted (``probe_ready`` high) but belong to no run and are not counted as probe rows. One ``probe_last``
therefore always ends exactly one run, and run ``n`` always pairs with table ``n``.

Dimension stream
----------------

A table is a sequence of one or more dimension beats, and ``dim_last`` marks its last beat. Run ``n`` (counted from
the last core reset) is joined with table ``n``. Keys in a table must be strictly increasing. A row with the key
``0xFFFF_FFFF`` is filler. It is used for the odd row of a table with an odd number of rows, and an empty table is one
beat of two fillers. Fillers may stand anywhere, never match and are left out of the order check and of
``DIM_ROWS``.

A row whose key is not greater than the key of the last row taken from the same table is an order error. The row is
ignored, ``ORDER_ERRORS`` counts it, and the next row is checked against the last row that was taken. The first row
of every table starts a new order.

Results
-------

For every run the block sends one record for each key that occurs both in the run (padding aside) and in the run's
table, in increasing key order, followed by exactly one trailer beat. Only the trailer carries ``res_last``. A run
without a match sends the trailer alone.

.. list-table:: Record
   :header-rows: 1
   :widths: 18 14 68

   * - Bits
     - Field
     - Content
   * - 31:0
     - key
     - The matched key.
   * - 63:32
     - payload
     - The payload of the dimension row with that key.
   * - 95:64
     - count
     - Number of probe rows of the run with that key.
   * - 159:96
     - sum
     - Sum of their values, unsigned, 64 bits.
   * - 191:160
     - minimum
     - Smallest of their values, unsigned.
   * - 223:192
     - maximum
     - Largest of their values, unsigned.
   * - 239:224
     - run
     - Run number, counted from 0 after the last core reset, modulo 65,536.
   * - 254:240
     - reserved
     - Zero.
   * - 255
     - trailer
     - Zero in a record.

.. list-table:: Trailer
   :header-rows: 1
   :widths: 18 14 68

   * - Bits
     - Field
     - Content
   * - 31:0
     - records
     - Number of records sent for this run.
   * - 223:32
     - reserved
     - Zero.
   * - 239:224
     - run
     - Run number.
   * - 254:240
     - reserved
     - Zero.
   * - 255
     - trailer
     - One.

Probe rows with equal keys are aggregated in any order, which cannot change the record. The order in which equal
probe keys arrive is therefore free.

Throughput and latency
----------------------

The sort engine takes one row per lane per cycle, so the block completes one run every ``1024 / LANES`` cycles (256
with four lanes) when all three of the following hold:

- ``res_ready`` is high and both inputs offer their next beat in every cycle in which the block is ready for it.
- Table rows keep pace with the run. Number the rows of consecutive tables end to end, fillers and ignored rows
  included, and the sorted probe beats of consecutive runs likewise. A beat's floor ``A(b)`` is its table's first row
  for the first beat of a run, and otherwise the first table row that is neither a filler nor below the beat's first
  key, never past the table's last row. Its reach ``N(b)`` is just past the first non-filler row at or above its last
  non-reserved key, or just past the table's last row when there is none, and always for the run's last beat. For
  every pair of beats ``j <= b``, ``N(b) - A(j) <= 4 + 2 * (b - j)``.
- In any ``W`` consecutive sorted probe beats, the records whose key's last probe row lies in them, plus one for each
  run that ends in them, number at most ``W + 7``. Back-to-back runs therefore have at most ``1024 / LANES - 1``
  records each.

This is a long-run rate. A single trailer may leave up to nine cycles off that pace, behind the records queued ahead
of it.

A table with ``U`` rows at or above the first key of its run's last beat costs ``ceil((U - 4) / 2)`` cycles when
``U > 4``, and each result beat beyond the third condition costs one cycle. The specification (``join.rst``) derives
these costs.

A row that is not queued behind other rows reaches the result port at most 10 cycles after its level-B read address
is registered.

Registers
---------

Registers are 32 bits wide at word addresses. Reads of reserved bits return 0, writes to them are ignored, and a write
to a read-only register is ignored without an error. An access to an address that is not listed completes with
``apb_pslverr`` high and read data 0. Counters are 32 bits, wrap at 2^32 and clear on a core reset or on a write of 1
to ``CONTROL.CLEAR``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - Bits 31:16 ``0x474A``, bits 15:8 version ``0x01``, bits 7:0 ``LANES``.
   * - 0x004
     - ``CONTROL``
     - WO
     - Bit 0 ``CLEAR``: writing 1 clears every counter. Reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - Bit 0 ``BUSY``: a run, a table row or a result is in the block, or the input is discarding beats after a
       framing error. Bit 1 ``BIST_RUNNING``. Bit 2 ``BIST_DONE``:
       the last accepted BIST run has ended (cleared by the next start). Bit 3 ``BIST_REFUSED``: the last BIST start was
       refused. Bit 4 ``BIST_FAIL``: some bit of ``BIST_FAIL`` is set.
   * - 0x010
     - ``RUNS``
     - RO
     - Trailers sent.
   * - 0x014
     - ``PROBE_ROWS``
     - RO
     - Rows of accepted probe beats that belong to a run, reserved keys included, discarded beats and inserted padding
       excluded.
   * - 0x018
     - ``DIM_ROWS``
     - RO
     - Dimension rows accepted, fillers excluded, ignored rows included.
   * - 0x01C
     - ``RECORDS``
     - RO
     - Records sent, trailers excluded.
   * - 0x020
     - ``RESERVED_ROWS``
     - RO
     - Rows with the reserved key in accepted beats that belong to a run, discarded beats excluded.
   * - 0x024
     - ``FRAMING_ERRORS``
     - RO
     - Runs closed at 256 beats without ``probe_last``.
   * - 0x028
     - ``ORDER_ERRORS``
     - RO
     - Dimension rows ignored for their order.
   * - 0x040
     - ``BIST_CONTROL``
     - WO
     - Bit 0 ``START``: writing 1 requests a BIST run. Reads 0.
   * - 0x044
     - ``BIST_FAIL``
     - RO
     - One sticky bit per macro, 1 when the macro failed the last BIST run (index in the table below).
   * - 0x048
     - ``BIST_CYCLES``
     - RO
     - Counts from 1 in the cycle after an accepted start and holds its final value (2,565) until the next start.
       Cleared by a core reset.

.. list-table:: Macro index in ``BIST_FAIL``
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Macro
   * - 7:0
     - Level-A lane stores. With four lanes, lane ``i`` owns index ``2*i`` (even runs) and ``2*i+1`` (odd runs).
       With two lanes, lane ``i`` owns ``4*i`` to ``4*i+3``.
   * - 15:8
     - Level-B merge stores, index ``8 + 4*set + bank``.
   * - 17:16
     - Dimension staging, even rows (16) and odd rows (17).

APB accesses
------------

The APB slave follows APB3. ``apb_pready`` stays low in the access phase until the access has been carried out in the
core clock domain, which takes a few ``pclk`` cycles. Accesses never overlap, so a write is in the register before the
next access starts.

Built-in self-test
------------------

A write of 1 to ``BIST_CONTROL.START`` is accepted only when the block is idle: no row of a run or table and no
result is inside it, the input is between runs and is not discarding beats after a framing error, and no probe or
dimension transfer takes place in the cycle of the decision. Otherwise, and always while a BIST run is in progress, the start is refused. ``STATUS.BIST_REFUSED`` is then set, and nothing else changes.

An accepted start clears ``BIST_FAIL``, ``BIST_DONE`` and ``BIST_REFUSED`` and runs March C- on all 18 macros in
parallel. From the cycle after the start until the end, ``probe_ready`` and ``dim_ready`` are low, so no beat can be
accepted while the memories are under test. The run ends within 20,000 cycles, sets ``BIST_DONE`` and writes
``BIST_CYCLES``. The test leaves the memories with arbitrary contents, which does not matter because the block was
empty. A core reset during the test ends it and clears every result. An APB reset does not affect it.

Resets
------

Each reset is asserted and released through a two-flop synchronizer in its own clock domain, so a reset takes effect
at the second rising edge of its clock after the pin falls and ends at the second rising edge after the pin rises. In
``test_mode`` the synchronizers are bypassed.

In ``test_mode`` every clock gate is also open, whether ``scan_en`` is high or low, so a capture cycle clocks every
flop. The ports then carry no specified result, with one exception: an idle block clears the trailer bit
(``res_data[255]``) of its last trailer at the next rising edge of ``clk``, because the result register loads an
empty entry. The block must be reset before functional use.

A core reset alone drops every row, table and result inside the block, clears the counters and the BIST results,
and holds ``probe_ready``, ``dim_ready`` and ``res_valid`` low from the first cycle in which it takes effect. No
transfer completes on any stream while the core reset is in effect. A transfer that completes in the two cycles
between the falling pin and the reset taking effect is dropped with everything else. After the reset the sender must
restart both streams at a run and table boundary. ``probe_ready`` and ``dim_ready`` are high at the latest from the
second rising edge of ``clk`` after the reset ends. While the core reset is in
effect, every APB access completes with ``apb_pslverr`` high and read data 0. An access that is in flight when the
core reset takes effect either completes normally or completes with ``apb_pslverr``, and in both cases the register
holds either its old or its new value.

An APB reset alone resets the APB slave and leaves the core running. An access that is in flight when it takes effect
is abandoned by the APB master, and the core carries it out exactly once or not at all. The master drops ``apb_psel``
by the rising edge of ``pclk`` at which the APB reset takes effect. ``apb_pready`` and ``apb_pslverr`` are low from
the next edge. Registers never take a value
that no write carried. The first access after the APB reset ends completes normally.
