.. ----------------------------------------------------------------------------
.. 11_eco_closure.rst  ECO stage on the routed R10 database
.. ----------------------------------------------------------------------------

=====================================
R11: ECO Closure of the R10 Misses
=====================================

1 Setup
=======

R10 ended with four misses on its final database: 8 antenna nets, 42 slew
and 4 capacitance pins at sign-off, and a sample clock skew of 0.629 ns at ss
in the project's clock report. R11 takes R10's routed database unchanged
(same RTL, constraints, floorplan and stages up to the detailed route) and
closes the misses in the ECO stage (``flow/eco.tcl``, ``flow/skew.tcl``),
whose database now feeds the final stage. The ECO extracts each corner with
the kit's rules, as sign-off does, and works on that timing. It ran from
``make signoff`` at commit e45b808 in the build folder that R10's stages had
filled, where every earlier stage's inputs hash to the same content, so only
the antenna stage (whose loop moved into a shared procedure), the ECO, final,
GDS, sign-off and the project's own checks ran. Twelve threads were used for
routing, six for the other stages and eight for sign-off.

2 Causes
========

Each miss was traced on the R10 final database before any change.

Sample clock skew. The latest sinks at ss (3.27 to 3.32 ns, without derate)
were five flops on two leaves of one branch buffer,
``clk_sample_branch12677``. The branch stood above bank 1 at
(1,473, 607) um, and one of its leaves 424 um below it, under the bank, with
three flops spread over 300 um. The router led the branch net round the bank
in 1.36 mm of met3 and met4, which loaded the ``clkbuf_16`` with 306 fF and
gave its leaves 0.48 ns of input slew. The tree stage cuts each column's
sinks into leaves by location alone (specification 6.3.1), and its placement
estimate draws that net straight across the bank, so the tree stage read
0.297 ns of skew. The rest of the domain spread over 0.55 ns.

::

   clk_sample_branch12677/X  clkbuf_16  fanout 2  0.306 pF  slew 0.473  delay 0.615
   clk_sample_leaf12649/X    clkbuf_16  fanout 4  0.063 pF  slew 0.128  delay 0.450
   u_cascade/lane_pair[0].u_lane/pair_term[16]$_DFFE_PN0P_/CLK     3.323 ns

Antennas. The eight nets end on ``din0`` pins of banks 1 to 4, on the banks'
outer edge, and come from the write buffers in the central channel, so each
runs about 500 um on met4 round the bank. The SRAM's input carries 0.06 um2
of gate in the LEF copy, and with 22 to 33 diodes beside the pin the side
area ratio still stood at 12,400 to 15,000 against 7,850 to 9,760.

Slew and capacitance on logic nets. The three nets were long repair-buffer
nets that gained diodes in the antenna stage, after the global route's last
electrical repair. The R10 ECO database, which resized their drivers, had
none of these misses by the flow's own extraction, but R10's final stage had
taken the antenna stage's database.

SRAM read nets. Bank 1's ``dout1[13]`` ran 1,044 um to a buffer 13 um from
the pin, and ``dout1[1]`` 346 um. The global route guides took the net from
the pin's gcell east along the banks' top-edge row on met3 for 300 um, then
through the channel and back. The pin shares its gcell column with
``dout1[12]``, which took the column's one free met4 track upward in the
router's count. The detailed router kept to the guides.

3 Changes
=========

The ECO stage gained three steps ahead of its repairs and one after its
route.

==============================  ==============================================
Step                            Action
==============================  ==============================================
late clock sinks                each flop arriving more than 0.55 ns (times
                                the 5% late derate) after the domain's
                                earliest sink moves to the nearest leaf within
                                150 um that arrives 0.1 ns inside that window
                                and has fewer than 24 loads; leaves and
                                branches left without loads are removed with
                                their diodes
SRAM input antennas             a ``buf_4`` 13 um outside the halo beside each
                                SRAM input that breaks the antenna rule, from
                                the stage's own antenna check
