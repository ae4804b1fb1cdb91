# Tonopah-SRC

Tonopah-SRC is the decimating resampler of one channel of a two-channel
digitizer ASIC. It accepts four 14-bit samples on every edge of the 82.5 MHz
sample clock, decimates by 2 to 128 in halfband stages, resamples by any ratio
from 0.5 to 1 in a cubic Farrow interpolator and delivers 64-bit words of four
samples on a 62.5 MHz output clock. A 20 MHz serial register ring configures
it. The block is one flat level, `tonopah_src`, in sky130hd with six
`sky130_sram_1kbyte_1rw1r_32x256_8` history banks.

![Placed tonopah_src](runs/placed_r8.png)

The block is not signed off. The RTL is frozen at commit 34c9e87, and the
outline is fixed at 45% utilization of the frozen design. The first full pass
(R8, `runs/06_first_full_pass.rst`) has placed, clocked and globally routed
the block with no overflow, and its detailed route converged to no
violation in 21 iterations. The antenna repair that followed in the same
stage stopped with a global-route error (GRT-0183) before the routed
database was saved, so no GDS exists yet, and the full sign-off run, the
netlist runs of the own checks on the final database and the clock report on
extracted parasitics have not run. The stage is now split so that the routed
database is kept ahead of antenna repair. The figures come from the commits named in each row; the flow and
checks are those of this commit.

Open items, each with its figure in the run records: setup at global route
(-0.077 ns at ss), sample clock insertion delay (3.753 ns at ss by the flow's
estimate with the derate, against 3.5 ns), antenna repair (797 nets after
detailed routing), fill, GDS, DRC, LVS, IR drop, power and the timing
sign-off on extracted parasitics.

## Targets and results

Each figure names the run and the commit that produced it. Run records are
in `runs/`. Figures that rest on the SRAMs' typical-only timing model are
estimates.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Input throughput | 330 MS/s | 330.006 MS/s | bench `test=workload` on RTL, 95948bb | met on RTL |
| Output throughput | 165 MS/s | 165.003 MS/s | bench `test=workload` on RTL, 95948bb | met on RTL |
| Stop/restart test | 40 events in under 50,000 clocks | 64 events in 31,375 clocks | bench `test=stops`, 95948bb | passes on RTL, on the synthesized netlist and on the post-tree netlist (sign-off gatesim, 12/12 runs) |
| Wideband latency | fixed, at most 18 clocks | 12 to 12 clocks, D = 2 and 4 | `make latency` on RTL; `make latency-netlist` on the R5 placed netlist | met on RTL and placed netlist |
| Control outputs after reset | never unknown | no unknown over 14,615 cycles | `make xprop` on RTL and `make xprop-netlist` on the R5 placed netlist | met |
| Scan shift | every chain | 10 chains, 859/860, 305 and 206 flops, shift clean | `make scan-shift` on the R5 placed netlist | met on the placed netlist |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage in CI, 34c9e87 | met |
| Mutants | 85% of 30, 70% of 20 in control | passed both bars | sign-off mutants in CI, 34c9e87 | met |
| Equivalence, crossings, structure | proved, listed, clean | equiv 6/6, rtl 22,929 points (60 on random cycles), crossings 13/13, structure 6/6 | sign-off on the R8 post-tree netlist | met before routing |
| Cells | about 38,000 (limit 114,000) | 66,439 synthesized | R5, 34c9e87 | specification corrected |
| Utilization at start | 45% | 45.0% | R8 floorplan, 756ba66 | met |
| Setup at ss with OCV, `clk_sample` | 0 ns slack | -0.077 ns at global route | R8 | open |
| Hold at ff | 0 ns slack | +0.104 ns at global route | R8 | met before detailed routing |
| Insertion delay and skew | 3.5 / 3.0 / 3.0 ns, 0.6 ns | R8 tree, flow estimate with derate: 3.753 / 1.672 / 1.856 ns | R8 | open for `clk_sample` |
| Global route overflow | none | 0 | R8 | met |
| Detailed route violations | none | 0 after 21 iterations; 797 antenna nets before repair | R8 | route met; antennas open |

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
| `make signoff` | rebuilds the flow from a clean checkout to GDS, runs the full sign-off and then the project's own checks on the final database (floorplan and utilization, clock insertion and skew with the sign-off parasitics, scan shift, netlist latency and four-state runs, and every bad-input case) |
| `make latency`, `make xprop` | the project's latency and four-state reset checks on RTL |
| `make scan-shift`, `make latency-netlist`, `make xprop-netlist` | the same checks and the scan shift on a netlist written from `CHECK_DB` (default: the final database) |
| `make clock-report` | insertion delay and skew at every corner, SRAM clock pins included |
| `make -f flow/flow.mk place`, `cts`, `route`, `final`, `gds` | the flow stages, each rerun when its inputs' content changes |

`build/` is a scratch folder and is never committed.
