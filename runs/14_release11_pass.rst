.. ----------------------------------------------------------------------------
.. 14_release11_pass.rst  First full pass of the 1.1 flow
.. ----------------------------------------------------------------------------

=====================================
R14: First Full Pass of the 1.1 Flow
=====================================

1 Setup
=======

R14 takes the three changes of R13 together through the flow, from the
floorplan on, since the bank rows moved. It ran in a build folder whose
synthesis came from the same RTL and settings, with six threads for the
stages up to global route, twelve for the detailed route and the stages
after it and eight for sign-off. The stage inputs equal those of commit
427ada6. The global route ran twice. The first try stopped in the antenna
repair, and the second carried the two changes of section 4.

2 Placement and Spares
======================

The spare stage planned 134 clusters on the new global placement, 96 from
seeds and 38 for reach. Each kind counts 134, and the clusters fall in the
regions below. The spare flops of 128 clusters took ``smp_gated_clk``, of 3
``out_gated_clk`` and of 3 ``ring_gated_clk``.

================  ========  ======
Region            Clusters  Spares
================  ========  ======
West              39        390
Ring node         3         30
South channel     15        150
Central channel   23        230
North channel     10        100
Bank gaps         9         90
East              35        350
Total             134       1,340
================  ========  ======

Setup at placement was -0.078 ns at ss with ideal clocks, against -0.083 ns
on the 1.0 flow. ``make spare-check`` passed on the placed database:

::

   PASS 268 spare flops on design clock nets, scan pins tied, in no scan chain
   PASS 1340 spares are 2.01% of 66513 logic cells
   PASS farthest logic cell output11798 at 131.4 um from a spare cluster

The placement picture with the clusters marked is ``placed_r14.png``, and
the final layout with them is ``final_r14.png``. The final picture shows
the gaps between the banks filled with vertical met4 wires.

3 Sample Tree
=============

The tree stage built 632 leaves, 115 branches and 37 taps, and no leaf or
branch net crosses a halo. With placement parasitics the sample registers
spread from 2.977 to 3.266 ns at ss (0.289 ns), and setup and hold after the
tree were +0.054 ns and +0.127 ns. At global route, with the flow's wire
model at ss and without derate, they spread from 2.989 to 3.496 ns
(0.506 ns). The latest leaf, ``clk_sample_leaf12874``, lies below the gap
between banks 1 and 2, and its tap ``clk_sample_tap_23`` stands on its
column's line at x = 1,891 um in the central channel. The tap net was
estimated at 805 um and routed in 1,759 um of guides. The tap stage places a
tap at its column's centroid whenever a branch can be reached by a straight
drop at its own x, which here lies inside the gap, so the net shares the
gap's vertical tracks with the read-address and spare nets there.

4 Global Route
==============

The first global route had no overflow after six extra iterations, on every
layer. The first try of the stage then stopped in the antenna repair:

::

   [INFO GRT-0015] Inserted 4797 diodes.
   [ERROR GRT-0183] Net clk_sample_spine_5_out: heap underflow during 3D maze routing.

The repair legalizes its diodes, and a moved tap sent its spine net, which
carries the trunk rule, into the maze route. The cells on trunk-rule nets are
now held (FIRM) while the diodes go in. The same repair had left R13's
trials 1.2 ns short at ss on a Farrow net with 22 diodes and a detour round
the upper banks. The stage now runs electrical and setup repair once more
after the antennas, with a short antenna repair after it. In R14 this took
setup from -1.139 to +0.052 ns at ss.

===========================  ==========  ==========
Figure                       R10 (1.0)   R14 (1.1)
===========================  ==========  ==========
First route overflow         75          0
Setup at ss                  -0.005 ns   +0.052 ns
Hold at ff                   +0.119 ns   +0.108 ns
Hold at ff in scan shift                 +0.111 ns
Antenna nets left            11          7
Slew and load violators                  0
Cell area                    0.838 mm2   0.855 mm2
===========================  ==========  ==========

5 Detailed Route
================

The detailed route started from 50,829 violations, against R10's 49,207,
and ended with none after 77 minutes (68 for R10), with 3,505 mm of wire.
Its last violations, which took about ten iterations to clear, sat at three
places in the central channel: met1 shorts and spacing between
``u_cascade/stage_word[1]``, ``stage_word[97]`` and a bank-4 net at
(1,309, 768) um, between ``u_cascade/net9001`` and
``bank_read_data[175]`` at (1,261.5, 646) um, and one met1 short to VDD at
(1,421, 748) um.

