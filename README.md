# Tonopah-SRC

Tonopah-SRC is the decimating resampler of one channel of a two-channel
digitizer ASIC. It accepts four 14-bit samples on every edge of the 82.5 MHz
sample clock, decimates by 2 to 128 in halfband stages, resamples by any ratio
from 0.5 to 1 in a cubic Farrow interpolator and delivers 64-bit words of four
samples on a 62.5 MHz output clock. A 20 MHz serial register ring configures
it. The block is one flat level, `tonopah_src`, in sky130hd with six
`sky130_sram_1kbyte_1rw1r_32x256_8` history banks.

![Routed tonopah_src](runs/final_r11.png)

The block is signed off. Run R11 (`runs/11_eco_closure.rst`) took the routed
database of R10 through the ECO stage, which closed R10's last misses, and
`make signoff SIGNOFF_FLAGS=--record` at commit e45b808 ended with
`SIGNOFF PASS tonopah_src: 29 passed`. Run R12 (`runs/12_clean_rebuild.rst`)
repeated `make signoff SIGNOFF_FLAGS=--record` from an empty build folder on
a fresh clone (flow of commit ab700ad). Every database matched R11's byte for
byte, and R12 ended with the same `SIGNOFF PASS` and wrote the same
`runs/signoff.csv`. The project's own checks pass on the final database of
both runs: floorplan and utilization, clock insertion and skew at every
corner, scan shift through all ten chains, netlist latency, the four-state
run and every bad-input case. The RTL is frozen at commit 34c9e87, with two
changes after the freeze for R9's reports (commit 4a517be, specification
6.5), and the outline is fixed at 45% utilization of the frozen design. The
block is flat, so no flat timing across a hierarchy is needed.

The figures below come from R11, and R12 gave each of them again. The
release bars (`signoff run signoff/tonopah_src.toml --release`) passed on
the same final database at commit 8d4d34e, with 30 checks. Release 1.0 is
commit 3ab7caa (`doc/release.rst`). It is rebuilt and signed off again by
`git checkout 3ab7caa` and `make signoff` from an empty build folder.

## Release 1.1, in progress

