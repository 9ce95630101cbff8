BIST fault cases on every macro
===============================

Until this run the whole-block BIST checks covered four of the 18 macros. The sign-off extra bench faulted
``g_ram_a[5]``, ``g_ram_b[6]`` and ``g_stage[1]`` one at a time and then all 18 at once, and the netlist check ran
the same three macros, with each expected ``BIST_FAIL`` value typed into the makefile. A wrong index for any other
macro, or two macros wired to one fail bit, would have gone unseen.

We now hold both checks to one macro index table, ``checks/bist_macros.txt``, with a case name, the index and the
instance of each macro. ``make bist-rtl`` (``checks/bist.mk``) builds the fault bench with Verilator as the sign-off
command does and runs ``no_fault`` and one case per row. ``make bist-netlist`` takes its cases from the same table.
``checks/bist_case.sh`` judges both. A case fails unless the bench passes, the fault models report exactly one
faulty instance (none for ``no_fault``), and every ``BIST_FAIL`` read holds the bit of the case's own index alone.
The bench takes the expected value from ``+expect_fail``, so the table and not the bench's own decoding of the name
decides what is right.

All runs were made on ``5c11f32`` with these changes in the working tree, at most three processes at a time, on a
machine shared with a flow run. The netlists came from that flow run, because ``6_final.v`` did not exist yet.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Run
     - Cases
     - Result
     - Wall-clock
   * - ``make -j3 bist-rtl``
     - all 19
     - PASS
     - 22 s (build 18 s)
   * - ``make bist-rtl``, no ``-j``
     - all 19
     - PASS
     - 25 s (build 21 s)
   * - ``make -j3 bist-rtl BIST_RTL_ARGS=+fault=coupling``
     - all 19
     - PASS
     - 27 s
   * - ``make -j3 bist-netlist``, synthesized netlist
     - all 19
     - PASS
     - 349 s (23 to 79 s per case)
   * - As above with ``+fault=coupling``
     - ``ram_a0``, ``ram_b7``, ``stage0``
     - PASS
     - 70 s
   * - ``make -j3 bist-netlist``, netlist of ``3_place.odb``
     - ``no_fault``, ``ram_a5``, ``ram_b6``, ``stage1``
     - PASS
     - 193 s (86 to 88 s per case)

Lines from the passing runs:

.. code-block:: text

   BIST RTL PASS ram_b6: g_ram_b[6].u_ram.u_macro, index 14, 2 readings, 0 s
   BIST RTL PASS stage0: g_stage[0].u_ram.u_macro, index 16, 2 readings, 0 s
   BIST RTL PASS: 19 cases
   BIST NETLIST PASS ram_b6: g_ram_b[6].u_ram.u_macro, index 14, 1 readings, 75 s
   BIST NETLIST PASS: 19 cases

The RTL bench starts BIST twice per case, and all 38 readings of ``BIST_CYCLES`` were 2,565. The 19 netlist cases on
the synthesized netlist read 2,565 as well. This is the figure derived from the controller in
``doc/control_and_test.rst`` (2,560 operations, four drain cycles and the done cycle), against the limit of 20,000.
``STATUS`` read 0x14 after every faulty case and 0x04 after ``no_fault``. The ``no_fault`` RTL case also passed 763
result beats of traffic after the test.

The five runs of the sign-off extra bench (three single macros, all 18, none) were repeated on the same Verilator
build without ``+expect_fail``, and each ended in ``BENCH PASS``. ``signoff run signoff/gju.toml --only bench -j 3``
with the changed bench then gave ``PASS  bench        16 of 16 items passed, 38 s`` and ``bench_bist_cycles=2565``.

Bad inputs
----------

Each check was run on two bad copies of the table, kept under ``build/bist-work/``. In one every index is one
higher, and in the other ``ram_a4`` names ``g_ram_a[3]``, ``ram_b2`` names a ``g_ram_b[8]`` that does not exist and
``stage0`` names ``u_ram.u_macro``, which matches all 18. Every run exited non-zero.

.. code-block:: text

   BIST RTL FAIL ram_a0: g_ram_a[0].u_ram.u_macro, no BENCH PASS, flagged index 0, expected 1, 0 s
   BIST RTL FAIL stage1: index 18 of stage1 in build/bist-work/macros_shifted.txt is beyond the 18 macros
   BIST RTL FAIL: 18 of 19 cases

   BIST RTL FAIL ram_a4: g_ram_a[3].u_ram.u_macro, no BENCH PASS, flagged index 3, expected 4, 0 s
   BIST RTL FAIL ram_b2: g_ram_b[8].u_ram.u_macro, no BENCH PASS, 0 faulty instances, expected 1, flagged index
   none, expected 10, 0 s
   BIST RTL FAIL stage0: u_ram.u_macro, no BENCH PASS, 18 faulty instances, expected 1, flagged index 0 1 2 3 4 5 6 7
   8 9 10 11 12 13 14 15 16 17, expected 16, 0 s
   BIST RTL FAIL: 3 of 19 cases

   BIST NETLIST FAIL ram_a5: g_ram_a[5].u_ram.u_macro, simulator exited with status 1, flagged index 5, expected 6,
   55 s
   BIST NETLIST FAIL ram_b2: g_ram_b[8].u_ram.u_macro, simulator exited with status 1, 0 faulty instances,
   expected 1, flagged index none, expected 10, 39 s

The netlist runs on bad tables used the synthesized netlist and only the cases shown.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before
     - After
   * - Macros faulted one at a time, RTL
     - 3 of 18
     - 18 of 18
   * - Macros faulted one at a time, netlist
     - 3 of 18
     - 18 of 18 (synthesized netlist)
   * - Source of the expected index
     - bench decoding the name, makefile values
     - ``checks/bist_macros.txt``
   * - Time of the RTL check
     - part of the sign-off bench
     - 25 s for 19 cases

Not checked
-----------

- The final netlist has not been run. From the placed netlist and the earlier clock-tree run we expect 100 to 130 s
  per case, so about 20 minutes for all 19 cases at ``-j2`` and 15 minutes at ``-j3``. The final run should use all
  19.
- ``make bist-rtl`` is not in CI yet. It needs ``include checks/bist.mk`` in the Makefile, and all runs above called
  it with ``make -f Makefile -f checks/bist.mk``.
- The RTL cases run in Verilator, which is two-state. No four-state run of the fault bench was made.
- Every check is a zero-delay simulation. BIST at 1.0 GHz is a question for the sign-off STA in the ``mbist`` mode.

Eighth run
----------

The first two items above no longer hold. In the ``make signoff`` run at ``09ce988`` (``runs/route-eighth.rst``),
``make bist-netlist`` passed all 19 cases on the netlist of the ECO database, and ``make bist-rtl`` passed all 19 cases
in the same run. ``make bist-netlist`` passed all 19 cases again on the third ECO database, beside the sign-off run at
``7254d42``. The record gives no time per case for either netlist run.

``make bist-rtl`` was already in CI when this record was written. Its own commit (``dac3f35``) added
``include checks/bist.mk`` to the Makefile and ``make -j3 bist-rtl`` to ``.ci/run``, which still runs it. No later
record changes the last two items.
