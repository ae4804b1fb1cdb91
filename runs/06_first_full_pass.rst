.. ----------------------------------------------------------------------------
.. 06_first_full_pass.rst  Frozen design from placement to GDS and sign-off
.. ----------------------------------------------------------------------------

===============================
R8: First Full Pass to GDS
===============================

1 Setup
=======

The RTL is frozen at commit 34c9e87 and the outline is fixed at 45%
utilization of its synthesized cells and SRAMs (block specification, sections
6.1 and 6.5): a core of 2,842.80 by 1,425.28 um. The synthesized netlist is
that of R5. The flow stages ran from ``make`` in the order placement
(756ba66), clock trees (fee6ea1, variant T1 of R7), global route, detailed
route, fill and GDS. Slacks are at ss with the 5% derate and the
specification's uncertainty unless stated, in ns.

The placement, tree and global-route databases were built before later
commits changed parts of ``flow/settings.tcl`` and the constraints that those
stages do not read (the routing settings, and the bound on four Gray bits that
synthesis merges into binary counters). Each later stage was started with the
earlier databases held as they were.

2 Placement and Clock Trees
===========================

Placement at the new outline met setup with ideal clocks: ``clk_sample``
-0.000, ``clk_out`` +2.142 and ``clk_ring`` +23.557, with 48% utilization
(cells, taps and SRAMs over the core) after 77 input and 79 output buffers,
329 repair buffers and timing repair.

The tree stage built T1 of R7. Its own report, with the derate:

::

   cts: clk_sample registers 3.252 to 3.753 ns
   cts: clk_sample u_cascade/clk_sample_banks9187 3.385 to 3.459 ns
   cts: clk_out    registers 1.521 to 1.672 ns
   cts: clk_ring   registers 1.808 to 1.856 ns
   cts: setup_slack_slow_ns 0.064
   cts: hold_slack_fast_ns 0.101

Repair after the tree, with the constraints read again, added 3 setup and
13 hold buffers.

3 Global Route
==============

The first three global routes failed or were stopped, and the fourth is used.

=======  ====================================================  =============================
Try      Settings                                              Result
=======  ====================================================  =============================
a        pin access, met1/met2 adjusted 0.45/0.35, 100 rounds  131 gcells over, GRT-0116
b        pin access, 0.35/0.25, 100 rounds                     not converging, stopped
c        pin access, 0.35/0.25, 30 rounds, overflow allowed    75 over; antenna loop stopped
d        no pin-access pass, 0.35/0.25, no antenna repair      no overflow
=======  ====================================================  =============================

The overflow of tries a to c lay along the top edge of the lower bank row,
at the SRAMs' read-data pins (y = 550 to 600 um), mostly on met2:

::

   met2            627655        166873           26.59%             0 /  3 / 66
   Total          2084230        499340           23.96%             1 /  4 / 75

In try c the antenna loop found 1,138 violations, inserted 508 jumpers and
4,418 diodes, and after 25 minutes was still routing incrementally over the
congested gcells, so it was stopped. On the R5 trial the diodes of that loop
had cost 2 ns of setup at global route. Antenna repair therefore moved to
after detailed routing. Try d, without the pin-access pass, converged:

::

   met1            549907        186739           33.96%             0 /  0 /  0
   met2            627655        159502           25.41%             0 /  0 /  0
   Total          2084230        491295           23.57%             0 /  0 /  0

On global-route parasitics setup read -1.075 ns over 638 endpoints before
repair, and -0.077 ns (TNS -4.4 ns) after it, at the Farrow controller's
carry registers. Hold at ff was +0.104 ns.

4 Detailed Route
================

Detailed routing ran on twelve threads from the global route of try d, with
antenna repair to follow in the same stage. It converged to no violation in
21 iterations and 2 h 25 min:

=========  ======  ======  ======  =====  =====  =====  =====  =====  =====
Iteration  0       1       2       3      4      5      6      7      8
Count      47,646  24,194  21,813  6,538  3,721  2,402  1,624  1,371  1,088
Iteration  9       10      11      12     13     14     15     16     17
Count      988     601     347     216    178    126    102    76     76
Iteration  18      19      20      21
Count      27      13      13      0
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====

Nearly all of the violations were met1 spacing and shorts at pin access in
the dense cells of the bank channel:

::

   Viol/Layer        mcon   met1   met2   met3
   Metal Spacing        0    620     69      4
   Short                0    607     62      0

Once the last iteration was clean, the 3,470 mm of wire and 559,283 vias
failed the antenna check on 797 nets (911 pins). The repair inserted 3,611
diodes, and its incremental global route, after taking the non-default rules
off five tree nets for congestion, stopped:

::

   [INFO GRT-0015] Inserted 3611 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: smp_gated_clk
   [ERROR GRT-0183] Net u_cascade/lane_pair\[0\].u_lane/net8393: heap underflow during 3D maze routing.

The stage saved nothing ahead of the repair, so the routed database was lost
with it, and the fill, the GDS, the netlist runs of the own checks, the clock
report on extracted parasitics and the full sign-off run of this pass have
not run. The stage is now split: ``flow/detail_route.tcl`` saves
``routed.odb`` when the route is clean, and ``flow/antenna.tcl`` takes the
tree's non-default rules off before it repairs antennas in up to three
rounds, which is the remedy known for GRT-0183. The split stage has not run
yet.

5 Checks Before Routing
=======================

The sign-off checks that need only the netlist were run on the post-tree
database of this pass, with a copy of the configuration, while the router
worked. The tree's inserted buffers share their names with their nets, which
a Verilog netlist cannot hold, so these ran on a copy with the nets renamed;
``flow/finish.tcl`` renames them in the final database.

=========  ======================================================  ======
Check      Result                                                  Time
=========  ======================================================  ======
equiv      6 of 6 items, with scan held off                        54 s
rtl        passed; 60 of 22,929 points rest on 20,000 random       
           cycles (Farrow lane registers)
structure  6 of 6 items                                            34 s
crossings  13 of 13 items                                          72 s
gatesim    12 of 12 runs (synthesized and post-tree netlists)      947 s
=========  ======================================================  ======

On the global-route database the placement and macro checks passed (4 of 4
and 7 of 7) and the grid check failed on 2,704 supply pins of cells that the
repairs added after the last ``global_connect``; ``flow/finish.tcl`` connects
them. The timing checks need a routed database and did not run.
