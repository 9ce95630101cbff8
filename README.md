# Archerfish-GJU

Archerfish-GJU (`gju`) is the sort-merge groupjoin unit of an analytics accelerator, one per memory channel. It sorts
probe rows into runs of 1,024 rows, joins each run against a sorted dimension table, and returns count, 64-bit sum,
minimum and maximum of the probe values for every matched key. It is one flat ASAP7 block at 1.0 GHz with 16
single-port run-store SRAMs, two 1R1W staging SRAMs, memory BIST and 16 scan chains, built with two sort lanes.

![Routed block, threshold-voltage ECO database of the ninth run](runs/gju_final.png)

The block passes sign-off. `make signoff SIGNOFF_FLAGS=--record` at commit `8d12434` rebuilt the threshold-voltage
ECO (`make vt`) on the ninth run's ECO database, ran `signoff run signoff/gju.toml -D variant=vt` and the project's
own checks (`check-targets`, `scan-shift`, `bist-netlist`, `xcheck`, `bist-rtl` and `views`) on the result, and ended
**SIGNOFF PASS** with 28 checks passed, none pending, and every project check passed (`runs/vt-eco.rst`). The first
such run, at `27b483c`, gave the same figures. Both runs reused an existing build folder, so release 1.0, which needs
the same run from a clean clone, has not been made.

## Targets and results

Rows marked "sign-off" come from the recorded run at `8d12434` (`runs/signoff.csv`, `runs/vt-eco.rst`), and the
others from the project's checks in the same `make signoff`. The database is the ninth run's: the eighth run's base
database rebuilt on a new machine from an empty `build/` with the same figures at every stage
(`runs/route-ninth.rst`), its ECO stage, and 27 cells swapped to SLVT by the threshold-voltage ECO.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS, 5% OCV, 30 ps uncertainty | 1.0 ns | WNS +0.33 ps (an input port path), internal paths +5.5 ps, extracted; met | sign-off (slack) |
| Hold, 8 ps uncertainty | 0 ps at SS, TT and FF | +1.7 ps at FF and +10.0 ps at TT in every mode, +18.0 ps at SS (+11.1 ps in shift); met | sign-off (slack) |
| Port skew, registers on port paths | within 50 ps of the mean clock arrival | 36.7 ps; met | sign-off (clocks) |
| Slew and clock slew | Liberty limits; clock pins 60 ps at TT | no pin over either limit; worst clock pin 49.3 ps | sign-off (electrical, clocks) |
| Throughput, cycles per run times lanes | at most 1,024 | 511.94 x 2 = 1,023.9 | sign-off (bench) |
| Latency, level-B read address to result port | at most 10 cycles | 8 cycles less waits | `make latency` |
| Outline | 3:2, long side south, 52% | die 313.2 x 209.52 um, core 308.88 x 205.2 um; 52.22% at floorplan, 55.68% after routing | `make check-targets` |
| SLVT share | at most 25% of cells | 14.68% (20,754 of 141,413 cells) | `make check-targets` |
| MBIST, March C- on 18 macros | within 20,000 cycles, fail per macro over APB | 2,565 cycles; each of the 18 macros faulted in turn is flagged by its own index only, on the RTL and on the routed netlist | sign-off (bench); `make bist-rtl`, `make bist-netlist` |
| Scan | 16 chains within two flops | 16 chains of 1,933 to 1,934 flops, every flop on a chain, every chain shifted on the routed netlist | `make check-targets`; `make scan-shift` |
| Coverage | lines and branches at least 90% | lines 100.0%, branches 99.8% | sign-off (coverage) |
| Static IR drop | at most 2.5% per rail | 1.65% (11.5 mV) at 134.3 mW on the bench workload; an estimate, since the SRAMs' power is what their typical-only Liberty states | sign-off (ir, power) |
| Signal layers | M2 to M7 | M2 to M7; 0 router violations, 0 deck violations beyond the kit's stock markers | sign-off (routing, drc); `make check-targets` |
| Cells | planned at the measured size (`doc/spec.rst`); the requirements estimated about 48,000 placed | 126,321 after synthesis, 141,413 placed after the ECO stages | sign-off (size, placement) |

Timing figures with the SRAMs on a path rest on their typical-only Liberty and are estimates.

## RTL freeze

The RTL is frozen at commit `b13906f` (2026-12-20), the last commit that changed `rtl/`, with the outline of the
first layout: die 313.2 x 209.52 um, core 308.88 x 205.2 um. Later RTL changes need a reason from a report, a review or
a failing test, named in the commit. The first such change is `fe0bd87` (2026-12-22): entry 0 of the lane head array
keeps its segment one-hot for the segment buffer's selects, with the whole run's worst setup path as its reason
(`runs/route-fourth.rst`). The second is `68a8744` (2026-12-24): with four lanes the level-B reader reads a lane that
holds fewer than five beats ahead of its forecast, with lost cycles on short and shuffled runs at four lanes as its
reason. It leaves the two-lane choice as it was, and `make synth` gives the same two-lane netlist before and after
it (`runs/four-lane-floor.rst`). The figures in the table above are from the RTL of `fe0bd87` and hold for
`68a8744`, whose netlist is the same.

