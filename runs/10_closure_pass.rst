.. ----------------------------------------------------------------------------
.. 10_closure_pass.rst  Closure of the R9 sign-off misses by class
.. ----------------------------------------------------------------------------

==========================================
R10: Closure of the R9 Sign-off Misses
==========================================

1 Setup
=======

R10 rebuilds the block from synthesis with the RTL of commit 4a517be and the
flow of commits bc1f42a to e4eb422, which answer the four failing checks of
R9 class by class. The stages ran from ``make``, starting on an empty build
folder (6 threads, 12 for the detailed route and the stages after it). Slacks are
in ns, at ss with the 5% derate and the specification's uncertainty for
setup and at ff for hold, unless stated.

2 RTL
=====

The two RTL changes after the freeze (specification 6.5) took synthesis from
66,439 to 64,641 cells. The tie repair that the flow now runs after placement
inserted 284 low and 67 high ties, where R9's netlist had three ``conb_1``
cells with 1,020 to 1,024 loads each. The decoded stage count
(``cascade_on``, ``farrow_direct``) replaced the stage decode on the path
that failed R9's setup.

3 Sample Clock Tree
===================

The sample tree was redesigned from the slew limit (specification 6.3). The
project's clock report at the tree stage, on placement parasitics without
derate, passed at every corner:

::

   corner        clock      registers  sram   min    mean   max    skew
   ss_100C_1v60  clk_sample      6877    12   2.801  2.945  3.097  0.297  pass, estimate
   ss_100C_1v60  clk_out          305     0   1.526  1.601  1.646  0.120  pass
   ss_100C_1v60  clk_ring         206     0   1.420  1.452  1.471  0.051  pass
   tt_025C_1v80  clk_sample      6877    12   1.626  1.703  1.796  0.170  pass, estimate
   ff_n40C_1v95  clk_sample      6877    12   1.141  1.196  1.262  0.122  pass, estimate

The worst clock pin slew at tt on placement parasitics was 123.5 ps, at the
root gate's clock pin, and no clock pin was over 150 ps. The tree stage put
5 of the 8 spines and 217 of 618 leaf nets behind one lift buffer.

The first global route of the new tree spent 30 congestion rounds and then
dropped the double-width rule of one clock net at a time, each followed by
another 30 rounds, on nets at the centre of the bank channel. The run was
stopped after three such rounds. A global route of the tree database without
any rule overflowed 166 gcell edges, of which 100 were horizontal on met3
between x = 1,200 and 1,500 um in the channel, where the gate, the root
buffers and the eight spines all left the centre on one line:

::

   met3            541152        126336           23.35%             2 /  1 / 100
   Total          2088297        484485           23.20%             3 /  4 / 166

Three changes followed, each judged by a global route of the tree database:

=====  ===============================================  ========================================
Try    Tree                                             Global route
=====  ===============================================  ========================================
a      spines on one line, every trunk net ruled        rule dropped net by net, stopped
b      one line for each column, 13.8 um apart          rule dropped on delay and tap nets, stopped
c      as b, rule on feed, root and spine nets only     75 edges over (met3 58), no rule dropped
=====  ===============================================  ========================================

The delay and lift buffers inserted on a trunk net copied its rule, so the
tree stage now clears the rule from every net but the twelve feed, root and
spine nets. The tap nets cross the lower banks' read-data edge, whose gcells
have no spare vertical track. Try c changed the tree's latest arrival at ss
from 3.109 to 3.097 ns.

4 Global Route and Repair
=========================

Global route ran with the capacity adjustments of R9 and the repairs that
R9 lacked: electrical repair to half the slew limit and 80% of the load
limits, timing repair, hold repair under the shift constraints, a second
electrical repair and antenna repair with a 30% ratio margin. Two attempts
stopped on the read buffers of section 2 (RSZ-3006, ODB-0373), because
repair cannot buffer a net whose only load is a kept cell. The read nets are
now held from repair and freed for the antenna repair. The stage's repairs
are listed below.

