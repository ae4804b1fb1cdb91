# Tonopah-SRC

Tonopah-SRC is the decimating resampler of one channel of a two-channel
digitizer ASIC. It accepts four 14-bit samples on every edge of the 82.5 MHz
sample clock, decimates by 2 to 128 in halfband stages, resamples by any ratio
from 0.5 to 1 in a cubic Farrow interpolator and delivers 64-bit words of four
samples on a 62.5 MHz output clock. A 20 MHz serial register ring configures
it. The block is one flat level, `tonopah_src`, in sky130hd with six
`sky130_sram_1kbyte_1rw1r_32x256_8` history banks.

![Placed tonopah_src](runs/placed_r5.png)

The block is not signed off. The RTL, the testbench and the flow through
placement are complete at full size, and a trial clock tree has been built;
the sample tree misses its bounds, and routing, GDS and the full sign-off
have not run yet. The RTL is not frozen.

## Targets and results

Each figure names the run and the commit that produced it. Run records are
in `runs/`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Input throughput | 330 MS/s | 330.006 MS/s | bench `test=workload` on RTL, 95948bb | met on RTL |
| Output throughput | 165 MS/s | 165.003 MS/s | bench `test=workload` on RTL, 95948bb | met on RTL |
| Stop/restart test | 40 events in under 50,000 clocks | 64 events in 31,375 clocks | bench `test=stops` on RTL, 95948bb | passes on RTL; netlist not run |
| Wideband latency | fixed, at most 18 clocks | 12 to 12 clocks, D = 2 and 4 | `make latency` on RTL, bcb7960 | met on RTL; netlist not run |
| Control outputs after reset | never unknown | no unknown over 14,615 cycles | `make xprop` on RTL, bcb7960 | met on RTL |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage in CI, 34c9e87 | met |
| Mutants | 85% of 30, 70% of 20 in control | passed both bars | sign-off mutants in CI, 34c9e87 | met |
| Setup at ss with OCV, `clk_sample` | 0 ns slack (trial: within 5%) | +0.018 ns placed, ideal clock | R5, 34c9e87 | met at placement; not routed |
| Cells | about 38,000 (limit 114,000) | 66,439 | R5, 34c9e87 | specification corrected |
| Utilization at start | 45% | 51% on the planned core | R5, 34c9e87 | open until RTL freeze |
| Hold at ss and ff; recovery and removal | 0 ns slack | not run | | open |
| Insertion delay and skew | 3.5 / 3.0 / 3.0 ns, 0.6 ns | trial tree at ss: 3.561 / 2.250 / 1.659 ns, skew 0.837 / 0.511 / 0.086 ns | R6, 79da559 | open for `clk_sample` |
| Static IR drop | 3% per rail | not run | | open |
| Layers | signals met1 to met4 | set in the flow; not routed | | open |
| DRC, LVS, antennas | clean | not run | | open |

The block is flat, so no flat timing across a hierarchy is needed.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | block specification: data path, clocks, stop and restart, physical plan |
| `doc/interface.rst` | ports, ring frames, registers, outcomes of requests that meet |
| `doc/design_review.rst` | review findings on the plan and the test that covers each |
| `runs/` | run table and records of the runs that decided something |

## Tools

The build needs the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with
NumPy and pytest, the sky130A PDK in `$PDK_ROOT`, and `signoff`, the
project's sign-off tool, which judges every result.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command: sign-off function checks, the model tests, and the flow through global placement with the early sign-off and the floorplan check, in parallel |
| `make model-test` | pytest of the reference model |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make signoff` | rebuilds the flow from a clean checkout and runs the full sign-off; the flow ends at placement so far, so the routing, timing and deck checks cannot pass yet |
| `make latency`, `make xprop` | the project's latency and four-state reset checks on RTL |

`build/` is a scratch folder and is never committed.
