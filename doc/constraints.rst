Timing constraints
==================

The block has two clocks, ``clk`` for the core and ``pclk`` for the APB slave, and three modes. Each mode has one SDC
in ``constraints/``, and the parts that modes share sit in files of their own. The SDC is in ps and fF, as the ASAP7
Liberty is, while the sign-off configuration and ``design.json`` give times in ns.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``gju_func.sdc``
     - Functional mode: clocks, test controls held low, then the shared parts below.
   * - ``gju_mbist.sdc``
     - MBIST mode. It reads ``gju_func.sdc``, because BIST is started over APB and changes no clock, port or
       exception.
   * - ``gju_shift.sdc``
     - Scan shift: both clocks at 10 ns, test controls high, scan port budgets, no crossing exceptions.
   * - ``gju_margins.sdc``
     - Uncertainty and derates.
   * - ``gju_ports.sdc``
     - Drivers, loads and the budgets of the functional and APB ports.
   * - ``gju_resets.sdc``
     - Bounds on the two asynchronous reset inputs.
   * - ``gju_crossings.sdc``
     - Bounds on the ``pclk``/``clk`` handshake (functional and MBIST modes).

The flow reads the functional SDC through ``flow/gju.sdc``, which then frees ``test_mode`` and ``scan_en`` again.
Repair skips a net held constant, so with the case analysis in place the ``scan_en`` net, which reaches every flop,
was never buffered (``runs/place-first.rst``). With both controls free, placement and repair see the functional paths
and the test-mode paths at the functional period, and sign-off's modes hold the controls by case analysis.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - ``func``
     - ``mbist``
     - ``shift``
     - Source
   * - ``clk``
     - 1000 ps
     - 1000 ps
     - 10000 ps
     - port ``clk``
   * - ``pclk``
     - 10000 ps
     - 10000 ps
     - 10000 ps
     - port ``pclk``

- Uncertainty is 30 ps for setup and 8 ps for hold on both clocks in every mode.
- On-chip variation is a derate of 0.95 early and 1.05 late on cell and net delays.
- The SRAM models (``fakeram_256x64``, ``fakeregfile_128x64``) have a typical view only, so their cell delays get
  0.90 early and 1.10 late instead. Timing that rests on them is an estimate.

In shift mode the tester drives both clocks from one source at 10 ns, in phase. The two domains are then one
synchronous system, so the shift SDC has no crossing exception, and a chain that passes from one domain to the other
through its lockup latch is timed like any other path.

Shift-mode hold therefore depends on the two trees. The APB handshake's paths run from ``pclk`` registers in
``u_apb_slave`` into core registers of ``u_regfile`` (the request synchronizer's first stage and
``command_address``), and the acknowledge and read data run back. The ``pclk`` tree alone reaches its 51 registers
about 70 ps after its pin, while the core tree reaches the register file 470 to 545 ps after its own, and on the
first whole sign-off run that gap failed hold by 313 ps. ``flow/cts_post.tcl`` therefore puts a chain of
``BUFx2_ASAP7_75t_R`` stages at the ``pclk`` root and adds stages until the mean arrival at the ``pclk`` registers
comes within 10 ps of the mean arrival at the register file's core registers at SS.

Matching the means at SS is not enough, as the shift mode timed with propagated clocks and placement parasitics on
the clock-tree databases of ``runs/clock-second.rst`` shows (one corner per session):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Shift-mode hold, placement parasitics
     - Builder's tree, 17 stages
     - Designed trunk, 19 stages
   * - ``pclk`` to ``clk``, SS
     - +48.5 ps
     - +21.8 ps
   * - ``pclk`` to ``clk``, FF
     - -35.5 ps, 13 endpoints
     - -49.0 ps, 13 endpoints
   * - ``clk`` to ``pclk``, SS
     - -67.8 ps (``scan_in[3]``), -13.2 ps (acknowledge), 4 endpoints
     - -80.0 ps (``scan_in[3]``), -11.2 ps (acknowledge), 2 endpoints
   * - ``clk`` to ``pclk``, FF
     - +13.7 ps
     - +7.4 ps

The builder's tree figures are after the flow's hold repair and the trunk's are before it. Up to the sixth run the
flow repaired hold with the functional constraints only, where these paths are false for hold, so repair did not
reach them either way. Since the seventh run the flow's own constraints (``flow/gju.sdc``) set ``gju_crossing_hold``,
which keeps the hold checks between ``pclk`` and ``clk`` (``gju_crossings.sdc``). Hold between the two clocks is
checked at the same edges whatever the periods, 1 ns and 10 ns in the flow or 10 ns and 10 ns in shift, so the flow's
hold repair at both corners now works on the same paths that the shift mode checks, ``scan_in[3]`` among them.

At FF the chain's stages speed up more than the core tree, whose delay is partly wire, and the 5% derate acts on
about 260 ps of unshared clock path on each side. On the worst path of the builder's tree the request register's
clock arrives at 226.8 ps and the first synchronizer stage's at 297.4 ps, 70 ps apart (250.3 ps and 334.0 ps on the
trunk). A longer chain would close the forward paths at FF but widen the backward misses at SS, so the chain has to
be set against both directions at both corners, not by a mean at one. That change is not made yet.

