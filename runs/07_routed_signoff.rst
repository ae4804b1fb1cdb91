.. ----------------------------------------------------------------------------
.. 07_routed_signoff.rst  Detailed route, GDS and the first full sign-off
.. ----------------------------------------------------------------------------

===============================================
R9: Detailed Route, GDS and First Full Sign-off
===============================================

1 Setup
=======

R9 continues R8 from its global-route database (try d, commit 5d25591). The
detailed route ran on twelve threads with the split stage of commit 07cb2a4.
ECO tries a to c ran with the versions of ``flow/eco.tcl`` between commits
5a8cef0 and 80a0ccc, the antenna and final stages with the scripts of commit
80a0ccc, and the sign-off run with its configuration. The stages ran from
``make`` with the placement, tree, global-route and routed databases held as
they were built, since later commits changed inputs that those stages read.
Slacks are at ss with the 5% derate and the specification's uncertainty
unless stated, in ns.

2 Detailed Route
================

The route repeated R8 exactly at twelve threads: 47,646 violations after
iteration 0, 24,194 after iteration 1, and none after iteration 21, in
2 h 0 min. The routed database holds 3,470 mm of signal wire (met1 1,328 mm,
met2 1,131 mm, met3 837 mm, met4 175 mm) and 559,283 vias.

::

   [INFO DRT-0267] cpu time = 11:22:29, elapsed time = 02:00:15, memory = 5572.26 (MB), peak = 6230.66 (MB)
   Design area 1950265 um^2 48% utilization.

3 ECO Stage
===========

``flow/eco.tcl`` repairs setup and hold on extracted parasitics and routes
again only the nets whose pins or cells changed. Three tries on the routed
database failed, each for a different reason:

====  ================================================  ===============================================
Try   Fault                                             Fix
====  ================================================  ===============================================
a     1,001 SPEF nodes of 74 tree nets read as pins     nets that share a cell's name take a suffix
      of the cells of the same name (STA-1652), so      ahead of extraction
      setup read -0.398 and hold -0.187 at ff, and
      the repair inserted 44 hold buffers for misses
      that did not exist (the run was stopped)
b     extraction in the same session rewrote the        the routed database is extracted in a session
      routed wires, and the router stopped on           of its own (``ECO_PHASE=extract``)
      non-orthogonal segments (DRT-1010)
c     the router stopped with DRT-1231 on the RESET_B   ``flow/reroute.tcl`` destroys the wires of the
      pins of two flops that no edit touched            nets named by DRT-1231 and routes again, up to
      (``u_cascade/far_sample[90]``,                    four times
      ``u_farrow_lane_1/a1_1[5]``)
====  ================================================  ===============================================

With correct names the extracted timing of the routed database read setup
-0.043 ns (two endpoints, TNS -0.080 ns) and hold +0.060 ns at ff, and the
repair resized one cell. An antenna repair started alone on the routed
database stopped on the same two pins, so DRT-1231 comes from running the
router again on this database, not from the edit.

The ECO stage now follows antenna repair in the flow, and ``FINAL_SOURCE``
selects the database that the final stage reads. For the sign-off run of
this record it was ``routed``: the final database has no ECO and no antenna
repair.

4 Final Database and GDS
========================

The final stage renamed 74 tree nets, filled the rows and wrote the
database, DEF, netlist and SPEF. KLayout streamed the GDS with no missing
via. The flow's own extraction read setup -0.043 ns at ss and hold +0.060 ns
at ff, with 48% utilization.

.. image:: final_r9.png
   :width: 800

5 Sign-off
==========

``signoff run signoff/tonopah_src.toml -j 8 --record`` ran on the final
database and GDS of section 4 (commit 80a0ccc records its figures in
``runs/signoff.csv``). It finished after 51 minutes on eight workers, with
the DRC deck last. The verdict:

::

   SIGNOFF FAIL tonopah_src (not signed off): 25 passed; failed: antenna, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The checks are summarized below.