## Status

Closed: the specification and review table (`doc/`), the reference and cycle models (`model/`), the full RTL at two
lanes with its unit benches, the top-level testbench, coverage, mutants, constraints for the three modes, the flow
from synthesis to GDS on the designed floorplan, scan stitching, the clock tree, the power grid derived from the drop
budget (`doc/floorplan.rst`), the ECO stage on the routed database (`make eco`: clock leaf splits and delays, repair
against sign-off's parasitics, every net routed again), the threshold-voltage ECO after it (`make vt`: logic cells on
setup paths within 5 ps swapped to SLVT against sign-off's parasitics, no wire changed), and the project's own checks
(targets, latency, scan shift, BIST fault simulation, four-state reset check). Every sign-off check passes on the
final database, setup and hold in every mode and corner among them, and `signoff/pending` is empty. The kit has no
antenna rules, so the antenna check does not apply.

With four lanes, which the block supports but was not laid out at, the block keeps one run every 256 cycles on the
inputs that lost cycles before `68a8744`: short runs, tied padding keys, clustered lanes and sorted runs in shuffled
chunks (`make bench-lanes`, `make merge-model`, `runs/four-lane-floor.rst`). That rests on the cycle model's random
workloads and the bench runs, not on a proof, and the four-lane block with the new reader logic has not been
synthesized or timed.

Open:

- Release 1.0. It needs one `make signoff SIGNOFF_FLAGS=--record` from a clean clone with an empty build folder. The
  passing runs above reused a build folder whose base database was built by `make finish` at `d95aa74` (flow inputs up
  to routing as at `8d12434`) and whose ECO stage ran at `6a131e6` (the same ECO scripts). The flow has repeated its
  figures exactly at fixed thread counts (`runs/route-ninth.rst`), but a clean rebuild of `8d12434` has not been run.
- Setup margin. The worst setup path is an input port path at +0.33 ps, and internal paths stand at +5.5 ps because
  27 cells were swapped to SLVT, not because the head array's logic depth was cut. The RTL change that design review
  rows 21 and 34 point to has not been made (`runs/vt-eco.rst`).
- The clock tree is still the tool's H-tree, not the designed trunk of `flow/clock_tree.tcl` (`runs/clock-second.rst`),
  and the SRAM clock pins lag their registers by up to 47.6 ps where the plan wants a lead (`make clock-report` on the
  final database with placement estimates, `runs/vt-eco.rst`). The band under level B is spread by the placement
  density alone.
- Hand-off views: the Liberty models give the latest clock-to-output as the earliest as well, up to 197.5 ps above
  flat timing at slow (`probe_ready`), which would hide hold at a top, and the abstract's obstructions stop 2.16 um
  short of the east edge and 0.643 um short of the north edge (`flow/views/README.rst`, `make views` at `27b483c`
  and `8d12434`). The block is flat, so flat timing across a hierarchy does not apply.

Known weaknesses of the checks: three mutants survive, none with a bench test. `make proofs` (outside CI) proves on
the smallest module that two of them cannot change a result (95 in the beat buffer's idle flag, 14 in the reducer's
beat maximum while `test_mode` is low). Both proofs start from a state of zeros, and the step from the reducer to
`res_data` is read from the RTL, not proved. Survivor 4, in the merge tree root's compare, stays a listed miss
(`runs/survivors.rst`). The DRC deck runs on the windows that sign-off draws (135 of 672), not on the whole die.
`make -n signoff` runs the sign-off command, because it shares a recipe line with sub-makes. The threshold-voltage
ECO times the block in one session with both corners loaded, where the port budgets' reference latency differs from
sign-off's one-corner sessions, so it does not judge port paths as sign-off does and left the worst of them at
+0.33 ps.

## Building

The project needs the installed ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`, `$PDK_ROOT`), Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's sign-off. Detailed routing and
the stages after it need jemalloc (Debian package `libjemalloc2`), which `flow/openroad_route.sh` preloads.

    .ci/run                      # the continuous-integration checks
    make place                   # synthesis, floorplan and placement in build/flow (4 threads)
    make cts grt                 # clock tree (8 threads), global routing with repair (12 threads)
    make route finish            # detailed routing in bounds, fill and GDS (14 threads, alone on the machine)
    make eco                     # ECO on the routed database: clock fixes, repair against sign-off's parasitics, routing (variant eco)
    make vt                      # threshold-voltage ECO on the ECO database: SLVT swaps, no routing (variant vt, the final database)
    make signoff                 # rebuild what is out of date, signoff run, and the project's own checks
    make signoff SIGNOFF_FLAGS=--record    # the same, writing the run's figures to runs/signoff.csv
    make check-targets scan-shift bist-netlist latency xcheck    # the project's own checks one by one
    make merge-model             # level-B and merge-tree cycle model at both lane counts, with random workloads
    make bench-lanes             # top-level bench at four and two lanes: sustained pace of short and shuffled runs
    python3 scripts/signoff_summary.py --report build/signoff/gju/report.json --steps build/signoff-steps --log LOG
                                 # tables for a run record from make signoff's report, step logs and console log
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
