# Tonopah-SRC

Tonopah-SRC is the decimating resampler of one channel of a two-channel
digitizer ASIC. It accepts four 14-bit samples on every edge of the 82.5 MHz
sample clock, decimates by 2 to 128 in halfband stages, resamples by any ratio
from 0.5 to 1 in a cubic Farrow interpolator and delivers 64-bit words of four
samples on a 62.5 MHz output clock. A 20 MHz serial register ring configures
it. The block is one flat level, `tonopah_src`, in sky130hd with six
`sky130_sram_1kbyte_1rw1r_32x256_8` history banks.

![Routed tonopah_src](runs/final_r10.png)

The block is not signed off. The RTL is frozen at commit 34c9e87, with two
changes after the freeze for R9's reports (commit 4a517be, specification
6.5), and the outline is fixed at 45% utilization of the frozen design. The
latest full pass, R10 (`runs/10_closure_pass.rst`), was routed to GDS and
signed off once at commit ce87e82, with its figures in `runs/signoff.csv`:
24 checks pass, among them setup and hold in both modes at every corner,
the clock checks, routing, DRC, LVS, IR drop, equivalence and the
gate-level runs. Antenna (8 nets) and electrical (42 slew and 4 capacitance
pins) fail and stand in `signoff/pending` with their causes. Crossings
failed on two registers that the configuration did not yet list, and the
slack and clocks checks only on pending rows that had nothing left to fail.
All three were mended after the run. A rerun of those checks on the same
database (`signoff run ... --only crossings,slack,clocks,antenna,electrical`,
commit 3702f03) passed crossings (13 of 13), slack (45 of 45) and clocks
(22 of 22), and left antenna and electrical open as listed:
`SIGNOFF PARTIAL tonopah_src (not signed off): 3 passed; open: antenna, electrical`.
Of the project's own checks, all pass on the R10 final database but the
clock report, in which the sample clock's skew at ss is
0.629 ns against 0.6 ns. The stages ran from `make`, but earlier stages were
held while later scripts changed, so `make signoff` has not yet run end to
end from a clean checkout. The block is flat, so no flat timing across a
hierarchy is needed. `make handoff` wrote the views from the R10 final
database, and three arcs of its ss model were compared with sign-off
(`doc/integration.rst` section 10.2).

## Targets and results

Each figure names the run that produced it. Run records are in `runs/`.
Figures that rest on the SRAMs' typical-only timing model are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Input throughput | 330 MS/s | 330.006 MS/s | R10 sign-off, bench `test=workload` on RTL | met |
| Output throughput | 165 MS/s | 165.003 MS/s | R10 sign-off, bench `test=workload` on RTL | met |
| Stop/restart test | 40 events in under 50,000 clocks | 64 events in 40,421 clocks | R10 sign-off: bench on RTL, gatesim 12/12 on the synthesized and final netlists | met |
| Wideband latency | fixed, at most 18 clocks | 12 clocks at D = 2 and 4 | `make latency` on RTL (CI), `make latency-netlist` on the R10 final netlist | met |
| Control outputs after reset | never unknown | no unknown over 14,615 cycles | `make xprop` (CI), `make xprop-netlist` on the R10 final netlist | met |
| Scan shift | every chain | 10 chains, 7,388 flops, every chain shifts | `make scan-shift` on the R10 final netlist | met |
| Coverage | 90% of lines and branches | 100% and 100% | R10 sign-off | met |
| Mutants | sign-off bars | 86.7% of all, 85.0% of control | R10 sign-off | met |
| Equivalence, structure | proved, clean | 6/6, 6/6 | R10 sign-off | met |
| Crossings | every crossing listed | 12/13 in the run; 13/13 after the two decoded stage registers were listed | R10 sign-off, and the rerun of commit 3702f03 | met after the rerun |
| Utilization at start | 45% | 45.0% at the floorplan, 48.4% final | R8 floorplan, R10 `floorplan-check-final` | met |
| Setup at ss with OCV | 0 ns slack | +0.152 ns | R10 sign-off | met |
| Hold at ss and ff | 0 ns slack | +0.092 ns at ff in both modes | R10 sign-off | met |
| Recovery and removal | met at both corners | recovery +4.492 ns at ss, removal +0.111 ns at ff (worst reset pins) | R10 final database with the flow's kit-rule SPEF | met |
| Half-cycle SRAM read | met at ss | +1.904 ns at ss (estimate) | R10 final database with the flow's kit-rule SPEF | met |
| Insertion delay | 3.5 / 3.0 / 3.0 ns | 3.323 / 1.611 / 1.398 ns at ss (estimate) | R10 `clock-report-final` on the sign-off SPEF | met |
| Skew | 0.6 ns | 0.629 / 0.136 / 0.078 ns at ss (estimate) | R10 `clock-report-final` | open for `clk_sample` |
| Clock pin slew | sign-off limit 150 ps | 132.7 ps at tt | R10 sign-off | met |
| Slew and capacitance | sign-off limits | 42 slew and 4 capacitance misses at ss | R10 sign-off | open |
| Routing | no violation, open or short | none; 3,532 mm of wire | R10 sign-off | met |
| Antennas | none | 8 nets | R10 sign-off | open |
| DRC and LVS | clean | clean | R10 sign-off | met |
| Static IR drop | 3% a rail, SRAMs at 6 mW | 0.47% (8.5 mV) | R10 sign-off | met |
| Power | reported | 129.1 mW in the workload (estimate) | R10 sign-off | reported |