============  ======  ==========================================================================
Check         Items   Result
============  ======  ==========================================================================
lock          2/2     pass
design        14/14   pass
bench         11/11   pass; 330.006 MS/s in, 165.003 MS/s out, 64 stop events in 31,375 clocks
coverage      3/3     pass; 100% of lines and branches
mutants       2/2     pass; 86.7% of all mutants and 85.0% of control mutants killed
gatesim       12/12   pass; synthesized and final netlists
size          2/2     pass; 66,439 synthesized cells
equiv         6/6     pass, with scan held off
rtl           7/7     pass
structure     6/6     pass
crossings     13/13   pass
placement     4/4     pass; utilization 48.1%
macros        7/7     pass
grid          7/7     pass
routing       6/6     pass; no router marker, open or short; 3,470 mm of wire, 559,283 vias
antenna       0/1     fail; 797 nets, worst ratio 770 against 400 (``farrow_data[12]``, met3)
power         5/5     pass; 115.5 mW in the workload, 54.1 mW of it in the SRAMs (estimate)
ir            2/2     pass; 0.47% (8.5 mV) at the chip's met5 feed points
drc           3/3     pass; no violation
lvs           10/10   pass
corners       12/12   pass
parasitics    3/3     pass
slack         43/45   fail; setup -0.309 ns in func at ss, hold -0.011 ns in shift at ff
clocks        20/22   fail; clock pin slew 346.6 ps against 150 ps at tt, 6,021 of 7,386 pins
electrical    7/19    fail; slew and capacitance in both modes at every corner
sdc           22/22   pass
constrained   19/19   pass
exceptions    3/3     pass; 42 exceptions, each with its reason
goals         4/4     pass
============  ======  ==========================================================================

Slack by mode and corner, in ns:

=====  =============  =======  ======
Mode   Corner         Setup    Hold
=====  =============  =======  ======
func   ss_100C_1v60   -0.309   +0.303
func   tt_025C_1v80   +2.573   +0.143
func   ff_n40C_1v95   +3.001   +0.079
shift  ss_100C_1v60   +14.425  +0.123
shift  tt_025C_1v80   +16.200  +0.018
shift  ff_n40C_1v95   +16.826  -0.011
=====  =============  =======  ======

The worst setup path runs from the sample configuration registers to the
read-address register of bank 4. It has 11 ns of logic and wire with slews of
1.0 to 1.3 ns on weak repair buffers, where the flow's own extraction found
-0.043 ns at a different endpoint:

::

   u_smp_config/stages[1]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_2)   1.528   4.916
   place8596/X (sky130_fd_sc_hd__buf_4)                               1.109   6.025
   u_cascade/_4255_/Y (sky130_fd_sc_hd__inv_2)                        1.041   8.392
   place6078/X (sky130_fd_sc_hd__buf_4)                               1.327   9.718
   u_cascade/u_bank_4/place5282/X (sky130_fd_sc_hd__buf_2)            1.363  13.203
   u_cascade/u_bank_4/address[1]$_DFFE_PN0P_/D                               14.404
   -0.3088   slack (VIOLATED)