6 Antenna and ECO Stages
========================

The antenna stage found 149 nets over the ratio after the detailed route and
left 12 after four rounds (R10: 159 and 8). The ECO stage then read the
stage's extracted parasitics. Its clock step still had work:

::

   skew: clk_sample sinks 7145, 2.926 to 3.512 ns, window ends at 3.503 ns
   skew: clk_sample 9 sinks moved, 1 buffers removed (clk_sample_leaf12874), 0 late sinks left

All nine flops hung on ``clk_sample_leaf12874``, the leaf below the gap
between banks 1 and 2 that section 3 found late at global route, and each
moved to a leaf within 29 to 137 um. Before the step the sample registers
spread over 0.586 ns at ss, against the aim of 0.5 ns, and the latest
reached 3.512 ns, over the 3.5 ns limit. The tree stage's rule therefore
removes the crossings of R10 but not this drop through a gap. The read-net
step guided no net, so no SRAM read net was led round a bank. The stage
buffered ten SRAM inputs for antennas, resized no cell and routed 28 nets
again.

7 Sign-off
==========

``make signoff`` (without ``--record``) ran sign-off on the final database
in the same build folder:

::

   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 8.1144e+05, recorded as 7.9542e+05 (within 1.59e+04)
   SIGNOFF FAIL tonopah_src (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check passed but the record, which compares the figures with those of
release 1.0 in ``runs/signoff.csv``. The cell area grew by 2.0%, which is
the spare cells' 16,000 um2, and the record is renewed by the release run
with ``--record``. The table below sets the two releases side by side. The
1.0 figures are R11's. Figures through the SRAMs' typical view are
estimates.

============================  ==============  ==============
Figure                        R11 (1.0)       R14 (1.1)
============================  ==============  ==============
Setup at ss                   +0.149 ns       +0.227 ns
Hold at ff                    +0.092 ns       +0.050 ns
Sample clock skew (sign-off)  see note        0.545 ns
Sample clock latency, mean    see note        3.002 ns
Clock pin slew at tt          132.7 ps        107.3 ps
Placed cells                  78,263          80,065
Cell area                     0.795 mm2       0.811 mm2
Utilization                   48.4%           49.4%
Wire                          3,530 mm        3,503 mm
Power in the workload         128.9 mW        127.8 mW
Static IR drop                0.47%           0.47%
Router violations, DRC, LVS   0, clean        0, clean
============================  ==============  ==============

R11's own clock report gave 3.238 ns of insertion and 0.541 ns of skew at
ss on sign-off's parasitics. Sign-off's own skew figure for R14 is in the
table, and the project's clock report on the R14 final database is in
section 8.

8 Own Checks
============

The own checks ran on the final database after sign-off. The table below
gives their results.

=========================  ======  ==================================================
Check                      Result  Figures
=========================  ======  ==================================================
floorplan-check-final      pass    utilization 48.8%
clock-report-final         pass    sample clock 2.787 to 3.332 ns at ss, skew 0.545 ns
                                   (estimate), output and ring 0.136 and 0.170 ns
latency-netlist            pass
xprop-netlist              pass
scan-shift                 fail,   first run: ``SCAN FAIL: 268 scan flops in no
                           then    chain, first spare_0_reset_flop_0``. The chain
                           pass    tracer now leaves out the ``spare_`` flops, and a
                                   second run passed: 10 chains, 7,388 flops, 1,116
                                   shift cycles
spare-check-final          pass    134 clusters, 1,340 spares (1.97% of 67,998 logic
                                   cells), farthest cell 131.4 um from a cluster
models-final               pass    915 port checks at 3 corners, none optimistic
bad-inputs                 pass    every bad case failed as it must, the spare check's
                                   two cases among them
=========================  ======  ==================================================

``models-final`` wrote the hand-off views of the R14 database and compared
them with sign-off's port timing:

::

   MODELS PASS: 915 port checks at 3 corners, none optimistic by more than 0.001 ns, 0 sample port checks pessimistic by more than 0.1 ns
   FAIL: ss_100C_1v60: smp_data[54] setup model 4.0513 ns, block 3.8514 ns, optimistic by 0.1999 ns
   READBACK PASS: 33 port groups at 3 corners

The second line is the hand-cut view, which must fail. The read-back timed
the ring link between two instances at 42.149 ns of setup slack at ss. The release run from a clean
checkout, with ``--record``, and the release bars have not run on 1.1.
