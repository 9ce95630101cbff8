# Archerfish-GJU

Archerfish-GJU (`gju`) is the sort-merge groupjoin unit of an analytics accelerator, one per memory channel. It sorts
probe rows into runs of 1,024 rows, joins each run against a sorted dimension table, and returns count, 64-bit sum,
minimum and maximum of the probe values for every matched key. It is one flat ASAP7 block at 1.0 GHz with 16
single-port run-store SRAMs, two 1R1W staging SRAMs, memory BIST and 16 scan chains, built with two sort lanes.

![Routed block, seventh run](runs/gju_final.png)

The block is **not signed off**. The eighth run (`runs/route-eighth.rst`), from synthesis at one set of committed
inputs, is the first whose router finished without a violation (7 iterations, 41 min). Sign-off on its base database
was cut off when the session ended: 23 checks had passed, the DRC deck and LVS among them, and setup (-32.7 ps), hold
(-9.3 ps), slew (19 pins), clock slew (63 pins) and port skew (53.9 ps) were open, while routing, goals and the record
had not reported, so the run has no verdict and the table below still comes from the seventh run. The ECO stage
(`make eco`) repaired that database to +0.49 ps of setup against sign-off's parasitics, but its routing stopped at 397
violations. `make signoff` now judges the ECO stage's database.

The seventh run (`runs/route-seventh.rst`) took it from synthesis through global
routing without overflow and detailed routing down to 8 router violations in 46 minutes, then fill and GDS. One
`signoff run signoff/gju.toml` on that database, at commit `e381470`, ended **SIGNOFF FAIL**. Every function and
logic check passed, and so did placement, grid, power, IR drop, the kit's DRC deck (no violation beyond the markers
that stock blocks raise) and LVS. Still open: the router's 8 M4 spacings, all from the abutted macro rows; setup,
34.5 ps short at SS on 76 endpoints; hold, up to 29.3 ps short; slew on 20 pins; clock slew on 56 clock pins; and
the port skew of one scan chain's first flop. Each has a fix committed since (floorplan gap, scan chain ends) or a
stage that has not yet run on the block (the ECO stage, `flow/eco.tcl`). The database is not the one `make` rebuilds
at any one commit, because its routing bounds were stopped by hand and the floorplan changed after it was routed, so
this run was not recorded (`runs/signoff.csv` still holds the whole run at `8b9eb9e`).

## Targets and results

Figures marked "the seventh run" come from that sign-off run, at commit `e381470`, on the seventh run's database
(flow at `d4027bb` to global routing and `84bcc04` for detailed routing). `make check-targets`, `make latency` and
`make scan-shift` ran on the same database at commit `596cfef`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS, 5% OCV, 30 ps uncertainty | 1.0 ns | WNS -34.5 ps, 76 of 63,480 endpoints, -0.504 ns in all, extracted; not met | the seventh run (slack) |
| Hold, 8 ps uncertainty | 0 ps at SS, TT and FF | -21.2 ps at FF in every mode (16 endpoints), -29.3 ps at SS in shift (20), -7.0 ps at TT (4); not met | the seventh run (slack) |
| Throughput, cycles per run times lanes | at most 1,024 | 511.94 x 2 = 1,023.9 | the seventh run (bench) |
| Latency, level-B read address to result port | at most 10 cycles | 8 cycles less waits | `make latency` |
| Outline | 3:2, long side south, 52% | die 313.2 x 209.52 um, core 308.88 x 205.2 um; 52.2% at floorplan, 55.5% after routing | `make check-targets` |
| SLVT share | at most 25% of cells | 14.80% (20,654 of 139,589 cells) | `make check-targets` |
| MBIST, March C- on 18 macros | within 20,000 cycles, fail per macro over APB | 2,565 cycles; each of the 18 macros faulted in turn is flagged by its own index only, on the RTL and on the synthesized netlist (`runs/bist-macros.rst`) | the seventh run (bench); `make bist-rtl`, `make bist-netlist` |
| Scan | 16 chains within two flops | 16 chains of 1,933 to 1,934 flops | `make check-targets`; `make scan-shift` |
| Coverage | lines and branches at least 90% | lines 100.0%, branches 99.8% | the seventh run (coverage) |
| Static IR drop | at most 2.5% per rail | 1.35% (9.47 mV) at 134.1 mW on the bench workload; an estimate, since the SRAMs' power is what their typical-only Liberty states | the seventh run (ir, power) |
| Signal layers | M2 to M7 | M2 to M7; 8 router violations (M4 spacing at the macro rows), 0 deck violations | the seventh run (routing, drc); `make check-targets` |
| Cells | planned at the measured size (`doc/spec.rst`); the requirements estimated about 48,000 placed | 126,321 after synthesis, 139,589 placed after routing | the seventh run (size, placement) |

