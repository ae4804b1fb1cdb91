# Tonopah-SRC

Tonopah-SRC is the decimating resampler of one channel of a two-channel
digitizer ASIC. It accepts four 14-bit samples on every edge of the 82.5 MHz
sample clock, decimates by 2 to 128 in halfband stages, resamples by any ratio
from 0.5 to 1 in a cubic Farrow interpolator and delivers 64-bit words of four
samples on a 62.5 MHz output clock. A 20 MHz serial register ring configures
it. The block is one flat level, `tonopah_src`, in sky130hd with six
`sky130_sram_1kbyte_1rw1r_32x256_8` history banks.

![Routed tonopah_src](runs/final_r15.png)

## State

Release 1.1 is signed off. It is built from commit a1a1fa1: a fresh clone of
that commit with an empty build folder ran

    make signoff SIGNOFF_FLAGS=--record

in 3 h 10 min (run R17, `runs/17_release11_run.rst`), which ended with

    SIGNOFF PASS tonopah_src: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and with every one of the project's own checks passed on the final
database. The release bars, `signoff run signoff/tonopah_src.toml --release`
on the same database and commit, passed with
`SIGNOFF PASS tonopah_src: 30 passed`. Every flow database of R17 equals
that of run R15 byte for byte, so the R15 figures below are R17's as well.
`doc/release.rst` is the release note. `git checkout a1a1fa1` and
`make signoff` from an empty build folder rebuild release 1.1.

Release 1.1 carries the RTL of commit cad5415, which repairs four faults
found at the ports: ring frames lost at the edges of a ring stop, a ring
reset that stopped a running domain or restarted it on reset values, and a
drop count read across a sample reset that could mix old and cleared bits
(specification 6.5, run record `runs/15_ring_reset_repair.rst`). Each fault
has a test that failed on the earlier RTL and passes now (`test=ring_open`,
`test=ring_close`, `test=ring_reset`, `make count-reset`). It also adds spare
cells, a sample tree cut inside the bank halos' zones, bank rows placed for
the read-edge routing, hand-off views with the derates, and a flow stage
that routes again any net left in pieces.

Later commits change no input of the flow. They add checks to
`test=ring_open`, `test=ring_close` and `test=ring_reset` (frames already
running as the ring domain opens, frames cut by a ring stop before bit 47,
stop commands under a ring reset), which passed on RTL in
`signoff run signoff/tonopah_src.toml --only bench,coverage` at commit
b82feef (14 of 14 bench items, 3.7 s of simulation with the machine loaded, lines and branches 100%). The
mutant, gate-level and other checks were not run again on that bench.

Release 1.0 is commit 3ab7caa, signed off by R11 and R12 with
`SIGNOFF PASS tonopah_src: 29 passed`; it is rebuilt by `git checkout 3ab7caa`
and `make signoff` from an empty build folder.

## Targets and results

Each figure names the run that produced it. Run records are in `runs/`.
R17 at commit a1a1fa1 rebuilt R15's database and gave the same sign-off
figures and own-check results. Figures that rest on the SRAMs'
typical-only timing model are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Input throughput | 330 MS/s | 330.006 MS/s | R15 sign-off, bench `test=workload` on RTL | met |
| Output throughput | 165 MS/s | 165.003 MS/s | R15 sign-off, bench `test=workload` on RTL | met |
| Stop/restart test | 40 randomized events in under 50,000 clocks | 48 randomized events in 19,859 clocks at seed 1, with 35 fixed events counted apart (25,050 clocks); seeds 1 to 20 pass on RTL | bench `test=stops` on RTL, and on the synthesized and R15 final netlists from three random starts and all ones (R15 sign-off, gatesim) | met |
| Wideband latency | fixed, at most 18 clocks | 12 clocks at D = 2 and 4 | `make latency` on RTL (CI), `latency-netlist` on the R15 final netlist | met |
| Control outputs after reset | never unknown | no unknown over 14,615 cycles | `make xprop` (CI), `xprop-netlist` on the R15 final netlist | met |
| Scan shift | every chain | 10 chains, 7,465 flops, every chain shifts | `scan-shift` on the R15 final netlist | met |
| Coverage | 90% of lines and branches | 100% and 100% | R15 sign-off | met |
| Mutants | sign-off bars | 90.0% of all, 85.0% of control | R15 sign-off (`runs/16_mutant_survivors.rst`) | met |
| Equivalence, structure | proved, clean | 6/6, 6/6 | R15 sign-off | met |
| Crossings | every crossing listed | 14/14 | R15 sign-off | met |
| Reset paths through set and clear arcs | constraints' bounds | every bound met at ss, tt and ff; least slack +0.702 ns (ring reset into the output command synchronizer, at ss) | `reset-paths` on the R15 final database with sign-off's SPEF | met |
| Utilization at start | 45% | 45.0% at the floorplan, 49.0% final | R8 floorplan, R15 `floorplan-check-final` | met |
| Setup at ss with OCV | 0 ns slack | +0.312 ns | R15 sign-off | met |
| Hold at ss and ff | 0 ns slack | +0.102 ns at ff in both modes | R15 sign-off | met |
| Recovery and removal | met at both corners | recovery +6.002 ns at ss, removal +0.159 ns at ff (worst reset pins) | R15 final database with sign-off's SPEF (Integration Notes 9) | met |
| Half-cycle SRAM read | met at ss | +3.268 ns at ss (estimate) | R15 final database with sign-off's SPEF | met |
| Insertion delay | 3.5 / 3.0 / 3.0 ns | 3.285 / 1.632 / 1.564 ns at ss (estimate) | R15 `clock-report-final` on the sign-off SPEF | met |
| Skew | 0.6 ns | 0.526 / 0.095 / 0.096 ns at ss (estimate) | R15 `clock-report-final` | met |
| Clock pin slew | sign-off limit 150 ps | 103.9 ps at tt | R15 sign-off | met |
| Slew and capacitance | sign-off limits | none over, 19 of 19 items | R15 sign-off | met |
| Routing | no violation, open or short | none; 3,500 mm of wire | R15 sign-off | met |
| Antennas | none | none | R15 sign-off | met |
| DRC and LVS | clean | clean | R15 sign-off | met |
| Static IR drop | 3% a rail, SRAMs at 6 mW | 0.47% (8.5 mV) | R15 sign-off | met |
| Outline | at most 4,143,000 um2 | 4,142,933 um2 (2,863.04 by 1,447.04 um) | R15 sign-off | met |
| Spare cells | specification 6.6 | 141 clusters, 1,410 spares (2.08% of logic cells), every logic cell within 125.9 um | R15 `spare-check-final` | met |
| Power | reported | 130.5 mW in the workload (estimate) | R15 sign-off | reported |

