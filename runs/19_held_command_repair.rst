.. ----------------------------------------------------------------------------
.. 19_held_command_repair.rst  Layout and sign-off of the held-command repair
.. ----------------------------------------------------------------------------

===================================================
R19: Layout and Sign-off of the Held-Command Repair
===================================================

1 Fault and Repair
==================

A sample command whose capture came just before ``smp_stop_req`` was first
sampled kept its commit count through the west stop, because the count in
``domain_ctrl`` is cleared only at edges at which the command logic runs. A
ring reset during the stop then cancelled the command, and the next sample
command committed at that count with the captured kind, ``DECIM`` and
``STEP`` of the cancelled one. A stop command cut in this way left the
domain stopped after the restart that followed it, and a cancelled restart
made the next restart load the wrong setting.

Commit 31182d8 registers the stop request once more (``request_late``), so
the first edge at which the command logic runs after a stop is known. At
that edge a waiting request is captured afresh and counted from there, and
a request that the ring reset cleared is dropped. The commit still needs
the request at the synchronizer one edge after its capture, so the crossing
reasons of ``captured_restart``, ``captured_decim`` and ``captured_step``
hold for the new capture too. Block Specification, section 4.2, and
Interface Specification, section 5, state the rule.

The bench run ``test=ring_hold`` (commit d9b2bf5) raises ``smp_stop_req``
so that it is first sampled at edge t - 2 to t + 5 and t + 40 of a sample
stop command and of a sample restart command, resets the ring during the
stop and writes a restart with a new setting before the request falls. On
the ``domain_ctrl`` of commit 9593e0a it fails at the first voided point:

::

   FAIL  bench        14 of 15 items passed, 325 s
         fail run/test=ring_hold: BENCH FAIL at 203212.700 ns: STATUS stays 00000001 waiting for the new restart (   stop with the west request at t+1, 85.5 ns after bit 47), ...

This run used the committed bench of e9ee387 on a copy of the checkout with
the earlier ``domain_ctrl``. With the repair, each sweep gives 3 points
committed, 3 captured and voided and 3 not captured, and the bench passes
(15 of 15 items).

2 First Layout
==============

``make signoff`` ran in a fresh clone of commit 31182d8 with an empty build
folder and the thread counts of R17, from 16:48 UTC. The flow reached the
final database at 19:56 and sign-off failed:

::

   FAIL  electrical   17 of 19 items passed, 872 s
         fail slew/func/ss_100C_1v60: 30 pins over; worst ANTENNA_439/DIODE 1.801 ns (at most 1.5), ANTENNA_437/DIODE 1.801 ns (at most 1.5)
   FAIL  record       20 of 21 items passed, 0 s
         fail excepted_endpoints: 15632, recorded as 15630 (within 0.02)
   SIGNOFF FAIL tonopah_src (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

and the own check ``clock-report-final`` failed on the sample spread:

::

   clocks: ss_100C_1v60  clk_sample      7177     0   12   2.796   3.028   3.498  3.50  0.701  0.60  fail, estimate

The ``record`` miss is the expected change of a recorded figure, which
``--record`` renews. The other two have one cause each.

The ECO stage's clock step read 2.936 to 3.685 ns at ss with the derate
before any change. All 141 sinks beyond its window hung on
``clk_sample_tap_19``, which stands on the trunk line at x = 1,708 um, in
the gap between banks 1 and 2, and feeds two branches of the cascade lane
pairs below bank 1 (x = 1,459 and 1,558 um). At global route that group
arrived at 3.443 to 3.498 ns, behind another group. The detailed router,
however, did not take the drop through the gap, which also carries the
drops of two other taps. It led the net east along the centre channel to
x = 2,232 um, down the east side of bank 2 and back west below it: 1,940 um
of wire (1,139 um on met3, 575 um on met4) for 890 um of pin box, 0.4 pF,
with 410 ps of slew at the tap. The step moved 28 of the sinks and found no
early leaf within 150 um for the other 113.

The slew miss is one Farrow net, ``net12711``. A repeater that the
placement repair had put 200 um north, in the gap between banks 3 and 4,
drove one buffer input at (1,720, 840) through 2,524 um of wire, 1,614 um
of it on met1 and met2, with 29 antenna diodes. Its driver was already a
``buf_16``, so the ECO stage's ``repair_design`` could only resize.

3 ECO Stage Change
==================

Commit 81286c0 adds two steps to the ECO stage, both on the extracted
parasitics of the routed database.

* Late tap groups. Before the sink step, each branch of a tap whose group
  ends after the window is moved to the nearest tap of the same root whose
  group ends at least 0.25 ns inside the window and whose net has a load
  within 400 um of the branch. A tap takes at most two branches, and a tap
  left without loads is removed. The sink step then leaves the moved
  groups alone, because its arrivals are from before the move.
* Repeaters off their line. After ``repair_design``, a buffer that still
  drives a slew violator is moved to the midpoint of its driver and its
  loads, and both its nets are routed again.

The change was tried on a copy of the first layout's ``route.odb`` and its
extraction, ECO stage only, six threads:

::

   skew: clk_sample branch clk_sample_branch11584 from clk_sample_tap_19 (3.685 ns) to clk_sample_tap_23 (3.241 ns), 182 um
   skew: clk_sample branch clk_sample_branch11583 from clk_sample_tap_19 (3.685 ns) to clk_sample_tap_14 (3.214 ns), 239 um
   skew: clk_sample 2 taps took branches, 1 buffers removed (clk_sample_tap_19)
   eco: repeater u_farrow_ctrl/place6309 moved to (1184.05, 821.18), midway from u_farrow_ctrl/g_slot\[0\].u_a2_adder/_367_
   eco: repeater wire12711 moved to (1453.44, 841.92), midway from u_farrow_ctrl/place9335
   eco: clk_sample sink spare_103_set_flop_0/CLK at 2.936 ns
   eco: clk_sample sink u_cascade/lane_pair[4].u_lane/pair_term[16]$_DFFE_PN0P_/CLK at 3.541 ns

The stage ended with no slew, capacitance or fanout violator, no route or
antenna violation, setup +0.345 ns and hold +0.070 ns. A trial with the
branch step alone gave 2.937 to 3.541 ns and left the 30 slew violators
in place. In that trial the group moved to ``clk_sample_tap_23`` arrived at
3.362 to 3.377 ns and the one moved to ``clk_sample_tap_14`` before
3.356 ns. The latest group was then the lane pair group on
``clk_sample_tap_18`` (3.512 to 3.541 ns), which the step did not touch
because it ended inside the window before the reroute.

The candidate tree change of run record R18 was also tried on the first
layout's placement, to global route. It put the same two branches on a tap
at x = 1,708 um and added two more drops through the same gap, so it was
not taken.

4 Sign-off
==========

The ECO change was committed as 81286c0, and the clone of section 2 was
moved to that commit. ``make signoff SIGNOFF_FLAGS=--record`` started there
at 21:16 UTC. The content stamps reran synthesis, because ``design.json``
had gained ``test=ring_hold``, and its netlist equalled that of 31182d8 byte
for byte, so the floorplan to the antenna stage were kept. The ECO stage and
everything after it ran again. The ECO stage gave the same lines and the
same database, by md5, as the trial of section 3.

=========================  ===========  ==========================================
Step                       Ended        Figures
=========================  ===========  ==========================================
synthesis                  21:19        64,464 cells, netlist unchanged
ECO stage                  21:38        setup +0.345 ns, hold +0.070 ns
fill and GDS               21:40
sign-off                   22:07        SIGNOFF PASS, 29 passed
own checks                 22:38        every check passed
=========================  ===========  ==========================================

::

   PASS  electrical   19 of 19 items passed, 663 s
   PASS  bench        15 of 15 items passed, 1058 s
   PASS  gatesim      20 of 20 items passed, 1183 s
   PASS  mutants      2 of 2 items passed, 1393 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tonopah_src: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is the file that this run wrote. The project's own
checks on the final database are listed below.

=========================  ======  ==================================================
Check                      Result  Figures
=========================  ======  ==================================================
floorplan-check-final      pass    utilization 48.8%, chains as planned
clock-report-final         pass    ss: sample 2.796 to 3.372 ns, skew 0.576 ns
                                   (estimate); output 1.839 ns, 0.150 ns; ring
                                   1.555 ns, 0.197 ns
reset-paths-final          pass    7 bounds at 3 corners, least slack +1.078 ns
                                   (ring reset into the output command
                                   synchronizer at ss)
scan-shift                 pass    10 chains, 7,466 flops, 1,121 shift cycles
latency-netlist            pass    12 clocks at D = 2 and 4
xprop-netlist              pass    no unknown control output over 14,615 cycles
spare-check-final          pass    137 clusters, 1,370 spares, 2.03% of 67,603
                                   logic cells, farthest cell at 141.5 um
models-final               pass    915 port checks at 3 corners, none optimistic
                                   by more than 1 ps, no sample port pessimistic
                                   by more than 0.1 ns; read-back passed at 3
                                   corners
bad-inputs                 pass    every planted case failed as planned
=========================  ======  ==================================================

A second clone of 81286c0 with an empty build folder started the same
command at 21:16 UTC. At this commit its databases equal those of R19 byte
for byte up to global route (``synth.v`` to ``grt.odb``, by md5), and it has
not finished.

Release 1.1 and this run are set side by side below. Figures through the
SRAMs' typical view are estimates.

===================================  ==================  ==================
Figure                               1.1 (R17)           R19
===================================  ==================  ==================
Setup at ss                          +0.312 ns           +0.362 ns
Hold at ff                           +0.102 ns           +0.063 ns
Sample skew at ss, sign-off SPEF     0.526 ns            0.576 ns
Sample skew at ss, before the ECO    0.551 ns            0.749 ns
Sample insertion at ss               3.285 ns            3.372 ns
Output and ring insertion at ss      1.632, 1.564 ns     1.839, 1.555 ns
Clock pin slew at tt                 103.9 ps            105.0 ps
Synthesized cells                    64,312              64,464
Scan flops                           7,465               7,466
Placed cells                         80,834              79,103
Spare cells                          1,410               1,370
Cell area                            0.822 mm2           0.812 mm2
Wire                                 3,500 mm            3,462 mm
Power in the workload                130.5 mW            129.9 mW
Static IR drop                       0.47%               0.47%
===================================  ==================  ==================

The skews before the ECO are read by the ECO stage with the constraints'
derate, the others on sign-off's parasitics without it.

5 Not Done
==========

The sample spread of 0.576 ns leaves 24 ps to the limit. The tap drops
through the gaps between the banks are the cause, and nothing in the tree
stage keeps a gap from filling at detailed route. The ECO stage mends a
late tap group only where an earlier tap's net lies within 400 um. A later
layout with a late group that has no such neighbour would fail the limit
again.

The release bars (``signoff run --release``) were not run on R19, and no
release note was written for it. Sign-off's gate-level runs took
``test=ring_hold`` and the stop test through the synthesized and the final
netlist from three random starts and from all ones, without cell or wire
delays. Each ``test=ring_hold`` run gave 3 points committed, 3 voided and 3
not captured in each sweep, as on RTL.
