# Tonopah-SRC

Tonopah-SRC is the decimating resampler of one channel of a two-channel
digitizer ASIC. It accepts four 14-bit samples on every edge of the 82.5 MHz
sample clock, decimates by 2 to 128 in halfband stages, resamples by any ratio
from 0.5 to 1 in a cubic Farrow interpolator and delivers 64-bit words of four
samples on a 62.5 MHz output clock. A 20 MHz serial register ring configures
it. The block is one flat level, `tonopah_src`, in sky130hd with six
`sky130_sram_1kbyte_1rw1r_32x256_8` history banks.

![Routed tonopah_src](runs/final_r19.png)

## State

The block is signed off at commit 15b34b8 (run R20). A clean checkout of
that commit rebuilds the result with

    make signoff SIGNOFF_FLAGS=--record

which ends with

    SIGNOFF PASS tonopah_src: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and with every one of the project's own checks passed on the final
database, whose picture is above. Later commits change only the documents,
the run records and the bench sweep, which is no part of sign-off.

The sample command controller voids a capture that a `smp_stop_req` hold
separates from its commit, and captures the command again at the first edge
after the hold (Block Specification, section 4.2). `test=ring_hold` places
the west request from the ring edge that raises the command's request,
sweeps holds from edge t - 2 to t + 20 and t + 40, and fails on the
controller of commit 9593e0a. The ECO stage moves the branches of a tap
group that the router led round a bank onto an earlier tap, and moves a
repeater that drives a slew violator back onto the line between its driver
and its loads.

Release 1.1 is commit a1a1fa1 (run R17, release note `doc/release.rst`),
which lacks the controller repair. Release 1.0 is commit 3ab7caa (R11, R12).
Each is rebuilt by checking out its commit and running `make signoff` from
an empty build folder.

## Targets and results

Each figure names the run that produced it. Run records are in `runs/`.
Figures that rest on the SRAMs' typical-only timing model are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Input throughput | 330 MS/s | 330.006 MS/s | R20 sign-off, bench `test=workload` on RTL | met |
| Output throughput | 165 MS/s | 165.003 MS/s | R20 sign-off, bench `test=workload` on RTL | met |
| Stop/restart test | 40 randomized events in under 50,000 clocks | 48 randomized events in 19,859 clocks at seed 1, with 35 fixed events counted apart (25,050 clocks) | bench `test=stops` on RTL, and on the synthesized and R20 final netlists from three random starts and all ones (R20 sign-off, gatesim) | met |
| Wideband latency | fixed, at most 18 clocks | 12 clocks at D = 2 and 4 | `make latency` on RTL (CI), `latency-netlist` on the R20 final netlist | met |
| Control outputs after reset | never unknown | no unknown over 14,615 cycles | `make xprop` (CI), `xprop-netlist` on the R20 final netlist | met |
| Scan shift | every chain | 10 chains, 7,466 flops, every chain shifts | `scan-shift` on the R20 final netlist | met |
| Coverage | 90% of lines and branches | 100% and 100% | R20 sign-off | met |
| Mutants | sign-off bars | 90.0% of all, 85.0% of control | R20 sign-off | met |
| Equivalence, structure | proved, clean | 6/6, 6/6 | R20 sign-off | met |
| Crossings | every crossing listed | 14/14 | R20 sign-off | met |
| Reset paths through set and clear arcs | constraints' bounds | every bound met at ss, tt and ff; least slack +1.078 ns (ring reset into the output command synchronizer, at ss) | `reset-paths-final` on the R20 final database with sign-off's SPEF | met |
| Utilization at start | 45% | 45.0% at the floorplan, 48.8% final | R8 floorplan, R20 `floorplan-check-final` | met |
| Setup at ss with OCV | 0 ns slack | +0.362 ns | R20 sign-off | met |
| Hold at ss and ff | 0 ns slack | +0.063 ns at ff | R20 sign-off | met |
| Recovery and removal | met at both corners | recovery +4.762 ns at ss, removal +0.113 ns at ff (worst reset pins) | R19 final database, equal to R20's, with sign-off's SPEF (Integration Notes 9) | met |
| Half-cycle SRAM read | met at ss | +2.983 ns at ss (estimate) | R19 final database, equal to R20's, with sign-off's SPEF | met |
| Insertion delay | 3.5 / 3.0 / 3.0 ns | 3.372 / 1.839 / 1.555 ns at ss (estimate) | R20 `clock-report-final` on the sign-off SPEF | met |
| Skew | 0.6 ns | 0.576 / 0.150 / 0.197 ns at ss (estimate) | R20 `clock-report-final` | met |
| Clock pin slew | sign-off limit 150 ps | 105.0 ps at tt | R20 sign-off | met |
| Slew and capacitance | sign-off limits | none over, 19 of 19 items | R20 sign-off | met |
| Routing | no violation, open or short | none; 3,462 mm of wire | R20 sign-off | met |
| Antennas | none | none | R20 sign-off | met |
| DRC and LVS | clean | clean | R20 sign-off | met |
| Static IR drop | 3% a rail, SRAMs at 6 mW | 0.47% (8.5 mV) | R20 sign-off | met |
| Outline | at most 4,143,000 um2 | 4,142,933 um2 (2,863.04 by 1,447.04 um) | R20 sign-off | met |
| Spare cells | specification 6.6 | 137 clusters, 1,370 spares (2.03% of logic cells), every logic cell within 141.5 um | R20 `spare-check-final` | met |
| Power | reported | 129.9 mW in the workload (estimate) | R20 sign-off | reported |

