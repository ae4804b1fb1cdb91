.. ----------------------------------------------------------------------------
.. 05_clock_tree_stage.rst  Sample trunk variants on the R5 placement
.. ----------------------------------------------------------------------------

====================================
R7: Sample Trunk Variants (DR-7)
====================================

1 Setup
=======

The clock tree stage ``flow/cts.tcl`` moves the root gate of each domain
beside its clock port and puts a ``clkbuf_16`` trunk buffer beside it. For
``clk_sample`` the gated registers are cut into columns and rows of equal
count, each group gets a tree of its own from the tree builder, and a tap on
the domain's centre line drives the groups of each column. The free-running
sinks and the SRAM clock pins form groups of their own, which are set to the
middle of the registers' arrivals by delay buffers, and leaf nets that arrive
more than 0.5 ns early get one buffer more. Setup and hold are then repaired
at both corners with the constraints read again.

Five variants were built on the R5 placement (RTL of commit 34c9e87, the
earlier 2,750 by 1,370 um core). The figures are the stage's own: register
clock-pin arrivals at ss with placement parasitics, the kit's wire model and
the constraints' 5% derate.

2 Result
========

The variants differ only in the trunk above the taps and the groups below.

=======  ===============================================  ==============  =========
Variant  Trunk and groups                                 Registers (ns)  Setup ss
=======  ===============================================  ==============  =========
T1       trunk, two spines at the centre, 8 taps, 8 x 2   3.071 to 3.651  +0.029
T2       trunk drives the 8 taps directly                 2.415 to 3.660  +0.056
T3       T1, taps drive the leaf buffers directly         3.421 to 3.957  -0.043
T4       spines amid their taps, 8 x 4 groups             3.075 to 3.837  +0.076
T5       T1 with leaf clusters of 30 sinks and 100 um     3.161 to 3.687  +0.072
=======  ===============================================  ==============  =========

Every ``clkbuf_16`` stage costs 0.45 to 0.6 ns at ss with the loads of this
tree, so the sample tree is seven stages deep from the port: gate, trunk,
spine, tap, the builder's branch and leaf buffers, and a lift buffer where a
leaf is early. In T2 one trunk buffer drives 2.6 mm of wire, and the far taps
see 1.3 ns slews:

::

   clk_sample_tap_08227/A     arrival 0.980 slew 0.710
   clk_sample_tap_78248/A     arrival 1.497 slew 1.317

In T3 each tap drives about 20 leaf buffers spread over its column, which
costs more than the stage it saves. The latest sinks of T1 hang below branch
buffers that the builder placed up to 540 um from their tap and from their
own leaves:

::

   clk_sample_tap_58242/X                  2.342  at (2021.7, 690.9)
   clkbuf_1_0__f_clk_sample_group_118241   3.071  at (2112.3, 1232.2)
   clkbuf_leaf_11_clk_sample_group_118241  3.667  at (2174.9, 829.6)

T1 is kept. Measured by the project's clock report without the derate, its
sample tree is 2.942 to 3.498 ns at ss with 0.556 ns of skew, which meets the
3.5 ns and 0.6 ns bounds by 2 ps and is an estimate, since the SRAMs' clock
pins use the typical-only model. On global-route parasitics the same tree
reads 3.601 ns and 0.666 ns of skew, so the bound is not met with margin.
The output and ring trees meet theirs in every variant (at most 1.645 ns and
0.199 ns).

3 Not Checked
=============

The variants were judged on placement parasitics only. No variant moves the
builder's branch buffers, and the root gate still stands at the port rather
than at the centre of the domain that section 6.3 of the block specification
plans.