## Open

- The sample tree's aim of 0.5 ns skew before the ECO stage: the best of
  three tree plans (R13, R14, R15) reached 0.551 ns there, which R17
  repeats (the limit is 0.6 ns), and the ECO stage moved no flop. Run
  record R18 traces what limits it: a tap placed over bank 3, whose net was
  routed 1,499 um against a 1,158 um estimate, the tree stage's met3-only
  estimate of the met4 tap drops, and the 1.3 mm feed net of the sample
  controllers' free-running group. A candidate tree stage change,
  `flow/candidates/sample_tree_tap_rule.patch` (not in the flow), took the
  spread at global route from 0.444 to 0.355 ns on R15's placement; it has
  not been routed in detail.
- The spare-cell review cases that the plan accepts (design review
  section 4).
- `test=ring_reset` checks that a command under a ring reset either commits
  whole or has no effect, but not which of the two each reset time gives.
  The edge at which the target captures the command is not seen at the
  ports, so a commit that needs the request one target clock less still
  passes the bench. `make count-reset` runs on RTL alone, since it forces
  the Gray bits inside the design.
- The stop test's judgement of which words a sample stop loses uses the
  latency figures of specification 2.8; at DECIM fields 3 to 7 it is
  checked only by `test=settings`, whose segments end after every word is
  out.
- Six mutants survive and are judged equivalent (`runs/16_mutant_survivors.rst`);
  sign-off still lists them as survivors.
- The reset bound into the output command synchronizer has the least
  margin, +0.702 ns at ss, on a net that crosses the die.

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
| `make signoff` | rebuilds the flow from a clean checkout to GDS, runs the full sign-off (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) and then the project's own checks on the final database (floorplan and utilization, clock insertion and skew with the sign-off parasitics, the reset paths through asynchronous set and clear arcs, scan shift, netlist latency and four-state runs, spare cells, the hand-off models against sign-off, and every bad-input case) |
| `make latency`, `make xprop`, `make count-reset` | the project's latency, four-state reset and drop count reset checks on RTL |
| `make scan-shift`, `make latency-netlist`, `make xprop-netlist` | the same checks and the scan shift on a netlist written from `CHECK_DB` (default: the final database) |
| `make clock-report` | insertion delay and skew at every corner, SRAM clock pins included |
| `make reset-paths` | the constraints' bounds on the reset paths through set and clear arcs into the crossing synchronizers at every corner, which the timer follows only with those arcs enabled (default: the final database with sign-off's SPEF; `CHECK_DB` alone takes the placement estimate) |
| `make place`, `cts`, `route`, `eco`, `repair-opens`, `final`, `gds` | the flow stages, each rerun when its inputs' content changes; `route` is the detailed route with antenna repair, `eco` the closure repairs on extracted parasitics (late clock sinks, SRAM input antennas, read nets over the pin load, electrical and timing repair) with a route of the changed nets, `repair-opens` routes again every net whose wires and pins form more than one piece, and `FINAL_SOURCE` (`routed`, `route`, `eco` or `repair_opens`, the default) names the database that `final` fills |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, a late and an early Liberty view with the derates and SPEF for each of ss, tt and ff, each corner written in a session of its own, netlist and the SDC of both modes |
| `make model-compare`, `make chip-readback` | every port of the hand-off views against sign-off's timing at three corners, and two instances of the views read back at the chip level |
| `make spare-check` | the spare cells of `CHECK_DB`: ties, unloaded outputs, clocked flops outside the chains, share and reach |
| `make picture` | the final layout with the spare clusters marked, in `build/flow/picture/` |

`build/` is a scratch folder and is never committed.
