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

This note describes release 1.0, made from run R11: the final database and
the sign-off run of ``make signoff`` at commit e45b808, which ended with
SIGNOFF PASS. The views of section 2 were written from the R11 final
database. Release 1.0 is commit 3ab7caa, which carries this note, and is
named by that commit. ``git checkout 3ab7caa`` followed by ``make signoff``
from an empty build folder rebuilds it.

2 Delivered Views
=================

``make handoff`` writes the views below into ``build/handoff/`` from the
final database. Each Liberty model and SPEF is written in a session of its
own corner.

==================================  ==============================================
File                                Content
==================================  ==============================================
``tonopah_src.gds``                 layout
``tonopah_src.lef``                 abstract with pins, obstructions and the met4
                                    supply pins
``tonopah_src.v``                   netlist of the final database
``tonopah_src_ss_100C_1v60.lib``    timing model of ``func`` at ss
``tonopah_src_tt_025C_1v80.lib``    timing model of ``func`` at tt
``tonopah_src_ff_n40C_1v95.lib``    timing model of ``func`` at ff
``tonopah_src_<corner>.spef``       parasitics of each of the three corners
``tonopah_src_func.sdc``            constraints of the functional mode
``tonopah_src_shift.sdc``           constraints of scan shift
``interface.rst``                   ports, ring frames, registers and the outcome
                                    of requests that meet
``integration.rst``                 pin positions, clock latency, supply, reset
                                    and stop sequences, scan, port timing and the
                                    measured risks
``stop_restart.rst``                the stop and restart test and its result
``release.rst``                     this note
==================================  ==============================================

The views of this note were written from the R11 final database by
``flow/handoff.tcl``, one session for each corner, and by the copy commands
of the hand-off target. They have not been read back in a chip-level run.

3 Sign-off Result
=================

The sign-off run of R11 ended as follows:

::

   SIGNOFF PASS tonopah_src: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same final database passed: floorplan and
utilization, clock insertion and skew at every corner on the sign-off
parasitics, scan shift through the ten chains, netlist latency, the
four-state run and every bad-input case. The targets of the specification
are listed below with the R11 figures. Figures that rest on the SRAMs'
typical-only timing view are estimates.

=================================  ==========================  ===================================  =========
Target                             Specification               R11                                  State
=================================  ==========================  ===================================  =========
Throughput in and out              330 and 165 MS/s            330.006 and 165.003 MS/s             met
Stop and restart test              40 events, < 50,000 clocks  64 events in 40,421 clocks, RTL and  met
                                                               both netlists
Wideband latency                   fixed, at most 18 clocks    12 clocks at D = 2 and 4, netlist    met
Setup at ss with OCV               0 ns                        +0.149 ns                            met
Hold at ss and ff                  0 ns                        +0.092 ns at ff in both modes        met
Recovery and removal               met at both corners         +4.495 ns at ss, +0.111 ns at ff     met
Insertion delay                    3.5, 3.0, 3.0 ns            3.238, 1.612, 1.398 ns at ss         met
                                                               (estimate)
Skew                               0.6 ns                      0.541, 0.136, 0.078 ns at ss         met
                                                               (estimate)
Clock pin slew at tt               150 ps                      132.7 ps                             met
Static IR drop                     3% a rail                   0.47% (estimate)                     met
Routing, DRC, LVS                  clean                       clean                                met
Antennas                           none                        none                                 met
Slew and capacitance               sign-off limits             none over                            met
Outline                            at most 4,143,000 um2       4,142,933 um2                        met
=================================  ==========================  ===================================  =========

4 Known Limits
==============

Nothing is open in the sign-off or in the project's own checks. The flow
carries two weaknesses that its ECO stage corrects on the routed database
(run record R11):

* The tree stage cuts leaves by location alone, so a branch can feed leaves
  on both sides of a bank. The ECO moves flops that arrive late to nearby
  leaves.
* The global router counts about one free met4 track up from each gcell
  column along a bank's read edge, so it can lead a read net round. The ECO
  gives such nets direct guides.

Run R12 repeated ``make signoff`` from an empty build folder on a fresh
clone of commit ab700ad. Every database matched R11's byte for byte, and it
ended with the same SIGNOFF PASS and the same recorded figures. The
release bars, ``signoff run signoff/tonopah_src.toml --release`` on the same
final database at commit 8d4d34e, also passed, and compared its figures with
``runs/signoff.csv``:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tonopah_src: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off views have limits of their own:

* The timing models leave out the 5% OCV derate and are optimistic against
  sign-off by up to 0.50 ns at ss, 0.27 ns at tt and 0.18 ns at ff on the
  ports. They cover ``func`` only.
* Every timing figure that passes through an SRAM rests on its typical view,
  derated by 10%, and is an estimate, as are the power and the IR drop, which
  take each SRAM at 6 mW.
* The constraints read the port-budget procedures of the sign-off tool's
  installation, which must be present where they are read.

