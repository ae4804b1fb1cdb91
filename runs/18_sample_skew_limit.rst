.. ----------------------------------------------------------------------------
.. 18_sample_skew_limit.rst  What limits the sample skew before the ECO
.. ----------------------------------------------------------------------------

=====================================
R18: Sample Clock Skew Before the ECO
=====================================

1 Measurement
=============

The sample tree of R15 was measured as the ECO stage's clock step measures
it. That stage opens ``route.odb``, renames the nets that share a cell's
name, reads ``eco_before_slow.spef`` at ss and takes the latest rising
arrival at every edge-triggered clock pin of ``clk_sample`` (7,202 pins),
with the constraints' late derate of 1.05 on every cell and net. The same
steps on R15's files give 2.770 to 3.321 ns, a spread of 0.550 ns (run record
R15, section 3, gives 0.551 ns from the rounded ends). Without the derate the
spread is 0.524 ns (2.639 to 3.162 ns), against 0.526 ns at sign-off.

Both ends are set by a few groups. Only 98 sinks arrive more than 0.50 ns
after the earliest, and 63 arrive within 0.05 ns of it. The same
measurement was taken on R15's tree stage database with placement
parasitics and on its global route database with global-route parasitics.
Every figure below is at ss with the derate unless noted.

2 Limiting Sinks
================

2.1 Groups at Both Ends
-----------------------

The groups that set the spread are listed below, with their arrivals before
the ECO and at the tree stage. A group is the set of sinks below one tap
inverter, or below one free-running group driver.

==========  ===========================  ========  =====  ==============  ==============
End         Group                        Column    Sinks  Before the ECO  Tree stage
==========  ===========================  ========  =====  ==============  ==============
Latest      ``clk_sample_tap_23``        spine 5   75     3.017 to 3.321  3.292 to 3.494
Next        free group of ``u_smp_*``    feed      81     3.232 to 3.290  3.344 to 3.401
Third       ``clk_sample_tap_20``        spine 4   232    3.044 to 3.242  3.191 to 3.394
Earliest    ``clk_sample_tap_3``         spine 3   132    2.770 to 2.983  3.191 to 3.399
Next        ``clk_sample_tap_38``        spine 7   445    2.810 to 3.004  3.186 to 3.382
==========  ===========================  ========  =====  ==============  ==============

The latest sinks are product registers of cascade lane pairs 1 and 2 below
the lower bank row, at about (1,650, 100) um, below the leaf buffer
``clk_sample_leaf12259`` (18 sinks, 3.316 to 3.321 ns). Their branch buffer
stands in the 40 um gap between banks 2 and 3 (x = 1,692 um). The earliest
sinks are slot 0 registers of ``u_farrow_ctrl`` at the west end, at about
(340, 1,015) um, below the leaf buffer ``clk_sample_leaf11880`` (9 sinks,
2.770 to 2.773 ns).

2.2 Paths of the Two Ends
-------------------------

The nets of the two paths below the root gate are listed below. The estimate
is the wire length of the tree stage's placement parasitics (its wire
capacitance over 0.232 fF/um, the clock wire value at ss), and the routed
length is that of the wires in ``route.odb``. The wire capacitance is the
tree stage's estimate and the extraction before the ECO.

======  ===================  =====  ==============  ===========  ==============  ==============
Level   Net                  Loads  Estimate (um)   Routed (um)  Estimated (pF)  Extracted (pF)
======  ===================  =====  ==============  ===========  ==============  ==============
Root    ``root_west_out``    4      63              62           0.015           0.012
Spine   ``spine_3_out``      4      1,234           1,237        0.287           0.228
Tap     ``tap_3_out``        4      890             891          0.207           0.125
Branch  ``branch11894``      6      220             271          0.051           0.042
Leaf    ``leaf11879``        9      138             171          0.032           0.028
Root    ``root_east_out``    4      61              59           0.014           0.013
Spine   ``spine_5_out``      10     848             817          0.197           0.161
Tap     ``tap_23_out``       2      1,158           1,499        0.269           0.284
Branch  ``branch12270``      7      249             311          0.058           0.061
Leaf    ``leaf12258``        18     128             169          0.030           0.030
======  ===================  =====  ==============  ===========  ==============  ==============

The first five rows are the earliest path and the last five the latest, and
every net name carries the prefix ``clk_sample_``. The delay of each level,
from its cell's input to the next cell's input, is listed below for both
paths at the tree stage and before the ECO, in ns. Both paths share the feed
and the gate, whose output is at 1.164 ns at the tree stage and 0.943 ns
before the ECO.

