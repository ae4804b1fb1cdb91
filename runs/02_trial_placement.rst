.. ----------------------------------------------------------------------------
.. 02_trial_placement.rst  Trial placements on the planned floorplan
.. ----------------------------------------------------------------------------

==============================
R2 and R4: Trial Placements
==============================

1 Setup
=======

Both runs place the full design on the planned core of 2,750.34 by
1,370.88 um, with the six banks in two rows (lower R0, upper MX) facing the
258 um central channel, met4 straps, 6,380 scan flops in ten chains and
timing-driven global placement, then ``repair_design``, ``repair_timing`` and
detailed placement at ss with ideal clocks.

2 R2, Area Mapping
==================

R2 used the 185,464-cell netlist of R1. Placement took 72 minutes, 55 of them
in timing-driven global placement.

=================================  ============
Figure                             R2
=================================  ============
Utilization (cells, taps, macros)  58.7%
``clk_sample`` WNS / TNS (ns)      -0.264 / -0.42
``clk_out`` WNS (ns)               +1.51
``clk_ring`` WNS (ns)              +23.38
=================================  ============

The worst path runs from a ``mu`` register of ``farrow_ctrl`` through the
squarer's tree, its carry adder and the enable multiplexer into
``g_slot[1].square[17]``. It was within the 5% target of -0.61 ns, but the
netlist breaks the size limit (run record 01).

3 R4, Speed Mapping
===================

R4 placed the 72,870-cell netlist of R3 with the same scripts. Utilization was
54% and ``clk_sample`` missed by 2.50 ns (TNS -636 ns). The violating register
groups after repair are listed below, from an own timing query on the placed
database with ``scan_en`` and ``test_mode`` at 0.

.. code-block:: text

   -2.50  18  u_farrow_ctrl/g_slot[0].square
   -2.47   6  u_cascade/lane_pair[2].u_lane/pair_sum
   -2.39  18  u_farrow_ctrl/g_slot[1].cube
   -2.11  16  u_farrow_ctrl/g_slot[0].a1_2
   -1.94  26  u_farrow_ctrl/a2_3
   -1.72  16  u_farrow_lane_0/out_sample
   -1.54  16  u_cascade/lane_sum
   -1.26   1  u_cascade/u_bank_3/request
   -1.21   7  u_farrow_lane_0/d2
   -1.13  10  u_cascade/lane_pair[2].u_lane/product_low

The ``maj3`` cells of the speed script take about 0.9 ns each at ss, and ABC
rebuilt the squarer's prefix adder as a carry chain:

.. code-block:: text

   0.83  2.97 v u_farrow_ctrl/g_slot[0].u_square/u_tree/_2527_/X (maj3_1)
   0.92  3.89 v u_farrow_ctrl/g_slot[0].u_square/u_tree/_2528_/X (maj3_1)
   ...
   0.68 11.53 v u_farrow_ctrl/g_slot[0].u_square_adder/_328_/X (maj3_4)
   0.73 12.26 v u_farrow_ctrl/g_slot[0].u_square_adder/_330_/X (maj3_4)
  13.57        data arrival time          -2.50 slack (VIOLATED)

Halfbands 1 and 2, the compactor, the FIFO and the control logic had no
violation.

4 Fix
=====

The failing stages are split in the RTL. The Farrow phase pipeline runs ahead
of the data, so its extra stages cost no latency. The cascade engine's
latency is not part of the wideband latency. The Farrow lanes may add a data
stage within the 18-clock bound.