Timing figures with the SRAMs on a path rest on their typical-only Liberty and are estimates.

## RTL freeze

The RTL is frozen at commit `b13906f` (2026-12-20), the last commit that changed `rtl/`, with the outline of the
first layout: die 313.2 x 209.52 um, core 308.88 x 205.2 um. Later RTL changes need a reason from a report, a review or
a failing test, named in the commit. The first such change is `fe0bd87` (2026-12-22): entry 0 of the lane head array
keeps its segment one-hot for the segment buffer's selects, with the whole run's worst setup path as its reason
(`runs/route-fourth.rst`). The figures in the table above are from the RTL of `fe0bd87`.

## Status

Closed: the specification and review table (`doc/`), the reference and cycle models (`model/`), the full RTL at two
lanes with its unit benches, the top-level testbench (12 runs, all passing), coverage, mutants, constraints for the
three modes, the flow from synthesis to GDS on the designed floorplan, scan stitching, the clock tree, the power grid
derived from the drop budget (`doc/floorplan.rst`), and the project's own checks (targets, latency, scan shift, BIST
fault simulation, four-state reset check). On the seventh run's database sign-off passes the netlist checks
(equivalence with the synthesized netlist and with the RTL, gate-level simulation, structure, crossings), placement,
macros, grid, power, IR drop, corners, parasitics, exceptions, the DRC deck and LVS. The kit has no antenna rules,
so the antenna check does not apply.

Open, each with its figure and cause in `signoff/pending`:

- Routing: 8 M4 spacings where level A's `rd_out[0]` pin sits 0.048 um above the level-B macro below it. The
  floorplan leaves one M4 track between the rows since `513fe50`. A rerun from the floorplan with that gap reached
  global routing without overflow at -22.1 ps (in `build/`), and has not been routed in detail.
- Setup (-34.5 ps, 76 endpoints), hold (-29.3 ps), slew (20 pins): the flow repairs with global-route parasitics only.
  The ECO stage (`make eco`, `flow/eco.tcl`) repairs against sign-off's parasitics at both corners and routes the
  change. It was tried on the platform's `gcd` (`runs/eco-probe.rst`). On the seventh run's database its repair
  reached +0.35 ps of setup and +5.0 ps of hold against sign-off's parasitics. Routing the change went from 6,388 to
  380 violations in two router iterations and then stopped on two pins without access (DRT-1231); the stage was
  stopped during its retry, so no repaired database exists yet (`runs/route-seventh.rst`).
- Clock slew: 56 clock pins over 60 ps at TT, worst 80.7 ps, on level-B slots' leaf nets.
- Port skew: chain 5 started on a flop behind a clock gate, 76 ps after the mean. The stitch ends every chain on an
  ungated flop since `596cfef`, not yet through a clock tree.
- Two constraint findings of the seventh run are fixed in the committed files (`806d67d`, `5e6ee8c`): the scan input into the
  chain that starts on a `pclk` register has its own delay bound, and `signoff/gju.toml` states the scan ports'
  functional budgets.

No release has been made: release 1.0 waits for a closure run of `make signoff SIGNOFF_FLAGS=--record` from a
clean clone.

Also open: the clock tree is still the tool's H-tree, not the designed trunk of `flow/clock_tree.tcl`
(`runs/clock-second.rst`); the band under level B is spread by the placement density alone; the hand-off timing
models give the latest clock-to-output as the earliest one, up to 219 ps above flat timing at SS (`make views` on the
seventh run's database), which would hide hold at the top. The block is flat, so flat timing across a hierarchy does
not apply.

Known weaknesses of the checks: three mutants survive, none with a bench test. `make proofs` (outside CI) proves on
the smallest module that two of them cannot change a result (95 in the beat buffer's idle flag, 14 in the reducer's
beat maximum while `test_mode` is low). Both proofs start from a state of zeros, and the step from the reducer to
`res_data` is read from the RTL, not proved. Survivor 4, in the merge tree root's compare, stays a listed miss
(`runs/survivors.rst`). The DRC deck runs on the windows that sign-off draws, not on the whole die.

## Building

The project needs the installed ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`, `$PDK_ROOT`), Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's sign-off. Detailed routing and
the stages after it need jemalloc (Debian package `libjemalloc2`), which `flow/openroad_route.sh` preloads.

    .ci/run                      # the continuous-integration checks
    make place                   # synthesis, floorplan and placement in build/flow (4 threads)
    make cts grt                 # clock tree (8 threads), global routing with repair (12 threads)
    make route finish            # detailed routing in bounds, fill and GDS (14 threads, alone on the machine)
    make eco                     # repair against sign-off's parasitics and route the change (variant eco)
    make signoff                 # rebuild what is out of date, signoff run, and the project's own checks
    make signoff SIGNOFF_FLAGS=--record    # the same, writing the run's figures to runs/signoff.csv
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
