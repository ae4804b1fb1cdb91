.. ----------------------------------------------------------------------------
.. 15_ring_reset_repair.rst  Ring, command and count repairs, new layout
.. ----------------------------------------------------------------------------

================================================
R15: Ring, Command and Count Repairs, New Layout
================================================

1 Failing Cases
===============

Four cases at the ports failed on the RTL of release 1.0 and of R14, and one
bound of the constraints had never been timed. Each case below became a test
that failed on that RTL before the change and passes after it.

====================  ==============================================  ========================================================
Test                  Case                                            On the RTL before the change
====================  ==============================================  ========================================================
``test=ring_open``    frame with bit 0 at the second or third ring    ``ring_out_frame 0, expected 1 (bit 0)``; all 8 first
                      edge after ``ring_stop_ack`` falls, after a     frames lost, every write lost
                      ring stop and after ``rst_ring_n``
``test=ring_close``   ``ring_stop_req`` first sampled with bit 47 of  ``ring_out_frame 0, expected 1 (bit 47)``
                      a ``CONTROL``, ``STEP`` or ``COMMAND`` write
``test=ring_reset``   ``rst_ring_n`` swept across the commit of a     ``STATUS 00000002 after a ring reset 36.3 ns into an
                      restart to a running output or sample domain,   output restart of the running domain``; the sample
                      and of a restart to the stopped sample domain   sweep alone failed from 36.3 to 52.3 ns
                      after new ``CONTROL`` and ``STEP`` writes
``count-reset``       ``DISCARD`` or ``OVERFLOW`` read while          ``5 of 77 reads neither 170 nor 0`` (read as 218, 9,
                      ``rst_sample_n`` clears the Gray bits, one by   15, 186 and 1, with the reset 102 to 106 ns before
                      one within 10 ns, swept against bit 15          bit 15)
====================  ==============================================  ========================================================

``count-reset`` is a bench of its own (``tests/count_reset``, in CI), since
it forces the Gray bits inside the design, which the sign-off bench may not
do. It runs on RTL alone.

2 Causes and Changes
====================

The ring node took the flush of the first gated edge as a clear, which set
its marker history high and ignored the bit, so a frame that started at
that edge or the next never met the start condition. The same clear at the
last gated edge before a stop dropped bit 47. The node now registers the
marker of each edge, and its two outputs, on the free-running ring clock.
The first gated edge starts a frame when the marker of the edge before was
low, the last gated edge handles its bit like any other, and the outputs
load zero at every edge that the gate suppresses.

The controllers judged a command still present from their two-flop
synchronizer, which shows a request for two more clocks after a ring reset
has cleared it, and took the command kind, ``DECIM`` and ``STEP`` from the
ring at the commit, where the same reset had left zero. The target now
captures them at the first edge that sees the request and commits three
clocks later only if the synchronizer's first flop still sampled the request
at the edge after the capture. A command is therefore committed one clock
later than before (Block Specification, section 4.2).

``DISCARD`` and ``OVERFLOW`` cleared many Gray bits at once into per-bit
synchronizers. ``rst_sample_n`` now also sets a count reset flag, which the
ring reads through a two-flop synchronizer against three flops for the
counts, and both counts read as zero while the ring sees the flag and for
three ring clocks after (Block Specification, section 4.4).

The reset paths through the flops' set and clear arcs are bounded in the
constraints and timed by ``make reset-paths`` with those arcs enabled.
With the arcs left off, as in the flow and in sign-off, every bound reports
no path.

3 Flow Run
==========

The repaired RTL went through the flow as it stands (the flow of release
1.1 in progress, with spares), from synthesis on, in one empty build folder
at commit eda9ee0, with six threads for the stages up to global route and
twelve for the detailed route and after. Synthesis gave 64,318 cells. A
second synthesis at commit 9806828, whose design.json lists the new bench
runs, gave a byte-identical netlist, so no later stage ran again. The stages
gave the figures below, at ss with OCV for setup and at ff for hold.

