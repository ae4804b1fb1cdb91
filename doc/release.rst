.. ----------------------------------------------------------------------------
.. release.rst  Release note of the tonopah_src hand-off
.. ----------------------------------------------------------------------------

==========================
Tonopah-SRC Release Note
==========================

1 Design
========

Tonopah-SRC is the decimating resampler of one channel of the two-channel
digitizer. It accepts four 14-bit samples on every edge of the 82.5 MHz
sample clock on its west edge, decimates by 2 to 128, resamples by any ratio
from 0.5 to 1 and delivers 64-bit words of four samples on the 62.5 MHz
output clock on its east edge. A 20 MHz register ring on its north edge
configures it and stops and restarts its domains. The block is one flat
level, ``tonopah_src``, in sky130hd with six
``sky130_sram_1kbyte_1rw1r_32x256_8`` history banks, on a die of 2,863.04 by
1,447.04 um.

This note describes release 1.1, made by run R17:
``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit a1a1fa1
with an empty build folder, which ended with SIGNOFF PASS and with every one
of the project's own checks passed. Release 1.1 is named by that commit.
``git checkout a1a1fa1`` followed by ``make signoff`` from an empty build
folder rebuilds it. Release 1.0 is commit 3ab7caa and is rebuilt in the same
way from its own commit.

2 Delivered Views
=================

``make handoff`` writes the views below into ``build/handoff/`` from the
final database. Each corner's Liberty views and SPEF are written in a
session of their own.

====================================  ==============================================
File                                  Content
====================================  ==============================================
``tonopah_src.gds``                   layout
``tonopah_src.lef``                   abstract with pins, obstructions and the met4
                                      supply pins
``tonopah_src.v``                     netlist of the final database
``tonopah_src_<corner>.lib``          late timing view of ``func`` at ss, tt and ff
``tonopah_src_<corner>_early.lib``    early timing view of ``func`` at ss, tt and ff
``tonopah_src_<corner>.spef``         parasitics of each of the three corners
``tonopah_src_func.sdc``              constraints of the functional mode
``tonopah_src_shift.sdc``             constraints of scan shift
``interface.rst``                     ports, ring frames, registers and the outcome
                                      of requests that meet
``integration.rst``                   pin positions, clock latency, supply, reset
                                      and stop sequences, scan, port timing, the
                                      measured risks and the use of the views
``stop_restart.rst``                  the stop and restart test and its result
``release.rst``                       this note
====================================  ==============================================

The views carry the constraints' derates. On the R17 final database, every
one of the 915 port checks at the three corners agrees with sign-off's own
port timing within 1 ps, and none is optimistic (Integration Notes, section
10.4). Two instances of the views were read back in a chip-level run at
every corner (section 10.5 there). Note that the views copied into
``build/handoff/`` by R17 carry the release note of the build commit, which
described release 1.0.

3 Changes from Release 1.0
==========================

The changes below are in release 1.1. The run records named give their
measurements.

* Spare cells. 141 clusters of ten cells and a tie cell, 1,410 spares in
  all (2.08% of the logic cells), with every logic cell within 125.9 um of a
  cluster (Block Specification, section 6.6, run records R14 and R17).
* Sample tree. The tree stage cuts leaves and branches inside zones that no
  bank halo crosses, so no leaf or branch net is led round a bank. The ECO
  stage's clock step moved no flop (R13 to R15).
* Read edge. Both bank rows stand 0.18 um lower, so that the banks'
  routing obstructions end on a gcell line and the global router keeps the
  met4 tracks along the read edges. The first global route has no overflow,
  and the ECO stage guided no read net (R13 to R15, R17).
* Hand-off views. Each port arc is measured with the derates, and a late and
  an early view are written for each corner (Integration Notes, section 10).
* RTL. Ring frames at the edges of a ring stop, ring resets across a
  command's commit and the drop counts across a sample reset are repaired
  (Block Specification, section 6.5, run record R15). The stop and restart
  test draws 48 events at random after 35 fixed ones.
