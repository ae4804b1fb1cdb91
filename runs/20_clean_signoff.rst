.. ----------------------------------------------------------------------------
.. 20_clean_signoff.rst  Sign-off from clean checkouts, bench timing repair
.. ----------------------------------------------------------------------------

=========================================================
R20: Sign-off from Clean Checkouts and Bench Timing Repair
=========================================================

1 Purpose
=========

The sign-off of run R19 at commit 81286c0 ran in a clone whose build folder
had first been built at commit 31182d8. This run rebuilds the block from a
fresh clone with an empty build folder, once at 81286c0 and once at commit
15b34b8, which adds a repair of the bench, and records both results. Each
clone ran

::

   make signoff SIGNOFF_FLAGS=--record

with the thread counts of R17 and R19 (six for the flow stages, twelve for
detailed routing, eight for sign-off).

2 Clean Checkout of 81286c0
===========================

The clone of 81286c0 started at 23:45 UTC and ended at 03:44 with exit
status 0. From 01:05 it shared the machine with the clone of section 4,
so its stages took longer than R19's.

=========================  ===========  ==========================================
Step                       Ended        Figures
=========================  ===========  ==========================================
synthesis                  23:48        64,464 cells
placement                  00:21
clock tree                 00:23
global route               00:35
detailed route             01:56        no violation
antenna stage              02:23
ECO stage                  02:41        setup +0.345 ns, hold +0.070 ns
repair of opens, fill      02:47
sign-off                   03:13        SIGNOFF PASS, 29 passed
own checks                 03:44        every check passed
=========================  ===========  ==========================================

Every database that it wrote equals R19's by md5: ``synth.v`` to
``route.odb`` those of R19's first layout at 31182d8, and ``eco.odb``,
``repair_opens.odb`` and ``6_final.odb`` those of R19's sign-off at
81286c0. The two
GDS files have the same length and differ only in the dates that the
library and each of its 390 structures carry. The ECO stage printed the
lines of R19, among them:

::

   skew: clk_sample branch clk_sample_branch11584 from clk_sample_tap_19 (3.685 ns) to clk_sample_tap_23 (3.241 ns), 182 um
   skew: clk_sample branch clk_sample_branch11583 from clk_sample_tap_19 (3.685 ns) to clk_sample_tap_14 (3.214 ns), 239 um
   skew: clk_sample 2 taps took branches, 1 buffers removed (clk_sample_tap_19)

Sign-off gave

::

   PASS  electrical   19 of 19 items passed, 954 s
   PASS  bench        15 of 15 items passed, 350 s
   PASS  gatesim      20 of 20 items passed, 1150 s
   PASS  mutants      2 of 2 items passed, 1393 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tonopah_src: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the ``runs/signoff.csv`` that it wrote equals the one that R19 wrote.
Every own check passed with R19's figures:

=========================  ======  ==================================================
Check                      Result  Figures
=========================  ======  ==================================================
floorplan-check-final      pass    utilization 48.8%
clock-report-final         pass    ss: sample 2.796 to 3.372 ns, skew 0.576 ns
                                   (estimate); output 1.839 ns, 0.150 ns; ring
                                   1.555 ns, 0.197 ns
reset-paths-final          pass    every bound met at ss, tt and ff
scan-shift                 pass    10 chains, 7,466 flops, 1,121 shift cycles
latency-netlist            pass    12 clocks at D = 2 and 4
xprop-netlist              pass    no unknown control output over 14,615 cycles
spare-check-final          pass    1,370 spares, 2.03% of 67,603 logic cells,
                                   farthest cell at 141.5 um
models-final               pass    915 port checks at 3 corners, none optimistic
                                   by more than 1 ps; read-back passed at 3
                                   corners
bad-inputs                 pass    every planted case failed as planned
=========================  ======  ==================================================

3 Bench Timing Repair
=====================

Sign-off runs each bench run at seed 1 and the nominal clock periods. The
same bench, built under Verilator and run at other seeds and sample clock
periods on the RTL of 81286c0, failed ``test=ring_hold`` in 4 of 30 seeds at
12.121 ns and in most seeds at 15.0 ns:

::

   BENCH FAIL at 139512.700 ns: command committed after a west stop that reached it first (   stop with the west request at t+3, 110.4 ns after bit 47)
   BENCH FAIL at 42611.700 ns: ring_stop_ack low while rst_ring_n is low

Both are faults of the bench. The design behaved as Block Specification,
section 4.2, states in every failing run that was traced.

* Edge t. The bench placed the west request from the time at which its
  frame task signalled bit 47, plus two ring periods. Under Verilator that
  task is held for its two delayed drives of 0.2 ns before it signals, so
  the estimate was 0.4 ns after the ring's real rise of the request. In the
  traced run the request rose at 136,411.700 ns and a ``clk_sample`` edge
  followed 34 ps later, inside that window. The bench counted edge t one
  edge late, so its point t + 3 was really t + 4, and the design correctly
  committed at t + 3 before the hold.