Release 1.1 keeps the RTL of 1.0 and changes the flow and the hand-off. It is
not signed off: no `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout has run on it. The changes below have landed, each with the run
that measured it (`runs/13_release11_trials.rst`,
`runs/14_release11_pass.rst`).

- Spare cells (specification 6.6): a flow stage before detailed placement
  puts 134 clusters of ten spares and a tie cell over every logic region,
  1,340 spares or 2.01% of the logic cells, with every logic cell within
  131.4 um of a cluster (R14, `make spare-check` on the placed database).
  The spare flops take the gated clock of the nearest register, because a
  tied clock pin leaves them unclocked. The clusters are marked in
  `runs/placed_r14.png` and in the routed layout `runs/final_r14.png`
  (`make picture`). The plan's review is section 4 of
  `doc/design_review.rst`.
- The sample tree cuts leaves and branches inside zones clear of the bank
  halos (specification 6.3.1, design review CR-5). On the 1.0 placement no
  leaf or branch net crosses a halo (14 did), and skew at ss at global route
  fell from 0.469 to 0.375 ns (R13).
- The bank rows stand 0.18 um lower, so that the SRAM obstructions end on a
  global-route grid line (specification 6.1). The first global route has no
  overflow (R13 trial: 90 before, R14: 0), and no read net is detoured.
- Global route repairs again after the antenna repair, which had left a
  diode-laden Farrow net 1.2 ns short, and holds the trunk cells while the
  diodes go in. R14 ends global route at +0.052 ns setup at ss and +0.108 ns
  hold at ff.
- The hand-off models carry the derates, in a late and an early view per
  corner. On the rebuilt 1.0 database every port at ss, tt and ff is within
  0.3 ps of sign-off and none is optimistic (R13, `make model-compare`), a
  hand-cut view fails, and a two-instance read-back agrees
  (`doc/integration.rst` section 10).

R14 took the 1.1 flow of commit 427ada6 through the detailed route, the
antenna and ECO stages and sign-off in one build folder. The detailed route
ended with no violation, the ECO stage guided no read net, and sign-off
passed every check but the record, since the spares add 2.0% of cell area
to the figures recorded for 1.0:

    SIGNOFF FAIL tonopah_src (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

R14 gave setup +0.227 ns at ss, hold +0.050 ns at ff, clock pin slew
107.3 ps at tt, sample skew 0.545 ns on sign-off's figure, 80,065 placed
cells, 49.4% utilization, 3,503 mm of wire and 127.8 mW in the workload
(estimate), against R11's +0.149 ns, +0.092 ns, 132.7 ps, 0.541 ns, 78,263
cells, 48.4%, 3,530 mm and 128.9 mW. On the R14 final database the spare
check, the floorplan and clock checks, netlist latency, the four-state run
and the scan shift (after its chain tracer learned to leave out the spare
flops) passed, and the hand-off views matched sign-off on all 915 port
checks with none optimistic (`models-final`).

Open for 1.1:

- The sample tree still needs the ECO guard. Before the ECO stage of R14 the
  sample registers spread over 0.586 ns at ss and the latest reached
  3.512 ns, against the aims of 0.5 ns and 3.5 ns. All nine late flops hung
  on one leaf below the gap between banks 1 and 2, whose tap net drops
  through the gap and was routed 1,759 um against 805 um at global route.
  The ECO step moved the nine flops.
- The release run, one `make signoff SIGNOFF_FLAGS=--record` from a clean
  checkout at one commit, with the own checks (the spare check and the
  hand-off models among them) and the release bars, has not run. Neither has
  the 1.1 release note.
- The cases of the spare-cell review that the plan accepts (design review
  section 4).
- The stop and restart test has not run on the netlists of the 1.1 layout.
  On RTL it passes at seeds 1 to 20, of which sign-off runs seed 1 (stop and
  restart report, section 5).

## Targets and results of release 1.0

Each figure names the run that produced it. Run records are in `runs/`.
Figures that rest on the SRAMs' typical-only timing model are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Input throughput | 330 MS/s | 330.006 MS/s | R11 sign-off, bench `test=workload` on RTL | met |
| Output throughput | 165 MS/s | 165.003 MS/s | R11 sign-off, bench `test=workload` on RTL | met |
| Stop/restart test | 40 randomized events in under 50,000 clocks | 48 randomized events in 27,305 clocks at seed 1, with 35 fixed events counted apart (25,137 clocks), and 48 in 19,859 clocks on the RTL of commit cad5415 | bench `test=stops` on RTL (`signoff run signoff/tonopah_src.toml --only bench` at commit 0475fd4), final netlist of the 1.1 layout not yet run | met on RTL, final netlist not yet run |
| Wideband latency | fixed, at most 18 clocks | 12 clocks at D = 2 and 4 | `make latency` on RTL (CI), `make latency-netlist` on the R11 final netlist | met |
| Control outputs after reset | never unknown | no unknown over 14,615 cycles | `make xprop` (CI), `make xprop-netlist` on the R11 final netlist | met |
| Scan shift | every chain | 10 chains, 7,388 flops, every chain shifts | `make scan-shift` on the R11 final netlist | met |
| Coverage | 90% of lines and branches | 100% and 100% | R11 sign-off | met |
| Mutants | sign-off bars | 86.7% of all, 85.0% of control | R11 sign-off | met |
| Equivalence, structure | proved, clean | 6/6, 6/6 | R11 sign-off | met |
| Crossings | every crossing listed | 13/13 | R11 sign-off | met |
| Utilization at start | 45% | 45.0% at the floorplan, 48.4% final | R8 floorplan, R11 `floorplan-check-final` | met |
| Setup at ss with OCV | 0 ns slack | +0.149 ns | R11 sign-off | met |
| Hold at ss and ff | 0 ns slack | +0.092 ns at ff in both modes | R11 sign-off | met |
| Recovery and removal | met at both corners | recovery +4.495 ns at ss, removal +0.111 ns at ff (worst reset pins) | R11 final database with sign-off's SPEF | met |
| Half-cycle SRAM read | met at ss | +1.902 ns at ss (estimate) | R11 final database with sign-off's SPEF | met |
| Insertion delay | 3.5 / 3.0 / 3.0 ns | 3.238 / 1.612 / 1.398 ns at ss (estimate) | R11 `clock-report-final` on the sign-off SPEF | met |
| Skew | 0.6 ns | 0.541 / 0.136 / 0.078 ns at ss (estimate) | R11 `clock-report-final` | met |
| Clock pin slew | sign-off limit 150 ps | 132.7 ps at tt | R11 sign-off | met |
| Slew and capacitance | sign-off limits | none over, 19 of 19 items | R11 sign-off | met |
| Routing | no violation, open or short | none; 3,530 mm of wire | R11 sign-off | met |
| Antennas | none | none | R11 sign-off | met |
| DRC and LVS | clean | clean | R11 sign-off | met |
| Static IR drop | 3% a rail, SRAMs at 6 mW | 0.47% (8.5 mV) | R11 sign-off | met |
| Outline | at most 4,143,000 um2 | 4,142,933 um2 (2,863.04 by 1,447.04 um) | R11 sign-off | met |
| Power | reported | 128.9 mW in the workload (estimate) | R11 sign-off | reported |

## Closed and open

Closed by R10 and R11, each with its record in `runs/`:

- setup at ss (the decoded stage count and repair to a slew margin) and hold
  in scan shift (hold repair under the shift constraints at both corners);
- the sample clock tree: clock pin slew at tt, insertion delay at every
  corner (specification 6.3, reviewed in `doc/design_review.rst` section 3)
  and, after the ECO moved five flops off a branch that crossed bank 1, skew;
- the three tie nets, removed in the RTL, with tie fanout repair in the flow;
- correlation of the flow's timing with sign-off's (`runs/08_correlation.rst`):
  the flow extracts with the kit's rules, and its ECO reading (+0.149 ns)
  equals sign-off's;
- detailed routes restarted on a routed database (`runs/09_reroute.rst`);
- antennas at the SRAM inputs (a buffer beside each pin), slew and load on
  the diode-laden nets (ECO repair on extracted parasitics) and the two
  detoured read nets (direct route guides), all in the ECO stage.

Nothing is open in the sign-off or in the project's own checks of release
1.0. Its flow carries three weaknesses, which the 1.1 flow removes at their
causes (section above):

- The tree stage cuts leaves by location alone, so a leaf can lie across a
  bank from its branch (design review CR-5). The ECO corrects the arrivals
  afterwards.
- The global router counts about one free met4 track up from each gcell
  column along a bank's read edge, so a read net can be led round. The ECO
  gives such nets direct guides.
- The timing models of the hand-off leave out the 5% OCV derate.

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