======  ==========  ==========  ==========  ==========  ==========  ==========
Level   Earliest,   Earliest,   Latest,     Latest,     Difference  Difference
        tree stage  routed      tree stage  routed      tree stage  routed
======  ==========  ==========  ==========  ==========  ==========  ==========
Root    0.338       0.339       0.375       0.374       0.037       0.035
Spine   0.479       0.427       0.576       0.548       0.097       0.121
Tap     0.452       0.352       0.550       0.592       0.098       0.240
Branch  0.428       0.391       0.466       0.496       0.038       0.105
Leaf    0.330       0.318       0.363       0.368       0.033       0.050
Total   2.027       1.827       2.330       2.378       0.303       0.551
======  ==========  ==========  ==========  ==========  ==========  ==========

The difference grew by 0.248 ns between the tree stage and the routed
database. The tap level carries 0.142 ns of it and the branch level 0.067 ns,
so the tap nets decide the spread.

2.3 Causes
----------

The latest path hangs on a tap net routed 29% beyond its estimate. The tap
stage judges a straight drop at the branch's own x, and both branches of
``clk_sample_tap_23`` have one, the first in the gap at x = 1,692 um and the
second (``clk_sample_branch12278``, at (2,229, 341) um) just east of bank 3.
The tap therefore stands at the column's centroid, x = 1,886 um, over bank 3.
The placement estimate is a Steiner tree whose trunk runs through the bank,
while the router drops on both sides of it, with 647 um on met3, 614 um on
met4 and 227 um on met1. The long default-rule net gives the branch buffer
330 ps of input slew and 0.109 ns of wire delay.

Spine 5 drives ten taps, the most of any spine, because its column spans bank
3 and its branches behind the two bank rows take opening taps on both sides.
Its inverter's output slews at 554 ps at ss, against 310 to 401 ps on the
other spines, which slows every tap inverter of the column. This offset of
about 0.1 ns stood at the tree stage already. Only early columns get lift
buffers, so the latest column keeps it.

The earliest path came 0.42 ns earlier from the tree stage to the routed
database, and the latest only 0.17 ns. Its tap net runs 683 um of its 891 um vertically on met4, and
its spine is double width and double spaced. The tree stage estimates every
clock wire on met3, so the tap net extracts at 60% and the spine at 80% of
their estimated capacitance. The tree stage balances the columns and leaves
on those estimates and cannot see this.

The free-running group of ``u_smp_config``, ``u_smp_ctrl`` and
``u_smp_reset`` is the next limit. It is fed from beside the gate through
five ``clkbuf_8`` delay buffers and a ``clkbuf_16`` that drives
``clk_sample_free11793``, 1,294 um estimated and 1,461 um routed, to the
tree builder's root at (701, 1,308) um. The tree stage set the group to the
middle of the registers' arrivals. Its path is mostly cells, so it came only
0.11 ns earlier in the routed database, while the middle of all sinks'
arrivals came 0.30 ns earlier. The wire delay of its long net grew from
0.051 to 0.216 ns. The sinks outside the group of ``clk_sample_tap_23`` spread over
0.520 ns before the ECO (2.770 to 3.290 ns).

The root position and the cell sizes are not causes. The two root buffers
differ by 0.035 ns, and every leaf, branch, tap and spine cell is a
``clkbuf_16`` or ``clkinv_16``.

Note that ``clk_sample_feed_0_out`` is in two pieces in ``route.odb`` (run
record R15, section 4), so its extraction holds 0.019 pF of its wire. This
is common to every sink and leaves the spread unchanged, but insertion delays
before the ECO read low.

3 Trials
========

3.1 Changes
-----------

Both trials ran the tree stage and the global route stage on a copy of R15's
placed database at commit a1a1fa1 with the change applied, three threads
each, for example:

::

   FLOW_BUILD_DIR=build/trial1 openroad -no_init -no_splash -threads 3 -exit flow/cts.tcl
   FLOW_BUILD_DIR=build/trial1 openroad -no_init -no_splash -threads 3 -exit flow/global_route.tcl

The unchanged stages ran in the same way first. They gave R15's tree stage
log lines, every tap group, its global route slacks and its spread of
0.444 ns, exactly.

Trial 1 changes the tap rule. A branch drops straight from the column's tap
only when the drop is clear both at the branch and at the tap, and otherwise
takes the opening tap beside the nearest halo, as the Block Specification,
section 6.3.1, states for a branch that a bank row separates from its spine.
Trial 2 adds to it a clock wire estimate by direction on the clock layers,
met3 horizontally and met4 vertically, in place of met3 alone. In R15's
``route.odb`` the tap nets run 17.2 mm on met4 and 8.7 mm on met3. The nets
below the taps and the free groups' trees run 89 mm of their 117 mm on met1
and met2, which neither estimate follows.