==============================  ==========================================
Repair                          Result
==============================  ==========================================
electrical, first pass          1,859 slew and 28 load misses, 407 buffers
timing, functional              -0.915 ns (518 endpoints) to +0.018 ns
hold, functional                none needed
hold, shift                     -0.067 ns (west word data) to +0.118 ns,
                                57 buffers
electrical, second pass         41 slew and 1 load misses, 10 buffers
antennas, five rounds           1,027 nets to 11, 352 jumpers and
                                8,395 diodes
==============================  ==========================================

The route overflowed 75 gcell edges (met3 58, met4 16, met2 1), the most
on any edge 2 tracks. The stage ended at the following figures, on
global-route parasitics with the corner scaling of run R9's correlation
record:

::

   grt: setup_slack_slow_ns -0.005
   grt: setup_slack_fast_ns 3.048
   grt: hold_slack_slow_ns 0.313
   grt: hold_slack_fast_ns 0.119
   Design area 1982696 um^2 49% utilization.

The antenna repair came last, so its diodes were not seen by electrical
repair. The stage's own report lists 83 slew misses at ss on five nets, the
worst 4.27 ns on ``u_farrow_ctrl/net7130``, which carries 11 diodes and
851 fF on a ``buf_4``. Four SRAM read nets were over the 27.56 fF of the
``dout1`` pins (65 to 199 fF), although each read buffer stands about 12 um
from its pin. The gcell row that holds the banks' top edge has no spare
vertical track on met2 and met4, so the global router takes some read nets
out through neighbouring gcells and back, and the detailed router follows
its guides. The same cause explains the read nets of R9 (up to 178 fF), and
a buffer at the pin does not remove it. These misses were left to the ECO
stage, and the route was started with them, since the overflow was small
and setup was within 5 ps.

5 Detailed Route and Antenna Stage
==================================

The detailed route started from the global route with 75 edges over and
ended clean after 17 iterations in 1 h 42 min on twelve threads, against
21 iterations and 2 h 0 min in R9:

::

   [INFO DRT-0199]   Number of violations = 49207.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 17)
   [INFO DRT-0267] cpu time = 08:05:23, elapsed time = 01:42:27, memory = 5176.93 (MB), peak = 6195.05 (MB)

Antenna checking on the routed database found 159 nets over the ratio,
where the global route had left 11, because the detailed router's own
detours and layer changes lengthen some wires. The antenna stage inserted
1,010 diodes with the placed cells locked, destroyed the wires of every net
that touches a part of a pin split by a gcell line (2,750 such pins, 209
nets, run record R9: Detailed Route Restarted on the Routed Database) and
routed again on the same database.

No route stopped with DRT-1231. Three rounds ran, each clean after
its route:

=====  ==============  ======  ==========================  ==========
Round  Nets over       Diodes  Nets with wires destroyed   Route
=====  ==============  ======  ==========================  ==========
1      159             1,010   209                         clean
2      31              331     193                         clean
3      13              114     196                         clean
after  8                                                   
=====  ==============  ======  ==========================  ==========

The eight nets left drive ``din0`` pins of banks 1 to 4 on met4, where the
side-area ratio of the SRAM view's 0.06 um2 gate reaches up to 12,433 against
7,851. Rounds 2 and 3 added 445 diodes for 31 and then 13 nets and cleared
only part of them, and each diode stands outside the bank's 10 um halo. Why
they did not clear these eight has not been examined. The stage took
21 minutes.

6 ECO Stage
===========

The ECO stage ran on the antenna stage's database with four threads, beside
the sign-off run, and completed. It extracted each corner with the kit's
rules, found 9 slew misses against its 20% margin and no timing miss,
resized 5 cells, destroyed the wires of the 10 changed nets and of 195 nets
on split pins, and routed again without a stop and without a violation:

::

   eco: 5 cells resized
   eco: 10 nets routed again
   reroute: 2802 pins split by a gcell line, wires destroyed on 195 nets
   [INFO DRT-0199]   Number of violations = 0.
   eco: setup_slack_slow_ns 0.152
   eco: hold_slack_fast_ns 0.093

The resizing did not remove the slew misses of section 7, and no buffer was
inserted. The final database of the sign-off run is the antenna stage's
(``FINAL_SOURCE = route``), not the ECO stage's, which has not been signed
off.

7 Sign-off
==========

The full sign-off run (``signoff run signoff/tonopah_src.toml -j 8
--record``, commit ce87e82) read the final database of the antenna stage:

::

   SIGNOFF FAIL tonopah_src (not signed off): 24 passed; failed: crossings, slack, clocks;
   open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record

The slack and clocks checks failed only on their pending rows, which had
nothing left to fail and were removed. Crossings failed on the two decoded
stage registers of section 2, which the configuration did not yet list with
the stage count that they follow. They are now listed under the same
entries. A rerun of the five checks on the same database (commit 3702f03)
gave the following:

::

   PASS  crossings    13 of 13 items passed, 55 s
   OPEN  antenna      0 of 1 items passed, 163 s
   OPEN  electrical   11 of 19 items passed, 255 s
   PASS  slack        45 of 45 items passed, 255 s
   PASS  clocks       22 of 22 items passed, 373 s

The figures before and after are listed below.

==================================  ========================  ========================
Figure (ss unless stated)           R9                        R10
==================================  ========================  ========================
Setup slack, ``func``               -0.309 ns                 +0.152 ns
Hold slack at ff, ``func``          +0.079 ns                 +0.092 ns
Hold slack at ff, ``shift``         -0.011 ns                 +0.092 ns
Clock pin slew at tt                346.6 ps                  132.7 ps
``clk_sample`` insertion, skew      3.719, 0.768 ns           3.323, 0.629 ns
(clock report, estimate)
Antenna nets                        797                       8
Slew misses (pins)                  2,487                     42
Capacitance misses (pins)           48                        4
Routing, DRC, LVS                   clean                     clean
Static IR drop                      0.47%                     0.47% (8.5 mV)
Power in the workload (estimate)    115.5 mW                  129.1 mW
Cell area                           0.759 mm2                 0.795 mm2
Wire                                3,470 mm                  3,532 mm
==================================  ========================  ========================

The project's own checks on the final database passed, but for the clock
report: floorplan and utilization (48.4%), scan shift through all 10 chains
(7,388 flops), netlist latency (12 clocks at D = 2 and 4), the four-state
run (no control output unknown over 14,615 cycles) and every bad-input
case. The clock report met insertion delay at every corner and failed the
sample clock's skew at ss (0.629 ns, from 2.694 to 3.323 ns). At the tree
stage that spread was 0.297 ns on placement parasitics. Where the extra
0.33 ns came from has not been examined.

The remaining misses and their causes are listed in ``signoff/pending``:

- 8 antenna nets at SRAM ``din0`` pins on met4 (section 5);
- 42 slew pins on three long nets that gained diodes after the last
  electrical repair, and 4 capacitance pins: two read nets of bank 1
  (221.4 and 68.0 fF) that the global router took around the banks' edge
  gcell row (section 4), and two repair buffers on long nets;
- the sample clock's skew at ss in the clock report.

8 Not Run or Open
=================

The stages ran from ``make`` in one build folder, but not as one ``make
signoff`` from a clean checkout. Edits to ``flow/load.tcl`` during the run
would have made ``make`` build every stage again, although they added only
procedures that later stages call. The earlier stages were therefore held
(``make -o``) and their input stamps renewed without a rebuild. The
sign-off run and the project's own checks were run as the commands of the
``signoff`` target, side by side. A clean ``make signoff`` has not been run
on these scripts.

The ECO stage's database was not finished to GDS or signed off. The causes
of the sample clock's skew after routing and of the eight antenna nets have
not been examined.
