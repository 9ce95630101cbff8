Integration notes
=================

The accelerator carries eight copies of ``gju``, one per memory channel, each hardened flat. These notes list what the
chip must provide and what it can rely on. Ports and registers are specified in ``interface.rst``.

Query spine
-----------

- The probe, dimension and result buses leave through the south edge in the spine's order, west to east: results,
  probe, dimension, each bus LSB first with its handshakes after its data.
- The spine registers ``res_data``, ``res_valid``, ``res_last``, ``probe_ready`` and ``dim_ready`` within 0.40 ns of
  its clock arrival, and drives ``probe_*`` and ``res_ready`` at most 0.45 ns and ``dim_*`` at most 0.50 ns after it,
  from drivers no weaker than ``BUFx4_ASAP7_75t_R``. Each output sees about 5 fF.
- Neither stream's sender may wait for the other stream to be accepted.
- After a core reset of the block alone, the spine restarts both streams at a run and table boundary: the first probe
  beat after the reset opens a run, and the first dimension beat opens that run's table. Rows in flight when the reset
  took effect are lost, and the spine must send their runs again if it needs them.

Configuration
-------------

- APB3 on ``pclk`` at 100 MHz from the chip's configuration network, asynchronous to ``clk``, with 5.0 ns budgets each
  way. An access takes a few ``pclk`` cycles because it is carried out in the core clock domain.
- BIST is started over APB and is accepted only while the block is empty. Software should stop both streams and wait
  for ``STATUS.BUSY`` to fall before starting it.

Clocks, resets and test
-----------------------

- ``clk`` and ``pclk`` enter on the west edge, with ``rst_n``, ``presetn``, ``test_mode``, ``scan_en`` and the scan
  ports. Each reset may be asserted and released at any time in its own domain.
- In scan shift both clocks run at 100 MHz from the tester. The block has 16 scan chains from ``scan_in[n]`` to
  ``scan_out[n]``.

Power
-----

- The block's supply pins are straps on M7. M8 and M9 belong to the chip grid and carry no block metal.
- The static IR-drop limit of 2.5% per rail is shared between the block and the chip grid above it, since their drops
  add. The block's own analysis assumes feed points where a chip M8 strap pair every 25 um crosses the block's M7
  straps, and takes 1.4 mW for each ``fakeram_256x64`` and 0.9 mW for each ``fakeregfile_128x64``. A chip grid that is
  sparser than that leaves less of the limit to the block.
