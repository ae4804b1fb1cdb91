.. ----------------------------------------------------------------------------
.. 04_trial_clock_tree.rst  Trial clock trees on the placed database
.. ----------------------------------------------------------------------------

=============================
R6: Trial Clock Trees (DR-7)
=============================

1 Setup
=======

The clock tree stage ``flow/cts.tcl`` buffers each clock port at its pin,
moves the root clock gate to the centre of its gated sinks, gives the
free-running leaf (controller and reset synchronizer) a driver of its own,
and for ``clk_sample`` builds a trunk of ``clkbuf_16`` taps in columns along
the domain's centre line, with double width and spacing on met3 and met4. The
tree builder finishes below the taps, and delay buffers then move the free
leaf's arrival to the middle of the gated sinks'. The stage is a trial and is
not yet part of ``make``.

The trees were built on the R2 placement (RTL of commit 79da559) and measured
at ss with placement parasitics over every register clock pin and the SRAMs'
``clk0`` and ``clk1``. The committed clock report
(``tests/clocks/clock_report.tcl``) cannot measure a built tree: it compares
database pin names, which keep the escape before a bracket, with timing names,
which do not, so every bracketed sink counts as not reached. The figures below
come from a scratch copy with that one comparison corrected. That copy also
takes met3 capacitance from the LEF (0.086 fF/um) rather than the kit's
correlated value (0.215 fF/um), so it reads about 0.3 ns low on the sample
tree. Both faults of the report are open. The six builds differ in the number of trunk
columns and rows and in the leaf cluster size and diameter.

2 Result
========

The figures are insertion delay and skew in ns at ss.

=====  ====================  ================  ================
Build  ``clk_sample``        ``clk_out``       ``clk_ring``
=====  ====================  ================  ================
A      3.716 / 0.947         2.235 / 0.504     1.659 / 0.086
B      3.561 / 0.837         2.250 / 0.511     1.659 / 0.086
C      3.654 / 0.838         2.235 / 0.504     1.659 / 0.086
D      3.617 / 0.834         2.250 / 0.511     1.659 / 0.086
E      3.652 / 0.934         2.393 / 0.396     1.659 / 0.086
F      3.951 / 1.237         2.250 / 0.511     1.659 / 0.086
Limit  3.5 / 0.6             3.0 / 0.6         3.0 / 0.6
=====  ====================  ================  ================

The output and ring trees meet their bounds. The sample tree misses both, as
DR-7 predicted: the best build is 0.06 ns over the insertion bound and 0.24 ns
over the skew bound. Its latest sinks are the SRAM capture registers of bank 2
and the FIFO entries at the east end, its earliest the Farrow phase registers
near the centre.

A first build of the same stage on the R5 placement (RTL of commit 34c9e87),
with eight trunk columns, put the gated sinks between 4.70 and 8.29 ns at ss
in the stage's own estimate, and the clock report could not trace that tree
from the port. That build is not used.

3 Next
======

The sample tree needs the scripted trunk of the specification (root gate at
the centre, ``clkbuf_16`` trunk, leaf clusters balanced to the SRAM clock
pins) rather than more settings of the stock builder, and the east units
packed closer to the bank array. Hold repair and post-tree setup have not been
run.