## Closed and open

Closed by R10, each with its record in `runs/`:

- setup at ss (the decoded stage count and repair to a slew margin) and hold
  in scan shift (hold repair under the shift constraints at both corners);
- the sample clock tree: clock pin slew at tt and insertion delay at every
  corner (specification 6.3, reviewed in `doc/design_review.rst` section 3);
- the three tie nets, removed in the RTL, with tie fanout repair in the flow;
- correlation of the flow's timing with sign-off's (`runs/08_correlation.rst`):
  the flow extracts with the kit's rules, and its final reading (+0.152 ns)
  equals sign-off's;
- detailed routes restarted on a routed database (`runs/09_reroute.rst`): the
  antenna and ECO stages both completed on R10's routed database.

Open, each listed in `signoff/pending` with its figure:

- 8 antenna nets at SRAM `din0` pins on met4;
- 42 slew pins on three long nets that gained antenna diodes after the last
  electrical repair, and 4 capacitance pins: two bank 1 read nets that the
  global router takes around the gcell row at the banks' top edge, and two
  repair buffers on long nets;
- the sample clock's skew at ss in the clock report (0.629 ns against 0.6 ns);
- a clean `make signoff` end to end, the full comparison of the R10 timing
  models with sign-off, and release 1.0.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | block specification: data path, clocks, stop and restart, physical plan |
| `doc/interface.rst` | ports, ring frames, registers, outcomes of requests that meet |
| `doc/design_review.rst` | review findings on the plan and the test that covers each |
| `doc/integration.rst` | pin order, clock latency, supply, reset and scan notes for the chip team |
| `doc/stop_restart.rst` | the stop and restart test and its results |
| `doc/release.rst` | release note of the hand-off |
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
| `make signoff` | rebuilds the flow from a clean checkout to GDS, runs the full sign-off (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) and then the project's own checks on the final database (floorplan and utilization, clock insertion and skew with the sign-off parasitics, scan shift, netlist latency and four-state runs, and every bad-input case) |
| `make latency`, `make xprop` | the project's latency and four-state reset checks on RTL |
| `make scan-shift`, `make latency-netlist`, `make xprop-netlist` | the same checks and the scan shift on a netlist written from `CHECK_DB` (default: the final database) |
| `make clock-report` | insertion delay and skew at every corner, SRAM clock pins included |
| `make place`, `cts`, `route`, `eco`, `final`, `gds` | the flow stages, each rerun when its inputs' content changes; `route` is the detailed route with antenna repair, `eco` the repair on extracted parasitics with a route of the changed nets, and `FINAL_SOURCE` (`routed`, `route`, the default, or `eco`) names the database that `final` fills |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, a Liberty model and SPEF for each of ss, tt and ff, each written in a session of its own, netlist and the SDC of both modes |

`build/` is a scratch folder and is never committed.
