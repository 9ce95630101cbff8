# Archerfish-GJU

Archerfish-GJU (`gju`) is the sort-merge groupjoin unit of an analytics accelerator, one per memory channel. It sorts
probe rows into runs of 1,024 rows, joins each run against a sorted dimension table, and returns count, 64-bit sum,
minimum and maximum of the probe values for every matched key. It is one flat ASAP7 block at 1.0 GHz with 16
single-port run-store SRAMs, two 1R1W staging SRAMs, memory BIST and scan flops, built with two sort lanes.

![Placed block, two lanes](runs/gju_place.png)

The block is **not signed off**. The RTL passes its testbench, and the flow reaches detailed placement, where the
slow-corner setup slack is 39 ps short of the 1.0 ns clock (within 4% of the period). Clock tree, scan stitching,
routing, GDS and a whole `signoff` run have not been done.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | placed WNS -39.2 ps, TNS -5.9 ns, 720 failing endpoints (not met) | `runs/place-lanes2.rst`, third run, commit `b13906f` |
| Hold, 8 ps uncertainty | SS and FF | SS placed, ideal clocks: +13.7 ps; FF not yet timed | `runs/place-lanes2.rst`, commit `b13906f` |
| Throughput, cycles per run times lanes | at most 1,024 | 511.94 x 2 = 1,023.9 | bench `+test=workload`, commit `f6f5bc4` |
| Latency, level-B read address to result port | at most 10 cycles | at most 5 + 4 = 9 cycles by the cycle models and unit benches, not checked at the ports | `doc/merge_levels.rst`, `doc/join.rst` |
| Outline | 3:2, long side south, 52% | 308.9 x 205.2 um, aspect 1.505, 52.1% | `runs/place-lanes2.rst`, commit `b13906f` |
| SLVT share | at most 25% of cells | 14.1% after placement (20.1% after synthesis) | `runs/place-lanes2.rst`, commit `b13906f` |
| MBIST, March C- on 18 macros | within 20,000 cycles, fail per macro over APB | 2,565 cycles, all 18 pass | bench `+test=bist` |
| Scan | 16 chains within two flops | scan flops placed, chains not stitched | |
| Static IR drop | at most 2.5% per rail | not measured | |
| Signal layers | M1 to M7 | placement only, no routing yet | |
| Cells | about 48,000 placed (estimate) | 125,182 after synthesis, 123,788 placed | `runs/lanes.rst`, `runs/place-lanes2.rst` |

## Status

Closed: the specification and review table (`doc/`), the reference and cycle models (`model/`), the full RTL at two
lanes with its unit benches, the top-level testbench (11 runs, all passing), constraints for the three modes, and the
flow through placement on the designed floorplan.

Open, each with its reason in `signoff/pending`: the last 39 ps of placed setup slack (the lane's NEXT-rank refill and
the BIST start rule's path from `dim_valid`), the clock tree, scan stitching, routing, GDS and every layout,
timing and deck check of `signoff`, the port-level latency check, and the gap between the synthesized size and the
48,000-cell estimate. The block is flat, so flat timing across a hierarchy does not apply.

## Building

The project needs the installed ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`, `$PDK_ROOT`), Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's sign-off.

    .ci/run                      # the continuous-integration checks
    make place                   # synthesis, floorplan and placement in build/flow
    make unit                    # unit benches
    signoff run signoff/gju.toml --only lock,design,bench --out build/signoff/function

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Repository

- `rtl/` the design, one module per file; `models/` behavioural SRAM models, good and faulty.
- `tb/` the testbenches; `model/` the reference model and the cycle models; `tests/cases/` generated test input.
- `constraints/` one SDC per mode; `flow/` flow settings and Tcl; `scripts/` the floorplan check.
- `signoff/` the sign-off configuration, the locked limits and the pending list.
- `doc/` the specification, interface, floorplan, constraints, design review and integration notes.
- `runs/` the table of runs and their records.
