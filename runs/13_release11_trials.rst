.. ----------------------------------------------------------------------------
.. 13_release11_trials.rst  Spares, sample tree and read edge trials
.. ----------------------------------------------------------------------------

===============================================
R13: Spare Cells, Sample Tree and Read Edge
===============================================

1 Setup
=======

Release 1.1 adds spare cells and removes two weaknesses that the 1.0 ECO
stage corrected on the routed database: a sample tree whose leaves crossed
bank halos (design review CR-5) and read nets led round the lower banks by
the global router. The three changes were tried side by side on the
databases of a rebuild of commit eaf6dc5, whose flow equals release 1.0's.
That rebuild's placement gave ``wns max -0.083`` at placement, and its global
route ended at -0.005 ns setup and +0.119 ns hold, as R10's did. Each trial
ran in a build folder of its own with four threads (two for the tree
stage). The changes were committed in f341ca9. The spare stage was changed
after its trial so that spare flops take a clock (section 2.3).

2 Spare Cells
=============

2.1 Stage
---------

``flow/spares.tcl`` runs between global and detailed placement and follows
specification 6.6. On the global placement it planned 135 clusters, 89 from
seeds spread by cell area and 46 added for reach, each of ten spares and
one tie cell.

::

   spares: 65476 logic cells in 4156 bins of 20.0 um
   spares: 135 clusters from 89 seeds, 46 added for reach
   spares: 1350 spares and 135 tie cells, 2.06% of 65476 logic cells

The table below gives the clusters by region. Every region has ten of each
kind in each cluster, so each kind counts 135.

================  ========  ======
Region            Clusters  Spares
================  ========  ======
West              39        390
Ring node         5         50
South channel     14        140
Central channel   22        220
North channel     11        110
Bank gaps         11        110
East              33        330
Total             135       1,350
================  ========  ======

A first plan of 97 clusters of fourteen cells, made from the global
placement's logic alone, left 28 cells up to 282.8 um from a cluster after
detailed placement. They were port buffers at the north edge and repeaters
in the bank gaps, which repair adds where global placement left no logic.
Planning over row points near logic, in the gaps and near signal ports
cured that, at the cost of the smaller clusters.

2.2 Placement
-------------

Detailed placement of the trial took the spares with the rest of the
design. Setup at placement was unchanged.

================  ==========  ===========
Figure            1.0 flow    With spares
================  ==========  ===========
clk_sample setup  -0.0829 ns  -0.0829 ns
clk_out setup     +2.332 ns   +2.337 ns
Movable cells     66,771      68,256
Utilization       47.3%       47.7%
================  ==========  ===========

``make spare-check`` passed on the trial's placed database (the farthest
logic cell 129.8 um from a cluster) and ``make bad-spare-check`` saw it
fail on a copy with one NAND input moved to a logic net and on the global
placement, which holds no spares:

::

   FAIL spare_0_nand_0/A is on u_hb2/odd_history\[65\], which holds ... outside cluster 0
   FAIL no spare cells in .../global.odb

2.3 Clocked Spare Flops
-----------------------

With their clock pins tied low, the 270 spare flops were unclocked, and
``check_setup`` reported ``There are 270 unclocked register/latch pins``.
The CI constraint check failed on it, as sign-off's constraint check would.
Case analysis on the clock pins did not remove the warning. The stage now
joins each spare flop's clock pin to the gated clock of the nearest register
behind a domain's root gate: 129 clusters on ``smp_gated_clk``, 3 on
``out_gated_clk`` and 3 on ``ring_gated_clk``. ``check_setup`` then reported
no unclocked pin on the spare database, and ``make spare-check`` passed on
it except for the reach, which is judged after detailed placement. The
floorplan check's scan rule now leaves out the ``spare_`` flops, which are in
no chain by design.

3 Sample Tree
=============

The tree stage now cuts leaves and branches inside zones that no bank halo
crosses, and feeds a branch behind a bank row from a tap of its own in the
gap beside the halo (specification 6.3.1). Both trees were built on the
same placement, and the global route stage was run on each. The figures
below are at ss without derate, with the flow's wire model unless noted.

==========================================  ===============  ===============
Figure                                      1.0 tree         1.1 tree
==========================================  ===============  ===============
Leaf nets across a halo                     5 (8 sinks)      0
Branch nets across a halo                   9 (13 sinks)     0
Leaves, branches, taps                      616, 114, 26     592, 104, 35
Skew and latest sink, tree stage            0.296, 3.193 ns  0.289, 3.225 ns
Skew and latest sink, global route          0.469, 3.384 ns  0.375, 3.315 ns
Skew, clock report, kit's wire model        0.468 ns         0.319 ns
Skew at tt, clock report                    0.269 ns         0.206 ns
Clock pin slew at tt, global route          157.1 ps         144.4 ps
Setup and hold at the tree stage            +0.052, +0.101   +0.048, +0.121
Setup at global route, before antennas      +0.018 ns        +0.043 ns
Setup at the end of global route            -0.005 ns        -1.213 ns
==========================================  ===============  ===============