3.2 Results
-----------

The trials are set beside R15 below. Tree stage spreads are given on each
tree's own estimate and, for trial 2, also on R15's.

=====================================  ==============  ==============  ==============
Figure                                 R15             Trial 1         Trial 2
=====================================  ==============  ==============  ==============
Taps, on spine 5                       39, 10          37, 8           37, 8
Spines and leaf nets lifted            5, 242          4, 189          4, 117
Delay buffers of the free groups       11              10              11
Tree stage sinks (ns)                  3.186 to 3.494  3.126 to 3.440  3.068 to 3.366
Tree stage spread                      0.308 ns        0.314 ns        0.297 ns
Tree stage spread, R15's estimate      0.308 ns        0.314 ns        0.355 ns
Global route sinks (ns)                3.174 to 3.619  3.143 to 3.576  3.129 to 3.484
Global route spread                    0.444 ns        0.434 ns        0.355 ns
Latest group at global route           tap 23          tap 8           free group
Worst sink slew at ss, global route    176 ps          174 ps          174 ps
Setup and hold, tree stage             -0.008, +0.132  +0.029, +0.108  +0.046, +0.110
Setup after the first antenna repair   -0.051          +0.007          -1.184
Setup and hold, end of global route    +0.046, +0.128  -0.807, +0.117  +0.028, +0.119
Cell area at global route              0.865 mm2       0.862 mm2       0.860 mm2
=====================================  ==============  ==============  ==============

In trial 1 the lane pair sinks hang on an opening tap at x = 1,709 um, whose
net has 643 um of pin box, and they arrive at 3.229 ns at global route
instead of 3.619 ns. The latest group is then ``clk_sample_tap_8``, an
opening tap at x = 1,170 um whose one branch lies 260 um west, below bank 1.
Its pin box is 840 um in every run, yet its guides were 1,746 um,
1,670 um and 1,076 um long in R15 and the two trials, and its group's latest
sink moved from 3.522 to 3.576 and 3.404 ns with them. A single global
route of one tap net is thus uncertain by more than 0.1 ns.

Trial 1 ended global route 0.807 ns short of setup, on a path through the
cube adder of Farrow slot 0 and ``u_farrow_ctrl/net6592``. That net carried
27 diodes and 5,437 um of guides over a pin box of 517 um, the detour of
the stage's antenna repair described in run record R13, section 3. Trial 1
was +0.007 ns after the first antenna repair. Trial 2 was 1.184 ns short after
the first antenna repair and +0.028 ns at the end of the stage.

Trial 2 leaves the free-running group as the latest at global route, with
the same five delay buffers and feed net as R15.

4 Candidate Change
==================

The change of trial 2 is the candidate. It is not part of the flow, which
stays that of release 1.1. The whole change against commit a1a1fa1 is
``flow/candidates/sample_tree_tap_rule.patch``, which ``git apply`` takes,
and its lines are listed below without their comments.

::

   --- a/flow/cts.tcl
   +++ b/flow/cts.tcl
   -proc tap_opening {x y line_y} {
   +proc tap_opening {x y line_y tap_x} {
        global halos opening_offset
        lassign [outside_halos $x $y] x y
   -    if {[clear_drop $x $line_y $y]} {
   +    if {[clear_drop $x $line_y $y] && [clear_drop $tap_x $line_y $y]} {
            return {}
        }
   -                set opening [tap_opening {*}[lrange $branch 0 1] $line_y]
   +                set opening [tap_opening {*}[lrange $branch 0 1] $line_y $tap_x]
   --- a/flow/load.tcl
   +++ b/flow/load.tcl
   -    global kit_platform corner_rc_scale
   +    global kit_platform corner_rc_scale clock_layers
   -        set_wire_rc -corner $corner -clock -layer met3
   +        set_wire_rc -corner $corner -clock -layers $clock_layers

5 Not Done
==========

Neither trial was routed in detail, extracted or taken through the ECO
stage, so the spread of either before the ECO and at sign-off is not known.
In R15 the spread grew by 0.106 ns from global route to the ECO stage, but
with another latest group that step does not carry over. The clock pin slew
at tt was not measured for the trials. The free-running group's 1.3 mm feed
net, the next limit both before the ECO in R15 and at global route in trial
2, is changed by neither trial. Spine 5 still drives eight taps, with about
520 ps of slew at ss at global route. The antenna repair's detour of a
Farrow net, which failed trial 1, stays a hazard of the global route stage.
