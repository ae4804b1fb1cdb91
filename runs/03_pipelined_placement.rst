.. ----------------------------------------------------------------------------
.. 03_pipelined_placement.rst  Placement of the pipelined RTL
.. ----------------------------------------------------------------------------

==================================
R5: Placement of the Pipelined RTL
==================================

1 Change
========

Commit 34c9e87 split the stages that failed in R4 (run record 02). The
Farrow phase pipeline went from three to six stages, each holding one
multiplier array or one carry-propagate add. The Farrow lane reduces its three
products, x[n] and the rounding constant in one carry-save array. The cascade
engine gives plan, bank address, rotation, pre-add, product and lane sum a
tick each. Prefix adders keep their structure through ABC, and the carry-save
trees skip inputs known to be zero. The data latency stays 12 clocks.

2 Result
========

The flow and its settings are those of R4: ABC's speed script, the planned core
of 2,750.34 by 1,370.88 um, timing-driven global placement, repair and
detailed placement at ss with ideal clocks, 8 threads.

=============================  ============  ============
Figure                         R4            R5
=============================  ============  ============
Cells after synthesis          72,870        66,439
Standard-cell area, synthesis  0.745 mm2     0.679 mm2
Utilization after placement    54%           51%
``clk_sample`` WNS (ns)        -2.496        +0.018
``clk_sample`` TNS (ns)        -636          0
``clk_out`` WNS (ns)           +1.58         +1.76
``clk_ring`` WNS (ns)          +22.79        +23.47
Placement run time             about 45 min  about 50 min
=============================  ============  ============

Setup at ss meets the 82.5 MHz period with ideal clocks, inside the 5% bound
of the trial netlist. The layout picture is ``placed_r5.png``.

3 Not Checked
=============

No clock tree, hold analysis, global route or congestion map has been run on
R5. The utilization is above the 45% start, so the outline is still to be
derived at RTL freeze.