* Reset race. ``pulse_ring_reset`` draws its start in whole picoseconds
  after a sample edge. At 11.9 ns and 13.3 ns it fell once each in the same
  time step as a ``clk_ring`` edge, and the ring monitor read
  ``ring_stop_ack`` before the design's asynchronous set had run.

Commit 15b34b8 takes the rise from the edge time that the frame task
records at bit 47 and counts sample edges in integer picoseconds. The
bench's time function went through an integer cast, which Verilator reads
in whole nanoseconds, and now goes through a real variable. Where the rise
falls in the same time step as a ``clk_sample`` edge, either reading of
edge t is accepted and the run prints which one fits. The ring monitor
skips its reset checks only at an edge in the time step of the reset's
assertion. The sweep gained holds at t + 6, 8, 11, 14, 17 and 20, at which
a stop command must already have stopped the domain and a restart must
leave it running.

``make bench-sweep`` (commit 5541cbd, run on the RTL and bench of 15b34b8)
repeats the sweep:

=============================  ========  ===========  ====================
Runs                           Periods   Seeds        Passed
=============================  ========  ===========  ====================
``test=ring_hold``             5         1 to 30      150 of 150
Other nine runs                3         1 to 6       160 of 162
=============================  ========  ===========  ====================

The periods are 12.121, 11.9, 12.5, 13.3 and 15.0 ns for ``ring_hold``, and
12.121, 11.9 and 15.0 ns for the others. Each ``ring_hold`` run gave 9
commands committed, 3 captured and voided and 3 not captured in each sweep.
In 12 points of the 150 runs the request rose at the instant of a sample
edge, and both readings of edge t gave the same verdict at each. The two
misses are ``test=resets`` at 15.0 ns, seeds 4 and 5:

::

   FAIL resets 15.0 4 BENCH FAIL at 41362.700 ns: no drops of both kinds before the sample reset
   FAIL resets 15.0 5 BENCH FAIL at 40512.700 ns: no drops of both kinds before the sample reset

They fail the same way on the bench of 81286c0. The run holds
``out_ready`` low for 60 output clocks so that the output FIFO overflows,
and a 15.0 ns sample clock delivers fewer words in that time. Whether the
FIFO then stays below full was not traced. The specification's sample clock
is 12.121 ns, so this is a limit of the stimulus at a clock outside it, and
it is listed as open.

``make bad-bench-sweep`` runs ``ring_hold`` on the controller of commit
9593e0a (``tests/cases/held_command``). It fails as the repaired bench must:

::

   FAIL ring_hold 12.121 1 BENCH FAIL at 203212.700 ns: STATUS stays 00000001 waiting for the new restart (   stop with the west request at t+1, 85.9 ns after bit 47)
   SWEEP FAIL: 0 of 1 runs passed

4 Clean Checkout of 15b34b8
===========================

The bench is no input of the flow, so the clone of 15b34b8, started at
01:05 UTC, built the same databases as that of 81286c0. It ended at 05:22
with exit status 0. Sign-off's bench, coverage, mutant and gate-level runs
took the repaired bench.

=========================  ===========  ==========================================
Step                       Ended        Figures
=========================  ===========  ==========================================
synthesis                  01:08        64,464 cells
placement                  01:48
clock tree                 01:50
global route               02:02
detailed route             03:35        no violation
antenna stage              03:55
ECO stage                  04:13        setup +0.345 ns, hold +0.070 ns
repair of opens, fill      04:19
sign-off                   04:45        SIGNOFF PASS, 29 passed
own checks                 05:22        every check passed
=========================  ===========  ==========================================

Its databases equal those of the clone of 81286c0, and so R19's, by md5
from ``synth.v`` to ``6_final.odb``, and its GDS differs only in the same
date records. Sign-off gave

::

   PASS  bench        15 of 15 items passed, 857 s
   PASS  coverage     3 of 3 items passed, 870 s
   PASS  electrical   19 of 19 items passed, 1218 s
   PASS  gatesim      20 of 20 items passed, 1384 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tonopah_src: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of the figures in its report, only the bench's RTL simulation time differs
from the clone of 81286c0 (3.7 s against 2.6 s). Throughput, the stop
test's counts, coverage and the mutant scores are the same, and the
``runs/signoff.csv`` that it wrote equals R19's. Every own check passed
with the figures of section 2. The picture ``runs/final_r19.png`` shows
this database too.

5 Not Done
==========

The release bars (``signoff run --release``) were not run on either
clone. The sample spread stays 0.576 ns at ss, 24 ps inside the limit, as
in R19. The bench sweep runs on RTL only, and its 15.0 ns misses of
``test=resets`` were not traced beyond the run's own message. The sample
and output monitors of the bench keep the reset race that the ring monitor
had, though no run has hit it. Where the ring's request rises in the same
time step as a sample edge, the sweep met only offsets at which both
readings of edge t agree, so the branch that chooses between them has not
run.
