# Archerfish-GJU

Archerfish-GJU (`gju`) is the sort-merge groupjoin unit of an analytics accelerator, one per memory channel. It sorts
probe rows into runs of 1,024 rows, joins each run against a sorted dimension table, and returns count, 64-bit sum,
minimum and maximum of the probe values for every matched key. It is one flat ASAP7 block at 1.0 GHz with 16
single-port run-store SRAMs, two 1R1W staging SRAMs, memory BIST and 16 scan chains, built with two sort lanes.

![Placed block, two lanes](runs/gju_place.png)

The block is **not signed off**. The RTL passes its testbench, coverage and mutant checks, the scan chains are
stitched, the clock tree is built and global routing leaves no overflow. With global-route parasitics after the
repair there, setup at the slow corner is 41 ps short and hold is met. Detailed routing no longer runs out of memory:
under jemalloc it fits the machine with the swap file unused, but its first pass alone takes 2 hours 5 minutes at 14
threads and leaves 91,903 violations, and the run was stopped at the start of its second pass for session time
(`runs/route-third.rst`). No routed database, GDS or whole `signoff` run on a final database exists yet
(`signoff/pending`).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS, 5% OCV, 30 ps uncertainty | 1.0 ns | global routing of the third tree after repair: WNS -41.2 ps, TNS -43.7 ns over 2,812 endpoints (global-route parasitics; not met; not extracted); the rebuild at `6a78d8b` repeats the repair's figures exactly | `runs/route-second.rst` (`d08e541`), `runs/route-third.rst` |
| Hold, 8 ps uncertainty, FF | 0 ps | global routing of the third tree: +5.0 ps over both corners after 1,031 more hold buffers (repair's own figure, global-route parasitics) | `runs/route-second.rst` (`d08e541`) |
| Throughput, cycles per run times lanes | at most 1,024 | 511.94 x 2 = 1,023.9 | `signoff run --only lock,design,bench,coverage,mutants`, commit `f66f351` |
| Latency, level-B read address to result port | at most 10 cycles | 8 cycles less waits, every record of 11 bench runs | `make latency`, commit `45ac2bc` |
| Outline | 3:2, long side south, 52% | die 313.2 x 209.5 um, core 308.9 x 205.2 um, aspect 1.505, 52.1% | `make check-targets` on the placed database, commit `f66f351` |
| SLVT share | at most 25% of cells | 14.1% after placement | `make check-targets`, commit `f66f351` |
| MBIST, March C- on 18 macros | within 20,000 cycles, fail per macro over APB | 2,565 cycles; a faulty macro is flagged by its own index on RTL and on the clock-tree netlist | bench `+test=bist`; `make bist-netlist`, commit `f63c288` |
| Scan | 16 chains within two flops | 16 chains of 1,931 to 1,932 flops, all shift on the clock-tree netlist | `make scan-shift`, commit `f63c288` |
| Coverage | lines and branches at least 90% | lines 100.0%, branches 99.8% | `signoff run --only bench,coverage,mutants`, commit `553e07c` |
| Static IR drop | at most 2.5% per rail | not measured yet | |
| Signal layers | M2 to M7 | global routing on M2 to M7 with no overflow; detailed routing's first pass ended with 91,903 violations, no routed database yet | `runs/route-third.rst` (`5f5bcec`) |
| Cells | about 48,000 placed (estimate) | 125,182 after synthesis, 135,604 after the third tree with 4,995 hold buffers | `runs/lanes.rst`, `runs/cts-first.rst`, commit `e25ef69` |

Figures at global routing and before rest on estimated wire parasitics (placement or global-route) and on the
SRAMs' typical-only Liberty, so they are estimates.

## RTL freeze

The RTL is frozen at commit `b13906f` (2026-12-20), the last commit that changed `rtl/`, with the outline of the
first layout: die 313.2 x 209.52 um, core 308.88 x 205.2 um. Later RTL changes need a reason from a report, a review or
a failing test, named in the commit. The first such change already has its report: the lane head array's compare path
misses by 32 to 44 ps after the tree (`runs/place-third.rst`, `runs/cts-first.rst`).

## Status

Closed: the specification and review table (`doc/`), the reference and cycle models (`model/`), the full RTL at two
lanes with its unit benches, the top-level testbench (12 runs, all passing), coverage, mutants, constraints for the
three modes, the flow through placement on the designed floorplan, scan stitching, and the clock tree with the SRAM
clocks fed ahead of their registers.

Open, each with its reason in `signoff/pending`: setup after global routing, detailed routing, GDS and every layout,
timing and deck check of `signoff`, the SRAM clock lead (5 to 25 ps ahead for twelve pins, up to 70 ps behind for
six, against the planned 50 ps ahead), and the gap between the synthesized size and the 48,000-cell estimate. The tree is
the tool's own H-tree from the west-edge root, not the planned trunk with a branch per channel. The block is flat, so
flat timing across a hierarchy does not apply. `.ci/run` passed all six of its steps at commit `219904b`, from a clean
clone with an empty home folder.

Known weaknesses of the checks: the mutant check passes (by the design's own bench, 93.3% of all drawn mutants and
95.0% of the control mutants are caught, in a run of `signoff run --only bench,coverage,mutants` at commit
`553e07c`), but three mutants survive, none of them with a test. Survivor 4, in the merge tree root's compare of its
first input row against its lowest feedback row, cannot be seen at the block's ports with two lanes
(`doc/merge_levels.rst`). Survivor 95, in the beat buffer's idle flag, is equivalent to the design in every state
reachable from reset (`doc/merge_levels.rst`). Survivor 14, in the reducer's beat maximum, reaches a record only in
test mode, where the ports carry no specified result (`doc/join.rst`). The proofs behind 95 and 14 were run outside
the repository and are not committed. Detailed routing's first pass on the clock-tree database takes 8.4 times the CPU time of the same
pass on the placed database. Moving the clock nets onto the signal layers did not change it (21,790 violations at 30%
of the pass against 21,610), nor did removing the 6,026 hold buffers (20,672); the cause is not found yet.

## Building

The project needs the installed ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`, `$PDK_ROOT`), Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's sign-off. Detailed routing and
the stages after it need jemalloc (Debian package `libjemalloc2`), which `flow/openroad_route.sh` preloads.

    .ci/run                      # the continuous-integration checks
    make place                   # synthesis, floorplan and placement in build/flow (4 threads)
    make cts grt                 # clock tree (8 threads), global routing with repair (12 threads)
    make route finish            # detailed routing and GDS (14 threads, alone on the machine)
    make signoff                 # rebuild what is out of date, signoff run, and the project's own checks
    make check-targets scan-shift bist-netlist latency xcheck    # the project's own checks one by one
    make clock-report            # insertion delay and skew by region
    make tree-reports            # timing after the tree, with global-route parasitics
    make views                   # hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC

`build/` may be a link to a cache folder; every result is rebuilt from the committed files, and a stage runs again
only when the content of its inputs changed (`scripts/restore_mtimes.py`).

## Repository

- `rtl/` the design, one module per file; `models/` behavioural SRAM models, good and faulty.
- `tb/` the testbenches; `model/` the reference model and the cycle models; `tests/cases/` generated test input.
- `constraints/` one SDC per mode; `flow/` flow settings and Tcl; `scripts/` the floorplan check and helpers.
- `checks/` the project's own checks: targets, scan shift and BIST fault simulation on the netlist.
- `signoff/` the sign-off configuration, the locked limits, IR feed points and the pending list.
- `doc/` the specification, interface, floorplan, constraints, design review and integration notes.
- `runs/` the table of runs and their records.