* Reset paths. The paths through the flops' set and clear arcs into the
  crossing synchronizers are bounded and timed at every corner (Integration
  Notes, section 8.2).
* Flow. A stage after the ECO routes again every net whose wires and pins
  form more than one piece.

4 Sign-off Result
=================

The sign-off run of R17 ended as follows:

::

   SIGNOFF PASS tonopah_src: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same final database passed: floorplan and
utilization, clock insertion and skew at every corner on the sign-off
parasitics, the reset paths through set and clear arcs, scan shift through
the ten chains, netlist latency, the four-state run, the spare cells, the
hand-off views against sign-off and every bad-input case. The release bars,
``signoff run signoff/tonopah_src.toml --release`` on the same database and
commit, passed and compared the figures with ``runs/signoff.csv``:

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tonopah_src: 30 passed; not applicable: frozen, rebuilt, levels, faults

The targets of the specification are listed below with the figures of both
releases. Figures that rest on the SRAMs' typical-only timing view are
estimates.

=================================  ==========================  ======================  ======================  =====
Target                             Specification               1.0 (R11)               1.1 (R17)               State
=================================  ==========================  ======================  ======================  =====
Throughput in and out              330 and 165 MS/s            330.006, 165.003 MS/s   330.006, 165.003 MS/s   met
Stop and restart test              40 events, < 50,000 clocks  64 events in 40,421     48 random events in     met
                                                               clocks                  19,859 clocks
Wideband latency                   fixed, at most 18 clocks    12 clocks               12 clocks               met
Setup at ss with OCV               0 ns                        +0.149 ns               +0.312 ns               met
Hold at ss and ff                  0 ns                        +0.092 ns at ff         +0.102 ns at ff         met
Recovery and removal               met at both corners         +4.495, +0.111 ns       +6.002, +0.159 ns       met
Insertion delay at ss              3.5, 3.0, 3.0 ns            3.238, 1.612, 1.398 ns  3.285, 1.632, 1.564 ns  met
                                                               (estimate)              (estimate)
Skew at ss                         0.6 ns                      0.541, 0.136, 0.078 ns  0.526, 0.095, 0.096 ns  met
                                                               (estimate)              (estimate)
Clock pin slew at tt               150 ps                      132.7 ps                103.9 ps                met
Static IR drop                     3% a rail                   0.47% (estimate)        0.47% (estimate)        met
Routing, DRC, LVS                  clean                       clean                   clean                   met
Antennas                           none                        none                    none                    met
Slew and capacitance               sign-off limits             none over               none over               met
Outline                            at most 4,143,000 um2       4,142,933 um2           4,142,933 um2           met
Placed cells                       reported                    78,263                  80,834                  
Wire                               reported                    3,530 mm                3,500 mm                
Power in the workload              reported                    128.9 mW (estimate)     130.5 mW (estimate)     
=================================  ==========================  ======================  ======================  =====

5 Known Limits
==============

Nothing was open in its sign-off or in the project's own checks. The limits
below remain.

* A sample command that ``smp_stop_req`` holds between its capture and its
  commit keeps the captured kind, ``DECIM`` and ``STEP``. If a ring reset
  cancels it during the hold, the next sample command commits with those
  values, so the domain can stay stopped after a restart or restart with a
  setting that was not written for it. Block Specification, section 4.2,
  states the required behaviour, which release 1.1 does not meet. The
  repair is in the RTL from commit 31182d8 on (run record R19).

* Before the ECO stage the sample registers spread over 0.551 ns at ss, over
  the aim of 0.5 ns, though within the 0.6 ns limit (run records R17 and
  R18). A later metal change that adds a few dozen clock loads can leave
  less margin than planned.
* No trial metal-only change has used the spare cells. The spare flops sit
  in no scan chain, and their resets are tied (Design Review, section 4).
* Every timing figure that passes through an SRAM rests on its typical view,
  derated by 10%, and is an estimate, as are the power and the IR drop,
  which take each SRAM at 6 mW.
* The constraints read the port-budget procedures of the sign-off tool's
  installation, which must be present where they are read.
* The timing views cover ``func`` only.