==================  =========  =========  ===========================================
Stage               Setup      Hold       Other figures
==================  =========  =========  ===========================================
Placement           +0.012                141 spare clusters, 1,410 spares (2.16%)
Clock tree          -0.008     +0.132
Global route        +0.046     +0.128     no overflow at the first route, 0 at the end
Detailed route                            49,806 violations at the first iteration,
                                          0 after 59 minutes
Antenna stage                             133 nets over the ratio, 8 left
ECO stage           +0.195     +0.102     sample sinks 2.770 to 3.321 ns, none moved;
                                          7 SRAM inputs buffered, 14 nets routed again
==================  =========  =========  ===========================================

The ECO stage's clock step found nothing to do. The sample registers spread
over 0.551 ns at ss before it, within the 0.6 ns limit, and the latest
reached 3.321 ns, within 3.5 ns, so unlike R14 it moved no flop.

4 Sign-off at Commit 9806828
============================

``make signoff SIGNOFF_FLAGS=--record`` at commit 9806828 took the flow
databases above and ran sign-off:

::

   FAIL  lvs          9 of 10 items passed, 809 s
           fail opens: 1 opens: clk_sample_feed_0_out is in 2 pieces, the smallest with clk_sample_feed_0/Y (29.90, 735.76)
   FAIL  routing      5 of 6 items passed, 939 s
           fail opens: 1 of 68565 signal nets open: clk_sample_feed_0_out (clk_sample_feed_0/Y on li1 at 34.733 736.457 um does not reach clk_sample_feed_1/A)
   FAIL  exceptions   2 of 3 items passed, 991 s
           fail paths: 5 of 47 exceptions match no path in any mode: set_max_delay at constraints/tonopah_src_func.sdc:160, ...
   SIGNOFF FAIL tonopah_src (not signed off): 25 passed; failed: routing, lvs, parasitics, exceptions; not applicable: frozen, rebuilt, levels, faults, record

Two faults lay behind the four failed checks. The parasitics check failed on
the same open net, and so did the project's clock report (``1 of 1078 tree
nets without full parasitics``).

The first clock feed inverter's output net, 692 um long on the trunk rule,
was whole after the detailed route (sign-off's routing check passes on
``routed.odb``) and in two pieces after the antenna stage (it fails on
``route.odb`` and ``eco.odb`` alike). In each antenna round the stage
destroyed and routed again the wires of the port net ``clk_sample``, whose
pin on ``clk_sample_feed_0`` lies across a gcell line, next to the output
pin of the same cell. Which of the stage's routes cut the output net was not
traced. The router reports no open, and the flow's own check that every net
has a wire does not see a wire in two pieces. A new stage, ``repair_opens``, now follows the ECO stage. It joins
the wire segments, vias and pin shapes of every net that touch on a layer,
and routes again each net whose pins lie in more than one piece. On R15's
``eco.odb`` it found exactly this net:

::

   repair_opens: 1 open nets before the repair: {clk_sample_feed_0_out 2}

The five reset path bounds of section 2 sat in the functional constraints,
where sign-off's exception check times with the set and clear arcs off and
finds no path for them. They now stand in a file of their own,
``constraints/tonopah_src_reset_arcs.sdc``, which only the reset path check
reads, after the functional constraints.

5 Sign-off at Commit 342e4da
============================

The stage ``repair_opens`` ran on R15's ``eco.odb`` through
``make -o build/flow/eco.odb gds``, since the functional constraints' text
had changed and ``make`` would otherwise have remade every stage. The moved
bounds matched no path, so the functional timing of the flow is the same.
The stage routed the open net again, the detailed route ended with no
violation, and the check found no open net after it:

::

   repair_opens: 0 open nets after the repair:

``signoff run signoff/tonopah_src.toml -j 8 --record`` then judged the new
final database:

::

   PASS  exceptions   3 of 3 items passed, 938 s
   PASS  lvs          10 of 10 items passed, 1034 s
   PASS  routing      6 of 6 items passed, 850 s
   SIGNOFF PASS tonopah_src: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table below sets R15 beside R14 and release 1.0. Figures through the
SRAMs' typical view are estimates.

============================  ==============  ==============  ==============
Figure                        R11 (1.0)       R14             R15
============================  ==============  ==============  ==============
Setup at ss                   +0.149 ns       +0.227 ns       +0.312 ns
Hold at ff                    +0.092 ns       +0.050 ns       +0.102 ns
Sample clock skew (sign-off)                  0.545 ns        0.526 ns
Sample clock latency, mean                    3.002 ns        2.996 ns
Clock pin slew at tt          132.7 ps        107.3 ps        103.9 ps
Placed cells                  78,263          80,065          80,834
Cell area                     0.795 mm2       0.811 mm2       0.822 mm2
Utilization                   48.4%           49.4%           49.7%
Wire                          3,530 mm        3,503 mm        3,500 mm
Power in the workload         128.9 mW        127.8 mW        130.5 mW
Static IR drop                0.47%           0.47%           0.47%
Mutants, all and control      86.7%, 85.0%                    90.0%, 85.0%
Router violations, DRC, LVS   0, clean        0, clean        0, clean
============================  ==============  ==============  ==============

The stop and restart test passed on the synthesized and the final netlist
from three random starts and from all ones. Each run gave 48 randomized
events in 19,859 clocks and 35 fixed events in 25,050 clocks, as on RTL.

6 Own Checks
============

The own checks of the Makefile ran target by target on the final database
of section 5, each with ``-o build/flow/eco.odb -o build/flow/placed.odb``
where its target depends on a flow database. Each passed.

=========================  ======  ==================================================
Check                      Result  Figures
=========================  ======  ==================================================
floorplan-check-final      pass    utilization 49.0%, chains as planned
clock-report-final         pass    ss: sample 2.759 to 3.285 ns, skew 0.526 ns
                                   (estimate); output 1.632 ns, 0.095 ns; ring
                                   1.564 ns, 0.096 ns
reset-paths-final          pass    7 bounds at 3 corners; least slack +0.702 ns,
                                   ring reset into the output command
                                   synchronizer at ss (6.551 ns against 8.0 ns)
scan-shift                 pass    10 chains, 7,465 flops
latency-netlist            pass    12 clocks at D = 2 and 4
xprop-netlist              pass    no unknown control output over 14,615 cycles
spare-check-final          pass    1,410 spares, 2.08%, farthest cell 125.9 um
models-final               pass    915 port checks, none optimistic; read-back
                                   at 3 corners
bad-inputs                 pass    every planted case failed as planned
=========================  ======  ==================================================

The reset path bounds at ss and ff are listed below, as delay against limit.

================  ============  =======  ===========  ===========
Bound             Port          Limit    ss delay     ff delay
================  ============  =======  ===========  ===========
read_reset_seen   rst_sample_n  16.000   5.374        1.919
write_reset_seen  rst_out_n     12.121   4.499        1.457
discard_count     rst_sample_n  12.121   5.243        1.880
overflow_count    rst_sample_n  12.121   5.041        1.814
count_reset       rst_sample_n  12.121   4.838        1.683
sample_command    rst_ring_n    6.060    3.659        1.277
output_command    rst_ring_n    8.000    6.551        2.249
================  ============  =======  ===========  ===========

With the arcs off, every bound reports no path (``bad-reset-paths``), and a
bound cut to 0.05 ns fails with slack -5.687 ns.

7 Not Done
==========

No ``make signoff`` from a clean checkout has run at commit 342e4da or
later, so the database of section 5 was not rebuilt by one command at one
commit. The release bars were not run. The tests leave out a frame already
running at the second edge after ``ring_stop_ack`` falls, a frame cut by a
stop before bit 47, and a stop command under a ring reset. ``count-reset``
runs on RTL alone.