The 1.0 tree repeated R10's fault. Its latest sinks were R10's five flops on
``clk_sample_leaf12649``, whose branch was routed 1,380 um against a
519 um estimate. On the 1.1 tree no leaf, branch or tap net was routed far
beyond its estimate but two short ones (656 um against 396 um, and 276 um
against 122 um). The latest sink is now the free-running group of the
sample controller, whose feed net was routed 2,284 um against 1,188 um. The
worst clock pin slews above are at SRAM ``clk1`` pins and are estimates.

The global route of the 1.1 tree ended 1.213 ns short at ss. The antenna
repair, which runs last in that stage, had put 22 diodes on
``u_farrow_ctrl/net7111``, a 623 um net from a ``buf_4`` in the central
channel to one mux input, and its guides span x = 614 to 2,277 um and y =
662 to 1,359 um, round the upper banks. The net carried 836 fF and an edge
of 3.6 ns. Setup was +0.043 ns before the antenna repair, so the detour was
made by the repair's incremental routes, not by the tree itself. A second
tree, with the taps kept inside each spine's span, led most drops through
one gap and gave 0.517 ns of skew, and was not kept.

4 Read Edge
===========

The SRAM's obstructions on met1 to met4 end 0.62 um below its top edge
(``RECT 0.62 0.62 479.16 396.88``), and the read pins lie on met4 in the
gaps of the met4 obstruction. With each row's top edge 0.8 um above a
multiple of 6.9 um, the lower banks' obstructions ended at y = 593.58 um,
0.18 um into the gcell row from 593.40 to 600.30 um. The global router takes
every vertical track across an obstruction's width out of a gcell that the
obstruction enters at all, so that row kept only the tracks in the pin gaps.
With no signal nets routed, the row's met4 capacity over each bank was 517
tracks blocked of 517, and 77 of 519 with the banks 0.18 um lower. The same
held at the upper banks' top edge (517 of 517, then 75 of 517).

The obstructions are the kit's own lines, the run-time copy of the view
changes only the ring corridors and antenna areas, the floorplan holds no
routing blockage, and the global router ignored a changed grid origin
(``GRT-0023 Grid origin: (0, 300)`` with the grid left at 0). The fix is in
the floorplan: both rows are placed 0.18 um lower, at y = 196.52 and
852.02 um, so that the obstructions end on a gcell line. The figures below
come from the first global route of the full design.

=============================================  =============  ===========
Figure                                         1.0 floorplan  1.1
=============================================  =============  ===========
Overflow, met2, met3, met4, total              2, 76, 12, 90  0, 0, 0, 0
Read nets routed over 30 um past their length  19 of 192      0
Worst read net, route against distance         1,069.5 um     41.4 um
                                               for 17.3 um    longest
Read pins over the load limit (ECO criterion)  11             0
=============================================  =============  ===========

Both runs of this comparison were made on the 1.1 tree, so both ended near
-1.2 ns after the antenna repair, on the same Farrow path as in section 3.
A detailed route of the 192 read nets alone found no fault at the SRAM pins
in either position. The full detailed route of the new position is the
subject of the next run.

5 Hand-off Models
=================

``write_timing_model`` leaves out ``set_timing_derate``: on the rebuilt 1.0
final database at ss, a model written with the constraints' derates and one
written without them were byte for byte equal, while the session's own slack
on ``smp_data[54]`` setup moved from +7.129 to +6.918 ns. The hand-off stage
therefore keeps the written model as a frame and measures every port arc
again with the derates, in a late and an early view per corner
(``flow/model_derate.py``, integration notes section 10).

``signoff run --only timing`` on the rebuilt database gave setup +0.149 ns
at ss and hold +0.092 ns at ff, R11's figures. ``make model-compare`` then
compared 915 port checks at ss, tt and ff, every bus at its worst bit. The
largest difference on any bit was 0.3 ps, in either direction, with none
optimistic beyond the 1 ps tolerance. A first pass, before the SPEF was read
again after each ``set_load``, found the outputs optimistic by 2 to 11 ps.
A copy with one ss setup arc cut by 0.2 ns failed as it must:

::

   FAIL: ss_100C_1v60: smp_data[54] setup model 4.0414 ns, block 3.8415 ns, optimistic by 0.1999 ns
   MODELS FAIL: 1 faults over 915 port checks

The two-instance read-back agreed with the block's port slacks within
0.3 ps on all 602 port checks of each corner, and timed the ring link from
the first instance to the second at 42.28 ns of setup slack at ss and
0.652 ns of hold slack at ff.

6 Not Run
=========

No trial of a 1.1 change was taken through detailed routing, extraction,
the ECO stage or sign-off. The 1.0 rebuild went through all of them, for the
models, and only its timing group of sign-off was run. The spare trial used tied clock pins on its flops. Each change
was judged alone, so the three together are judged in the next run.