read nets over the pin load     wires destroyed; after the incremental global
                                route their guides are replaced by the direct
                                path (up the pin's column on the pin layer,
                                across on met3, down to the buffer's gcell)
antenna rounds                  up to three rounds of diode repair and
                                reroute, as in the antenna stage
==============================  ==============================================

The stage's log:

::

   skew: clk_sample sinks 6889, 2.829 to 3.489 ns, window ends at 3.406 ns
   skew: clk_sample 5 sinks moved, 3 buffers removed (clk_sample_leaf12649 clk_sample_leaf12650 clk_sample_branch12677), 0 late sinks left
   eco: 8 macro inputs buffered for antennas
   eco: read net u_cascade/u_bank_1/sram_read_data\[13\] carries 0.22 pF, limit 0.03 pF
   eco: read net u_cascade/u_bank_1/sram_read_data\[1\] carries 0.07 pF, limit 0.03 pF
   eco: 5 cells resized
   eco: 33 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: setup_slack_slow_ns 0.149
   eco: hold_slack_fast_ns 0.093

The moved sinks arrive 0.5 ns earlier, which costs the paths they launch a
little setup and gives their capture paths as much hold. The 195 nets
touching a pin split by a gcell line were routed again with the 33 changed
ones (run record R9: Detailed Route Restarted on the Routed Database). The
route ended clean after four iterations, and the stage took 6 minutes.

A trial of the direct guides on the R10 ECO database, before they entered the
flow, routed the two read nets in 36 um and 29 um with no violation.

A review of the step after R11 (design review CR-6 and CR-7) added two rules
to it: a flop moves only to a leaf below the same clock gate or port as its
own leaf, and a leaf takes at most two moved flops. Run again on the R10
routed database with R11's extracted parasitics, the step made the same five
moves to the same leaves, and each moved flop of the R11 final database
traces back to the sample gate.

4 Sign-off
==========

The sign-off run that followed in the same ``make signoff`` first stopped on
the pending list: the antenna check reported that nothing failed under the
row of its eight nets and asked for the row's removal. The run was stopped,
the antenna and electrical rows were removed, and the sign-off and own
checks were run again from ``make signoff``, which found every stage up to
date:

::

   PASS  antenna      1 of 1 items passed, 245 s
   PASS  electrical   19 of 19 items passed, 325 s
   PASS  slack        45 of 45 items passed, 325 s
   PASS  clocks       22 of 22 items passed, 638 s
   PASS  drc          3 of 3 items passed, 1402 s
   SIGNOFF PASS tonopah_src: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  floorplan-check-final
   PASS  clock-report-final
   PASS  scan-shift
   PASS  latency-netlist
   PASS  xprop-netlist
   PASS  bad-inputs

The figures before and after are listed below. Skew is the project's clock
report at ss on sign-off's parasitics, without derate (an estimate).

===========================  ===================  ===================
Figure                       R10 (route.odb)      R11 (eco.odb)
===========================  ===================  ===================
Setup at ss                  +0.152 ns            +0.149 ns
Hold at ff, both modes       +0.092 ns            +0.092 ns
Antenna nets                 8                    0
Slew pins over, ss           42                   0
Capacitance pins over, ss    4                    0
``clk_sample`` skew, ss      0.629 ns             0.541 ns
``clk_sample`` latest, ss    3.323 ns             3.238 ns
Placed cells                 78,259               78,263
Wire                         3,532 mm             3,530 mm
IR drop                      0.47%                0.47%
Power, workload at tt        129.1 mW             128.9 mW
===========================  ===================  ===================

5 Not Checked
=============

The tree stage and the global route were not run again, so the weaknesses
that the ECO corrects (leaves cut across a bank, and the router's count of
met4 tracks along the banks' read edge) stand in the flow and are corrected
after the route on every build. R11 ran in a build folder whose earlier
stages R10 had made from the same scripts. Run R12 (run record
R12: Sign-off from an Empty Build Folder) repeated the whole flow from an
empty folder and matched every R11 database byte for byte.