The chain stays as it is because the flow's hold repair now closes what the means leave. On the eighth run the chain
came out at 16 stages. Sign-off on that run's base database read shift-mode hold at -9.3 ps at SS, the acknowledge
into its synchronizer; on its ECO database, after the stage's hold repair against sign-off's parasitics, shift-mode
hold was +6.4 ps at SS and +8.8 ps at TT, and at FF -0.43 ps on three endpoints, the worst a scan input in the
dimension staging, off the handshake
(sign-off at ``09ce988``, ``runs/route-eighth.rst``). On the ninth run's database after its threshold-voltage ECO,
sign-off read shift-mode hold at +11.1 ps at SS, +10.0 ps at TT and +1.7 ps at FF (``27b483c``,
``runs/vt-eco.rst``).

Test controls
-------------

``test_mode`` and ``scan_en`` are held by case analysis, 0 in ``func`` and ``mbist`` and 1 in ``shift``. Held at 0 they
select the reset synchronizers and the functional flop inputs, and the clock gates follow their enables. Held at 1 they
bypass the synchronizers, select every scan input and open every clock gate.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``), so
the same SDC holds before and after the clock tree. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output sees
5 fF. Every ``-min`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Ports
     - Clock
     - Input max
     - Output max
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
     - 5000 ps
     - 5000 ps
     - all
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 3000 ps
     - 3000 ps
     - ``shift``
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 500 ps
     - 400 ps
     - ``func``, ``mbist``

The functional budgets stay in force in shift mode, where they are easily met at 10 ns, so that no port path is left
without a check in any mode.

The scan budgets give the tester 3 ns on each side of the 10 ns shift period and leave the block 7 ns from
``scan_in`` to the first flop of a chain and from the last flop to ``scan_out``. Both ends of every chain are near
the west edge, so the block needs far less. In ``func`` and ``mbist`` the stitched chains still connect the scan ports
to functional flops (``scan_in`` to a first flop's ``SI``, a last flop's ``QN`` to ``scan_out``), so those modes give
them the budgets of the other core-clock ports, 500 ps in and 400 ps out, which keeps every port path timed in every
mode.

Exceptions
----------

Every exception sits right below a comment that gives its reason. There is no clock group and no false path that covers setup.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay 1000 -ignore_clock_latency -from rst_n``, ``set_false_path -hold -from rst_n``
     - all
     - Asynchronous reset into the two-flop synchronizer on ``clk`` (and through the test-mode bypass). The input
       delay of 0 against ``clk`` only anchors the paths. The bound keeps the first stage close to the pin and the
       bypass skew below one core period.
   * - ``set_max_delay 1000 -ignore_clock_latency -from presetn``, ``set_false_path -hold -from presetn``
     - all
     - Asynchronous reset into the two-flop synchronizer on ``pclk``, with the same bound.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``pclk`` to ``clk``, ``set_false_path -hold`` between them
     - ``func``, ``mbist``
     - APB request, address and write data into the core. See below.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``clk`` to ``pclk``, ``set_false_path -hold`` between them
     - ``func``, ``mbist``
     - Acknowledge and read data back to the APB side. See below.
   * - ``set_max_delay 1500 -ignore_clock_latency -from scan_in`` to ``pclk``
     - ``func``, ``mbist``
     - With ``scan_en`` held low no scan flop selects its scan input, so a scan input reaches no register. Chain 3
       starts on a ``pclk`` register. Under the crossing bound that path is timed from the core clock's mean
       arrival, which the port budget holds, against a capture without latency: -44.5 ps at SS on the sixth run's
       clock tree database (placement parasitics), the endpoint that stalled the flow's setup repair after global
       routing at -164.6 ps (``runs/route-sixth.rst``). The path's own bound adds the port's 500 ps budget to the
       crossing's 1000 ps. A setup-only false path served first, and sign-off's crossing check failed it as an
       unbounded path between the clocks (``runs/route-seventh.rst``). Hold on the path stays under the crossing's
       own exception. Before the chains are stitched the scan inputs drive nothing and the bound is left out, so that
       it never stands without a path.
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - all
     - Mode selection, as above.

The crossing bound follows from the handshake. The request rises in ``pclk`` with address and data already stable,
passes two ``clk`` flops, and only then does the core sample address and data. Data launched with the request has at
least one full core period before the first synchronizer stage can see the request, and another before the core
samples it. A bound of one core period (1000 ps) therefore leaves a whole cycle of margin for metastability settling
and keeps the skew between request and data below the synchronizer's delay. In the other direction the read data is
held while the acknowledge crosses two ``pclk`` flops, which is 20 ns, so the same 1000 ps bound is far from binding
and simply keeps the wires short.

Flow and reporting notes
------------------------

- OpenSTA passes no clock edge through an ASAP7 ICG whose test enable is tied high, because the clock arc of the cell
  carries a ``when`` condition. In shift mode every gated register would go untimed. The report sessions of the flow
  (``flow/load_slow.tcl``) therefore read copies of the sequential Liberty files without that condition, which the
  Makefile writes to ``build/flow/kit/``. The flow itself times only the functional mode, where the condition does no
  harm.
- The sign-off configuration states the shift-mode limits of every port, the scan ports' 3000 ps included
  (``[[timing.port]]`` in ``signoff/gju.toml``).
