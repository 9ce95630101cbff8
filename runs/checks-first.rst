Flow checks on good and bad input
=================================

Both flow checks ran on the databases of the first placement (``place-first.rst``), then on deliberately damaged
copies of them, to see that each fails where it must. The damaged copies were made by small OpenROAD scripts in the
build folder and are not part of the repository.

ci-flow
-------

On the global-placement database, ``make ci-flow`` read the three modes' SDCs and OpenROAD's reports and passed in
6.5 minutes::

    ci-flow: func, shift, mbist clean

The damaged copy had an SDC that adds an input delay on a port that does not exist (``probe_dta``), one staging macro
moved onto the other, and the ``VDD`` pin of ``g_ram_a[3]`` disconnected. The verdict failed with::

    FAIL func: reading the SDC: [WARNING STA-0366] port 'probe_dta' not found.
    FAIL func: macro ILLEGAL  g_stage\[0\].u_ram.u_macro  fakeregfile_128x64  R0  361.432  47.520 overlaps g_stage\[1\].u_ram.u_macro
    FAIL func: macro ILLEGAL  g_stage\[1\].u_ram.u_macro  fakeregfile_128x64  R0  361.432  57.520 overlaps g_stage\[0\].u_ram.u_macro
    FAIL func: supply pins off the grid nets: unconnected supply pins 1
    ci-flow: 4 faults

A failing ``check_power_grid`` (``PSM-0069``) stops the report session, and the verdict then lists the reports of that
mode as missing.

check-floorplan
---------------

On the placed database every check passed (``check-floorplan: all passed``). The damaged copy had ``g_ram_a[0]`` turned
to ``R0`` and the pins of ``res_data[0]`` and ``res_data[1]`` swapped, and the script exited with status 1::

    FAIL  orientation g_ram_a\[0\].u_ram.u_macro: R0, top 246.240 (want MY against the north edge)
    FAIL  channel g_ram_a\[0\].u_ram.u_macro: pins face the core edge
    FAIL  south order: 1 pins out of order {res_data[1]}
    check-floorplan: 3 failed

Run on the global-placement database instead, the cell keep-out check failed (203 cells within 1.08 um of a macro,
which legalization later moves). On that database the script now holds the rows to the halo instead
(``FLOW_GLOBAL=1``), which is how CI runs it; on the second placement's database that form passed
(``macro keep-outs: 0 rows within 1.08 um of a macro``).

What these do not cover
-----------------------

- ``ci-flow`` judges the supply by the pins' nets and by ``check_power_grid -floorplanning``, which ignores standard
  cells before legalization. Rails and straps are judged only by that and by sign-off's grid check later.
- Unconstrained endpoints are taken from OpenSTA's ``check_setup``. In shift mode OpenSTA times registers behind clock
  gates only because the report sessions read library copies without the ICG ``when`` condition
  (``doc/constraints.rst``).