## Open

- The sample tree's spread: 0.576 ns at ss on the sign-off parasitics, 24 ps
  inside the 0.6 ns limit, against the aim of about 0.5 ns. Before the ECO
  stage it is 0.749 ns with the derate, because the detailed router leads
  one tap net round bank 2 (run record R19), and the ECO stage moves that
  tap's two branches to earlier taps. The tap drops through the 40 um gaps between the
  banks stay the tree's weak point: a gap that several drops share can be
  full at detailed route, which global route does not show. The candidate
  tree change `flow/candidates/sample_tree_tap_rule.patch` (run record R18,
  applies at commits a1a1fa1 and 15b34b8, not in the flow) sends more
  drops through the same gap on the placement of 15b34b8 and was not taken.
- The spare-cell review cases that the plan accepts (design review
  section 4).
- `test=ring_reset` checks that a command under a ring reset either commits
  whole or has no effect, but not which of the two each reset time gives.
  The edge at which the target captures the command is not seen at the
  ports, so a commit that needs the request one target clock less still
  passes the bench. `make count-reset` runs on RTL alone, since it forces
  the Gray bits inside the design.
- `test=ring_hold` covers the sample domain only (the output domain has no
  west request). Sign-off runs it at seed 1 and the nominal clocks, and
  `make bench-sweep` at 30 seeds and five sample periods on RTL. From edge
  t + 6 on, the end of the command's handshake is not given in sample
  clocks, so a hold there is checked for the commit and its effect but may
  or may not find `SMP_BUSY` held. Where the ring's request rises in the
  same time step as a sample edge, either reading of edge t is accepted. In
  the sweep that happened at 12 points, each at an offset where both
  readings agree, so the branch that chooses between them has not run. A
  command written while another is in flight during the hold is not swept.
  A ring stop requested while the ring domain is still opening with a frame
  running is not covered by any run.
- The sample and output monitors of the bench check their domain's outputs
  at a clock edge in the same time step as the domain's reset assertion,
  which the ring monitor no longer does (run record R20). No run has hit
  that instant.
- `make bench-sweep` passes 310 of 312 runs. `test=resets` fails at a
  15.0 ns sample clock with seeds 4 and 5 (no drops of both kinds before
  the sample reset). That clock lies outside the specification, and the
  cause was not traced further than the stimulus (run record R20).
- The stop test's judgement of which words a sample stop loses uses the
  latency figures of specification 2.8; at DECIM fields 3 to 7 it is
  checked only by `test=settings`, whose segments end after every word is
  out.
- Six mutants survive and are judged equivalent (`runs/16_mutant_survivors.rst`);
  sign-off still lists them as survivors.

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
| `make bench-sweep`, `make bad-bench-sweep` | the bench's runs on RTL at more seeds and sample clock periods than sign-off takes (`SWEEP_GROUPS` names them), and the same on the controller of commit 9593e0a, on which `test=ring_hold` must fail |
| `make latency`, `make xprop`, `make count-reset` | the project's latency, four-state reset and drop count reset checks on RTL |
| `make scan-shift`, `make latency-netlist`, `make xprop-netlist` | the same checks and the scan shift on a netlist written from `CHECK_DB` (default: the final database) |
| `make clock-report` | insertion delay and skew at every corner, SRAM clock pins included |
| `make reset-paths` | the constraints' bounds on the reset paths through set and clear arcs into the crossing synchronizers at every corner, which the timer follows only with those arcs enabled (default: the final database with sign-off's SPEF; `CHECK_DB` alone takes the placement estimate) |
| `make place`, `cts`, `route`, `eco`, `repair-opens`, `final`, `gds` | the flow stages, each rerun when its inputs' content changes; `route` is the detailed route with antenna repair, `eco` the closure repairs on extracted parasitics (late tap groups and late clock sinks, SRAM input antennas, read nets over the pin load, electrical repair with repeaters moved back onto their line, timing repair) with a route of the changed nets, `repair-opens` routes again every net whose wires and pins form more than one piece, and `FINAL_SOURCE` (`routed`, `route`, `eco` or `repair_opens`, the default) names the database that `final` fills |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, a late and an early Liberty view with the derates and SPEF for each of ss, tt and ff, each corner written in a session of its own, netlist and the SDC of both modes |
| `make model-compare`, `make chip-readback` | every port of the hand-off views against sign-off's timing at three corners, and two instances of the views read back at the chip level |
| `make spare-check` | the spare cells of `CHECK_DB`: ties, unloaded outputs, clocked flops outside the chains, share and reach |
| `make picture` | the final layout with the spare clusters marked, in `build/flow/picture/` |

`build/` is a scratch folder and is never committed.
