.. ----------------------------------------------------------------------------
.. 12_clean_rebuild.rst  make signoff from an empty build folder
.. ----------------------------------------------------------------------------

=======================================
R12: Sign-off from an Empty Build Folder
=======================================

1 Setup
=======

R11 ran in a build folder whose stages up to the detailed route had been made
for R10. R12 repeats the whole flow from nothing: a fresh clone of the
repository with an empty build folder, and one command,

::

   make signoff SIGNOFF_FLAGS=--record

with six threads for the flow stages, twelve for the detailed route and the
stages after it, and eight for sign-off. The clone was made at commit
e45b808 and brought to commit ab700ad before its ECO stage began (the rules
of design review CR-6 and CR-7 in ``flow/skew.tcl``, and documents). No
earlier stage's input changed between the two commits.

2 Result
========

The stages took the times below (wall clock, with other work on the
machine during the first two hours).

==================================  ========
Stage                               Time
==================================  ========
Synthesis                           4 min
Floorplan, power grid               under 1 min
Global and detailed placement       35 min
Clock trees and repair              1 min
Global route and repair             18 min
Detailed route                      68 min
Antenna stage                       13 min
ECO stage                           7 min
Final and GDS                       2 min
Sign-off                            20 min
Own checks                          13 min
==================================  ========

Every database matched the one that R10 and R11 had made, byte for byte:
the synthesized netlist and the floorplan, power grid, placement, clock
tree, global route, detailed route, antenna stage and ECO databases, and the
final DEF. The GDS differs only in its header's date. The ECO stage moved
the same five flops as in R11.

::

   SIGNOFF PASS tonopah_src: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  floorplan-check-final
   PASS  clock-report-final
   PASS  scan-shift
   PASS  latency-netlist
   PASS  xprop-netlist
   PASS  bad-inputs

The figures that R12 wrote to ``runs/signoff.csv`` equal those of R11, and
of the figures in its report only the RTL simulation time differs. The own
checks gave R11's figures: utilization 48.4%, ten chains of 7,388 flops
shifted, 12 clocks of latency, no unknown control output over 14,615 cycles,
and the clock report's 3.238 ns and 0.541 ns for the sample clock at ss.

3 Not Checked
=============

The flow was repeated on the same machine with the same thread counts. A
different thread count for the detailed route was not tried, and its result
may differ.
