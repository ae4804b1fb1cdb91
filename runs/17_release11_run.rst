.. ----------------------------------------------------------------------------
.. 17_release11_run.rst  Clean-checkout sign-off of release 1.1
.. ----------------------------------------------------------------------------

==========================================
R17: Clean-Checkout Sign-off, Release 1.1
==========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
a1a1fa1 whose ``build`` folder was empty, with six threads for the stages up
to global route, twelve for the detailed route and after, and eight for
sign-off. The clone stayed on that commit from synthesis to the last own
check. The command started at 10:20 and ended at 13:30 UTC with exit
status 0, as listed below.

=========================  ===========  ==========================================
Step                       Ended        Figures
=========================  ===========  ==========================================
synthesis to placement     10:56        64,312 cells from synthesis
clock tree                 10:57        setup -0.008 ns, hold +0.132 ns
global route               11:06        no overflow
detailed route             11:59        0 violations
antenna stage              12:21        133 nets over the ratio, 8 left
ECO stage                  12:30        setup +0.195 ns, hold +0.102 ns
``repair_opens``           12:38        1 open net before, 0 after
fill and GDS               12:40
sign-off                   13:01        SIGNOFF PASS, 29 passed
own checks                 13:30        every check passed
=========================  ===========  ==========================================

Every flow database of the run equals, byte for byte, the database of the
same stage in R15 (``synth.v`` through ``eco.odb``) and in the repair of
R15 at commit 342e4da (``repair_opens.odb`` and ``6_final.odb``). The two
GDS files differ only in the date stamps of their 389 library and structure
headers. The figures of the R15 record, its sign-off at commit 342e4da
included, therefore hold for this database.

2 Sign-off
==========

::

   PASS  routing      6 of 6 items passed, 1018 s
   PASS  lvs          10 of 10 items passed, 799 s
   PASS  exceptions   3 of 3 items passed, 1005 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tonopah_src: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recorded figures equal those already in ``runs/signoff.csv``, which the
run left unchanged. The release bars then ran on the same database in the
same clone, as ``signoff run signoff/tonopah_src.toml -j 8 --release``:

::

   PASS  mutants      2 of 2 items passed, 1206 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tonopah_src: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Own Checks
============

Each of the project's own checks passed on the final database.

=========================  ======  ==================================================
Check                      Result  Figures
=========================  ======  ==================================================
floorplan-check-final      pass    utilization 49.0%, chains as planned
clock-report-final         pass    ss: sample 2.759 to 3.285 ns, skew 0.526 ns
                                   (estimate); output 1.632 ns, 0.095 ns; ring
                                   1.564 ns, 0.096 ns
reset-paths-final          pass    7 bounds at 3 corners, least slack +0.702 ns
                                   (ring reset into the output command
                                   synchronizer at ss)
scan-shift                 pass    10 chains, 7,465 flops, 1,121 shift cycles
latency-netlist            pass    12 clocks at D = 2 and 4
xprop-netlist              pass    no unknown control output over 14,615 cycles
spare-check-final          pass    141 clusters, 1,410 spares, 2.08% of 67,800
                                   logic cells, farthest cell at 125.9 um
models-final               pass    915 port checks at 3 corners, none optimistic
                                   by more than 1 ps, no sample port pessimistic
                                   by more than 0.1 ns; read-back passed at 3
                                   corners
bad-inputs                 pass    every planted case failed as planned
=========================  ======  ==================================================

The hand-made optimistic view of ``bad-model-compare`` failed on its one
arc, as planned:

::

   FAIL: ss_100C_1v60: smp_data[54] setup model 4.1657 ns, block 3.9660 ns, optimistic by 0.1997 ns

4 Spare Cells
=============

The spare stage placed 141 clusters of ten cells and a tie cell each. Each
kind below has one cell in every cluster.

=================  ==============================  =====
Kind               Cell                            Count
=================  ==============================  =====
inverter           ``sky130_fd_sc_hd__inv_2``      141
NAND               ``sky130_fd_sc_hd__nand2_2``    141
NOR                ``sky130_fd_sc_hd__nor2_2``     141
and-or             ``sky130_fd_sc_hd__a21oi_2``    141
MUX2               ``sky130_fd_sc_hd__mux2_2``     141
XOR2               ``sky130_fd_sc_hd__xor2_1``     141
buffer             ``sky130_fd_sc_hd__buf_2``      141
strong buffer      ``sky130_fd_sc_hd__buf_8``      141
reset flop         ``sky130_fd_sc_hd__sdfrtp_1``   141
set flop           ``sky130_fd_sc_hd__sdfstp_1``   141
tie                ``sky130_fd_sc_hd__conb_1``     141
=================  ==============================  =====

The clusters lie in the regions below. 137 clusters clock their flops from
the gated sample clock, two from the gated output clock and two from the
gated ring clock.

=================  ========  ======
Region             Clusters  Spares
=================  ========  ======
west               39        390
ring               3         30
south channel      15        150
central channel    23        230
north channel      13        130
bank gaps          12        120
east               36        360
=================  ========  ======

The layout picture with the clusters marked is ``final_r15.png``, drawn from
the same final database.

5 ECO Stage
===========

The ECO stage's clock step moved no flop, and no line of its log reports a
read net over the SRAM pin load or a read net guided:

::

   skew: clk_sample sinks 7202, 2.770 to 3.321 ns, window ends at 3.348 ns
   skew: clk_sample 0 sinks moved, 0 buffers removed (), 0 late sinks left
   eco: 7 macro inputs buffered for antennas
   eco: 0 cells resized
   eco: 14 nets routed again

Before the step the sample registers spread over 0.551 ns at ss on the
stage's extracted parasitics, within the 0.6 ns limit and above the aim of
0.5 ns. The spread is open (section 7).

6 Release 1.0 and 1.1
=====================

The figures of release 1.0 come from R11 and R12, those of release 1.1 from
this run. Figures through the SRAMs' typical view are estimates.

===================================  ==================  ==================
Figure                               1.0 (R11, R12)      1.1 (R17)
===================================  ==================  ==================
Setup at ss                          +0.149 ns           +0.312 ns
Hold at ff                           +0.092 ns           +0.102 ns
Sample skew at ss, sign-off SPEF     0.541 ns            0.526 ns
Sample skew at ss, before the ECO    0.629 ns (R10)      0.551 ns
Sample insertion at ss               3.238 ns            3.285 ns
Output and ring insertion at ss      1.612, 1.398 ns     1.632, 1.564 ns
Clock pin slew at tt                 132.7 ps            103.9 ps
Flops moved by the ECO clock step    5                   0
Read nets guided by the ECO          2                   0
Global route overflow, first route   75                  0
Placed cells                         78,263              80,834
Spare cells                          none                1,410
Cell area                            0.795 mm2           0.822 mm2
Wire                                 3,530 mm            3,500 mm
Power in the workload                128.9 mW            130.5 mW
Static IR drop                       0.47%               0.47%
Model ports optimistic               up to 0.50 ns       none over 1 ps
Wall time of ``make signoff``        7 h 12 min          3 h 10 min
===================================  ==================  ==================

The 1.0 wall time is that of the clean rebuild of commit 3ab7caa on an
earlier machine, and the 1.1 time is on this machine.

7 Not Done
==========

The sample registers spread over 0.551 ns at ss before the ECO stage, over
the aim of 0.5 ns. Three tree plans were tried (R13, R14, R15) and 0.551 ns
is the best. The run record R18 traces what limits it. No trial
metal-only ECO has used the spare cells.
