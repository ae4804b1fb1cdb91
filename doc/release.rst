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

This note describes the state of run R10, the final database and sign-off
run of commit ce87e82. The block is not signed off, and release 1.0 has not
been made. The views of section 2 were written from the R10 final
database.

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

The views of this note were written from the R10 final database by
``flow/handoff.tcl``, one session for each corner, and by the copy commands
of the hand-off target. They have not been read back in a chip-level run.

3 Sign-off Result
=================

The full sign-off run of R10 ended as follows:

::

   SIGNOFF FAIL tonopah_src (not signed off): 24 passed; failed: crossings, slack, clocks;
   open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record

Slack and clocks failed only on pending rows that had nothing left to fail,
and crossings on two registers that the configuration did not yet list.
All three were mended in the configuration after the run. The targets of
the specification are listed below with the R10 figures. Figures that rest
on the SRAMs' typical-only timing view are estimates.

=================================  ==========================  ===================================  =========
Target                             Specification               R10                                  State
=================================  ==========================  ===================================  =========
Throughput in and out              330 and 165 MS/s            330.006 and 165.003 MS/s             met
Stop and restart test              40 events, < 50,000 clocks  64 events in 40,421 clocks, RTL and  met
                                                               both netlists
Wideband latency                   fixed, at most 18 clocks    12 clocks at D = 2 and 4, netlist    met
Setup at ss with OCV               0 ns                        +0.152 ns                            met
Hold at ss and ff                  0 ns                        +0.092 ns at ff in both modes        met
Insertion delay                    3.5, 3.0, 3.0 ns            3.323, 1.611, 1.398 ns at ss         met
                                                               (estimate)
Skew                               0.6 ns                      0.629, 0.136, 0.078 ns at ss         open
                                                               (estimate)
Clock pin slew at tt               150 ps                      132.7 ps                             met
Static IR drop                     3% a rail                   0.47% (estimate)                     met
Routing, DRC, LVS                  clean                       clean                                met
Antennas                           none                        8 nets                               open
Slew and capacitance               sign-off limits             42 and 4 pins over at ss             open
=================================  ==========================  ===================================  =========

4 Known Limits
==============

The open items are the following. Each stands in the project's pending list
with its figure and cause.

* Eight nets into SRAM ``din0`` pins break the antenna rule on met4 after
  three rounds of repair on the routed database.
* Three long nets, which gained antenna diodes after the last electrical
  repair, carry 42 pins over the 1.5 ns slew limit at ss (worst 2.27 ns).
  Two read nets of bank 1 carry 221.4 and 68.0 fF against the SRAM's
  27.56 fF, because the global router takes them around the gcell row at the
  banks' top edge, and two repair buffers on long nets drive more than their
  limit (292.7 against 198.7 fF, 379.8 against 353.4 fF).
* The sample clock's skew at ss is 0.629 ns against 0.6 ns on the sign-off
  parasitics.

The hand-off views have limits of their own:

* The timing models leave out the 5% OCV derate and are optimistic against
  sign-off by up to 0.50 ns at ss, 0.27 ns at tt and 0.18 ns at ff on the
  ports. They cover ``func`` only.
* Every timing figure that passes through an SRAM rests on its typical view,
  derated by 10%, and is an estimate, as are the power and the IR drop, which
  take each SRAM at 6 mW.
* The constraints read the port-budget procedures of the sign-off tool's
  installation, which must be present where they are read.
* ``make signoff`` has not run end to end from a clean checkout.