The shift-mode hold misses are at the west data ports, whose 25% budget in
shift the flow's functional constraints do not hold. Of the 2,487 electrical
slew misses at ss, 2,296 are on three constant-zero nets. A single conb_1
in each of the two first-halfband outputs and the second-halfband output
drives 1,020 to 1,024 inputs of the adder trees, 7.0 ns of slew at ss. The
flow leaves tie cells unsplit. The other 191 misses, in the cascade engine
and elsewhere, have not been examined. The capacitance misses are on the SRAMs' dout1
nets (up to 178 fF against the macro's 27.56 fF) and one Farrow controller
buffer; why the flow's repair left them has not been examined yet. The clock
slew at tt fails on 6,021 of the 7,386 clock pins.

6 Own Checks on the Final Database
==================================

The project's own scripts ran on the final database of this run.

======================  =========================================================  ======
Check                   Result                                                     Time
======================  =========================================================  ======
floorplan-check-final   passed; utilization 48.1% (at most 60%); the copy with     134 s
                        a flipped bank fails as it should
scan-shift              10 chains, 7,386 flops, 1,116 shift cycles; every chain    186 s
                        shifts
latency-netlist         12 clocks at D = 2 (4,399 outputs) and D = 4 (2,178        340 s
                        outputs)
xprop-netlist           no unknown control output after reset over 14,615 cycles   544 s
bad-latency             fails for the reason its case plants                       44 s
bad-xprop               fails for the reason its case plants                       102 s
bad-clock-report        fails for the reason its case plants                       23 s
bad-scan                fails for the reason its case plants                       208 s
clock-report-final      fails at ss: ``clk_sample`` 2.951 to 3.719 ns, skew
                        0.768 ns; passes at tt (2.111, 0.454) and ff (1.377,
                        0.289); ``clk_out`` and ``clk_ring`` pass at every
                        corner (at most 1.554 and 1.634 ns)
======================  =========================================================  ======

The clock report on the sign-off SPEF, at ss:

::

   clocks: corner        clock      registers gates sram     min    mean     max limit   skew limit  result
   clocks: ss_100C_1v60  clk_sample      6875     0   12   2.951   3.224   3.719  3.50  0.768  0.60  fail, estimate
   clocks: ss_100C_1v60  clk_out          305     0    0   1.400   1.521   1.554  3.00  0.154  0.60  pass
   clocks: ss_100C_1v60  clk_ring         206     0    0   1.563   1.604   1.634  3.00  0.071  0.60  pass
   clocks: ss_100C_1v60 clk_sample latest u_cascade/u_bank_5/capture[3]$_DFFE_PN0P_/CLK, earliest u_hb2/centre[5]$_DFF_PN0_/CLK
   clocks: ss_100C_1v60 clk_sample SRAM clock pins 3.282 to 3.462 ns, estimate on the typical SRAM view

7 Antenna Repair
================

``flow/antenna.tcl`` ran on the routed database with six threads, in
parallel with the sign-off run. It took the tree's non-default rules off,
found the 797 nets (911 pins) that sign-off reports, and inserted 3,611
diodes without the GRT-0183 stop of R8. Each detailed route that followed
stopped with DRT-1231 on RESET_B pins of flops on reset-tree leaf nets, each
time on other pins:

::

   [INFO GRT-0015] Inserted 3611 diodes.
   reroute: attempt 1 stopped with DRT-1231, wires destroyed on 2 nets: net7022 net6957
   reroute: attempt 2 stopped with DRT-1231, wires destroyed on 5 nets: net6864 net6992 net6886 net6933 net6895
   reroute: attempt 3 stopped with DRT-1231, wires destroyed on 2 nets: net7011 net6944
   reroute: attempt 4 stopped with DRT-1231, wires destroyed on 1 nets: net6946
   Error: antenna.tcl, 21 reroute: detailed route still stops after four attempts

Each attempt costs about ten minutes of pin access and a partial first
iteration, and attempt 3 reached 90% of that iteration with 15,138
violations from the diodes before it stopped. Attempt 4 got through four
iterations (27,962, 17,014, 16,747 and 15,648 violations) and stopped in the
fifth. The stage saved no database. The violations fell by only 8% over the
last two iterations, so this repair after detailed routing would have been
slow to converge even without the stops.

Every stop fell on the RESET_B pin of a flop (``sdfrtp``) on a reset leaf
net, and the same two pins stopped the ECO route of section 3, where one
resized cell and two rerouted nets were the only edits. A detailed route
started on the saved routed database with no edit at all, and with the
tree's non-default rules left on, stopped on the same two pins in its first
iteration, and so did one with ``-no_pin_access``, although the database
holds three preferred access points on each of the two pins. The stop
therefore comes from routing a saved database again, not from any edit. In R8 the antenna repair ran in the session of the detailed
route and reached its global route, so repair in that session is the next
thing to try.

8 Not Run or Open
=================

Each sign-off miss stands in ``signoff/pending`` with its figure, and the
clock report under ``clock-report-final``. The causes found so far point to
these changes, none of which has run yet:

- antenna repair and ECO edits in the detailed route's own session, since a
  saved routed database stops the router (section 7), or antenna repair at
  global route with a ratio margin;
- the constant rows of the halfband output trees (the electrical slew
  misses). ``halfband_output`` passes its shifted rows and its constant row
  to ``carry_save_tree`` without ``KNOWN_MASK``, which the multipliers give,
  so the zeros cross the kept module boundary as three tie nets. Passing the
  mask is an RTL change that this report gives reason for; tie fanout repair
  at the floorplan, as the stock flow does, is the flow-side remedy;
- lighter loads on the tree's buffers, whose trunk and branch nets carry up
  to 280 fF, and a shorter sample trunk (clock slew at tt, ``clk_sample``
  insertion delay and skew at ss);
- the configuration-to-bank-address paths, which change only while the
  sample domain is stopped, either timed as they are with stronger drivers
  or given an exception backed by an assertion;
- hold repair of the west ports in scan shift;
- the dout1 capacitance of the SRAMs.

``make signoff`` from a clean checkout has not run. The ECO stage has not
completed on this database. ``make handoff`` wrote the abstract LEF (161
pins with the met4 supply pins), Liberty models for ss and ff (75 setup and
72 hold arcs each), the SPEF of the flow's own extraction, the netlist, the
GDS and both SDCs from this final database. The views have not been read
back in a chip-level run.
