# Tonopah-SRC

Tonopah-SRC is the decimating resampler of one channel of a two-channel
digitizer ASIC. It accepts four 14-bit samples on every edge of the 82.5 MHz
sample clock, decimates by 2 to 128 in halfband stages, resamples by any ratio
from 0.5 to 1 in a cubic Farrow interpolator and delivers 64-bit words of four
samples on a 62.5 MHz output clock. A 20 MHz serial register ring configures
it. The block is one flat level, `tonopah_src`, in sky130hd with six
`sky130_sram_1kbyte_1rw1r_32x256_8` history banks.

![Routed tonopah_src](runs/final_r9.png)

The block is not signed off. The RTL is frozen at commit 34c9e87, and the
outline is fixed at 45% utilization of the frozen design. The first full
pass has been routed to GDS and through one full sign-off run (R9,
`runs/07_routed_signoff.rst`, figures from commit 80a0ccc in
`runs/signoff.csv`): 25 checks pass, among them routing, DRC, LVS, IR drop,
power, the gate-level stop/restart runs, equivalence and crossings. Four
fail, each listed in `signoff/pending` with its figure: antenna (the final
database has no antenna repair), slack (setup -0.309 ns at ss, hold
-0.011 ns in scan shift at ff), clocks (clock pin slew at tt) and electrical
(three unsplit tie nets and the SRAM read-data nets). The project's clock
report misses the sample clock's insertion delay and skew at ss. The block is
flat, so no flat timing across a hierarchy is needed. The R9 stages ran from
make with the earlier databases held as built; `make signoff` has not yet run
end to end from a clean checkout, and the ECO and antenna stages have not
completed on the routed database (the router stops with DRT-1231). `make
handoff` has written the hand-off views from the R9 final database.

## Targets and results

Each figure names the run that produced it. Run records are in `runs/`.
Figures that rest on the SRAMs' typical-only timing model are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Input throughput | 330 MS/s | 330.006 MS/s | R9 sign-off, bench `test=workload` on RTL | met |
| Output throughput | 165 MS/s | 165.003 MS/s | R9 sign-off, bench `test=workload` on RTL | met |
| Stop/restart test | 40 events in under 50,000 clocks | 64 events in 31,375 clocks | R9 sign-off: bench on RTL, gatesim 12/12 on the synthesized and final netlists | met |
| Wideband latency | fixed, at most 18 clocks | 12 clocks at D = 2 and 4 | `make latency` on RTL, `make latency-netlist` on the R9 final netlist | met |
| Control outputs after reset | never unknown | no unknown over 14,615 cycles | `make xprop`, `make xprop-netlist` on the R9 final netlist | met |
| Scan shift | every chain | 10 chains, 7,386 flops, every chain shifts | `make scan-shift` on the R9 final netlist | met |
| Coverage | 90% of lines and branches | 100% and 100% | R9 sign-off | met |
| Mutants | sign-off bars | 86.7% of all, 85.0% of control | R9 sign-off | met |
| Equivalence, crossings, structure | proved, listed, clean | 6/6, 13/13, 6/6 | R9 sign-off | met |
| Utilization at start | 45% | 45.0% at the floorplan, 48.1% final | R8 floorplan, R9 `floorplan-check-final` | met |
| Setup at ss with OCV | 0 ns slack | -0.309 ns (9 endpoints, TNS -1.812 ns) | R9 sign-off | open |
| Hold at ss and ff | 0 ns slack | func +0.079 ns at ff; shift -0.011 ns at ff (27 endpoints) | R9 sign-off | open in shift |
| Recovery and removal | met at both corners | recovery +5.466 ns at ss, removal +0.134 ns at ff | R9 sign-off | met |
| Insertion delay | 3.5 / 3.0 / 3.0 ns | 3.719 / 1.554 / 1.634 ns at ss (estimate) | R9 `clock-report-final` on the sign-off SPEF | open for `clk_sample` |
| Skew | 0.6 ns | 0.768 / 0.154 / 0.071 ns at ss (estimate) | R9 `clock-report-final` | open for `clk_sample` |
| Clock pin slew | sign-off limit 150 ps | 346.6 ps at tt | R9 sign-off | open |
| Slew and capacitance | sign-off limits | 2,487 slew and 48 capacitance misses at ss | R9 sign-off | open |
| Routing | no violation, open or short | none; 3,470 mm of wire | R9 sign-off | met |
| Antennas | none | 797 nets | R9 sign-off | open |
| DRC and LVS | clean | clean | R9 sign-off | met |
| Static IR drop | 3% a rail, SRAMs at 6 mW | 0.47% (8.5 mV) | R9 sign-off | met |
| Power | reported | 115.5 mW in the workload (estimate) | R9 sign-off | reported |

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
| `make -f flow/flow.mk place`, `cts`, `route`, `eco`, `final`, `gds` | the flow stages, each rerun when its inputs' content changes; `route` is the detailed route with antenna repair, and `FINAL_SOURCE` (`routed`, `route` or `eco`) names the database that `final` fills |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, a Liberty model for ss and for ff, SPEF, netlist and the SDC of both modes |

`build/` is a scratch folder and is never committed.
