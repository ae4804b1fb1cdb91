.. ----------------------------------------------------------------------------
.. 08_correlation.rst  Flow and sign-off timing correlation on R9
.. ----------------------------------------------------------------------------

==========================================
R9: Flow and Sign-off Timing Correlation
==========================================

1 Setup
=======

The R9 sign-off run read setup -0.309 ns at ss on the read-address register
of bank 4, where the flow's extraction of the same routed database had read
-0.043 ns. Both figures belong to the same path, from
``u_smp_config/stages[1]`` to ``u_cascade/u_bank_4/address[1]``. The flow's
worst endpoint is that register too, as the first line of the ECO repair
table shows. Sign-off's report of the path follows it below.

::

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.043 |       -0.0 |       -0.1 |      2 | u_cascade/u_bank_4/address\[1\]$_DFFE_PN0P_/D
   Endpoint: u_cascade/u_bank_4/address[1]$_DFFE_PN0P_
                                          -0.3088   slack (VIOLATED)

The path was timed again in openroad sessions of two threads that open the
database and read the Liberty files and constraints through
``flow/load.tcl``, as the ECO stage does. One thing was changed at a time:
the parasitics, the corners held in the session, the constraints (test pins
free as in the flow, or held at zero as sign-off reads them) and the database
(routed, or final with fill cells). Slacks are in ns, setup at
ss_100C_1v60 and hold at ff_n40C_1v95, with the 5% derate and the
specification's uncertainty.

2 Decomposition
===============

The whole difference of 0.266 ns comes from the parasitics. The sessions
below differ in one setting each.

==================================  ===========================================  ========  ========
Session                             Parasitics                                   Setup     Hold
==================================  ===========================================  ========  ========
flow, slow and fast                 flow extraction                              -0.0431   +0.0598
one corner, functional case         flow extraction                              -0.0431   +0.0598
flow, slow and fast                 nominal rules with via resistance            -0.0448   +0.0609
flow, slow and fast                 maximum rules without via resistance         -0.3057   +0.0717
flow, slow and fast                 maximum at slow and minimum at fast rules,   -0.3088   +0.0791
                                    with via resistance
one corner, final database          sign-off's extraction                        -0.3088   +0.0791
R9 sign-off report                  sign-off's extraction                        -0.309    +0.079
==================================  ===========================================  ========  ========

The hold column is taken on the worst hold path of both readings, from
``u_cascade/u_bank_0/address[5]`` to the SRAM pin ``addr1[5]``. Its hold time
comes from the SRAM's typical-only view, so the hold figures are estimates.

The flow's session with sign-off's parasitics gives sign-off's slack to
0.1 ps at both corners. A session set up as sign-off's (one corner, test pins
held, constraints read before the SPEF) gives the flow's slack with the flow's
parasitics. The two corners in one session, the free test pins, the order of
reading and the fill cells therefore move this path by nothing. The derates
and the uncertainty are the same lines of the functional SDC in both, and the
path has no SRAM arc, so the SRAM view and its 10% derate play no part. The
slews differ only where the wires differ, since both use the same delay
calculator. Of the 0.266 ns, the extraction rules account for 0.263 ns and
the via resistance for 0.003 ns.

3 Stage by Stage
================

The totals of the path are compared below, in ns, with the flow's extraction
(F) and sign-off's (S).

============================  ===================  ===================  ==============
Part                          Flow (cell + wire)   Sign-off             Slack change
============================  ===================  ===================  ==============
launch clock, port to CLK     3.261 + 0.070        3.295 + 0.094        -0.058
data, CLK to D                10.229 + 0.431       10.428 + 0.587       -0.355
capture clock, port to CLK    2.781 + 0.080        2.893 + 0.116        +0.148
setup time                    0.670                0.670                -0.000
uncertainty                   0.364                0.364                0
slack                         -0.043               -0.309               -0.266
============================  ===================  ===================  ==============

Each stage is listed below with its wire delay into the stage's input, its
cell delay, the slew at that input (ns) and the load on its output (fF).
Change is sign-off's wire and cell delay less the flow's. Part L is the
launch clock, D the data path and C the capture clock.

====  =================================================  =============  ======  ======  ======  ======  ======  ======  ======  ======  ======
Part  Stage                                              Cell           Wire F  Wire S  Cell F  Cell S  Slew F  Slew S  Load F  Load S  Change
====  =================================================  =============  ======  ======  ======  ======  ======  ======  ======  ======  ======
L     clk_sample                                         port           0.000   0.000   0.055   0.056                   12.6    13.0    +0.002
L     ``clk_sample_delay9255`` to ``9267``               10 x clkbuf_8  0.002   0.003   2.057   2.067                                   +0.010
L     ``clk_sample_free9185``                            clkbuf_8       0.000   0.000   0.383   0.401   0.057   0.058   92.3    102.3   +0.018
L     ``clkbuf_0_clk_sample_free9185``                   clkbuf_16      0.009   0.014   0.379   0.394   0.258   0.284   64.9    68.8    +0.020
L     ``clkbuf_2_3_0_clk_sample_free9185``               clkbuf_16      0.004   0.005   0.387   0.377   0.128   0.134   163.9   166.0   -0.009
L     ``u_smp_config/stages[1]$_DFFE_PN0P_/CLK``         sdfrtp_2       0.054   0.072                   0.290   0.305                   +0.017
D     ``u_smp_config/stages[1]$_DFFE_PN0P_/Q``           sdfrtp_2                       1.524   1.528                   143.3   145.1   +0.004
D     ``place8596``                                      buf_4          0.003   0.003   1.118   1.106   1.046   1.060   212.7   223.1   -0.012
D     ``_05_``                                           nor3_4         0.149   0.209   0.401   0.418   0.960   1.036   36.6    37.0    +0.078
D     ``_39_``                                           nor2b_1        0.000   0.001   0.314   0.318   0.250   0.256   5.2     5.3     +0.004
D     ``u_cascade/_4254_``                               nand3_2        0.000   0.000   0.377   0.380   0.209   0.212   21.1    21.3    +0.003
D     ``u_cascade/_4255_``                               inv_2          0.001   0.002   1.007   1.039   0.396   0.405   153.0   158.9   +0.032
D     ``place6078``                                      buf_4          0.016   0.021   1.308   1.306   1.091   1.132   262.1   264.2   +0.003
D     ``place6074``                                      buf_2          0.140   0.179   0.911   0.922   1.153   1.180   65.3    66.4    +0.051
D     ``u_cascade/u_bank_4/_363_``                       nor2b_1        0.004   0.005   0.948   1.014   0.504   0.512   27.6    30.5    +0.068
D     ``u_cascade/u_bank_4/place5282``                   buf_2          0.004   0.005   1.304   1.358   0.859   0.944   163.1   174.4   +0.055
D     ``u_cascade/u_bank_4/_370_``                       mux2_2         0.113   0.162   1.017   1.040   1.256   1.356   3.3     3.6     +0.070
D     ``u_cascade/u_bank_4/address[1]$_DFFE_PN0P_/D``    sdfrtp_1       0.000   0.000                   0.092   0.093                   +0.000
C     clk_sample                                         port           0.000   0.000   0.050   0.051                   12.6    13.0    +0.001
C     ``u_smp_gate/u_cell``                              sdlclkp_4      0.000   0.000   0.298   0.299   0.079   0.081   9.8     10.0    +0.002
C     ``u_smp_gate/clk_sample_trunk9186``                clkbuf_16      0.000   0.000   0.437   0.456   0.090   0.091   248.4   280.8   +0.019
C     ``clk_sample_spine_east9213``                      clkbuf_16      0.044   0.066   0.572   0.613   0.398   0.454   253.3   282.6   +0.064
C     ``clk_sample_tap_49202``                           clkbuf_16      0.008   0.010   0.547   0.581   0.396   0.441   218.2   239.0   +0.036
C     ``clkbuf_1_1__f_clk_sample_group_99201``           clkbuf_16      0.014   0.020   0.428   0.439   0.344   0.375   122.7   125.3   +0.017
C     ``clkbuf_leaf_4_clk_sample_group_99201``           clkbuf_16      0.014   0.019   0.252   0.255   0.213   0.220   5.5     5.5     +0.008
C     ``clk_sample_lift9245``                            clkbuf_8       0.000   0.000   0.198   0.199   0.049   0.049   12.2    12.7    +0.001
C     ``u_cascade/u_bank_4/address[1]$_DFFE_PN0P_/CLK``  sdfrtp_1       0.000   0.000                   0.066   0.067                   +0.000
====  =================================================  =============  ======  ======  ======  ======  ======  ======  ======  ======  ======

The data path lost 0.355 ns, of which 0.156 ns is wire delay and 0.199 ns
cell delay. Three long nets carry 0.148 ns of the wire delay, those into
``_05_``, ``place6074`` and the select of ``_370_``. On these nets sign-off's
extraction has 31 to 34% more resistance and 1 to 8% more capacitance than
the flow's (``net8596`` 982 to 1,320 ohm and 189 to 199 fF). The cell delays
grow with that load and with the input slews that the slower wires degrade,
as at ``_363_`` (27.6 to 30.5 fF, +0.066 ns) and the select of ``_370_``
(1.256 to 1.356 ns of slew). The clock tree grew slower by the same cause,
but the launch register sits on the free-running branch and the capture
register on the gated one, which share only the port. The capture clock's
+0.148 ns therefore returns only part of the launch side's 0.413 ns.

4 Cause
=======

The flow extracts with the platform's ``rcx_patterns.rules`` and reads that
one SPEF into both corners. Sign-off extracts ss with the kit's
``rules.openrcx.sky130A.max.calibre`` and ff with
``rules.openrcx.sky130A.min.calibre``. The rule files were compared layer by
layer, on the resistance per micron and on the capacitance over the
substrate at one spacing, which gives the following factors against the
flow's rules.

=========================  ================  ===================
Rules                      Resistance        Capacitance
=========================  ================  ===================
kit nominal                1.00 to 1.03      1.00 to 1.08
kit maximum (ss)           1.32 to 1.40      1.02 to 1.14
kit minimum (ff)           0.75 to 0.78      0.91 to 0.99
=========================  ================  ===================

The flow's rules are a nominal set, so its ss timing misses the kit's
maximum resistance, which is where most of this path's loss lies. The
technology LEF gives the cut layers no resistance, so the flow's vias are
0 ohm, while sign-off sets the kit's typical resistance per cut (mcon 9.3,
via 4.5, via2 3.41, via3 3.41, via4 0.38 ohm). Extraction of the routed
database with the maximum and minimum rules and these cut resistances gave
SPEF files equal line for line to sign-off's, apart from the names of the
fill cells.

::

   [INFO RCX-0045] Extract 68251 nets, 390971 rsegs, 390971 caps, 703330 ccs     (flow, nominal rules)
   [INFO RCX-0045] Extract 68251 nets, 405042 rsegs, 405042 caps, 713651 ccs     (maximum rules, cut resistance)

5 All Endpoints
===============

Every endpoint's slack in the flow's session with its own extraction was
compared with sign-off's, at 22,514 setup endpoints (ss) and 22,457 hold
endpoints (ff). Endpoints that only the flow times, with its test pins free,
are left out. The table gives how much more slack the flow reads than
sign-off, over the endpoints that the flow reads below each bound.

==========  ==============  =========  ================  ================
Check       Flow slack      Endpoints  Largest excess    99th percentile
==========  ==============  =========  ================  ================
setup, ss   below 0.3       27         0.266             0.265
setup, ss   below 1.0       327        0.271             0.254
setup, ss   below 2.0       1,802      0.280             0.253
hold, ff    below 0.1       9          -0.003            -0.017
hold, ff    below 0.3       2,628      0.034             0.015
hold, ff    below 0.5       12,997     0.066             0.031
==========  ==============  =========  ================  ================

Sign-off fails nine setup endpoints, seven of which the flow reads as met
(+0.037 to +0.102), and no hold endpoint. At setup the flow is optimistic at
almost every near-critical endpoint, by up to 2.3% of the sample period. At
hold the flow is pessimistic at the nine endpoints it reads below 0.1 ns.
Five of them are SRAM inputs, whose clock nets are long and heavily loaded
and speed up more than the data at minimum RC. The flow is optimistic by up
to 0.034 ns at the endpoints it reads below 0.3 ns.

6 Extraction and Margins
========================

The flow's extraction should be corrected rather than covered by margin.
The extract phase of ``flow/eco.tcl`` and the final stage would set the kit's
per-cut resistance on the five cut layers, extract with the maximum rules for
the slow corner and the minimum rules for the fast corner, and read each SPEF
into its own corner. Both extractions ran in one session and gave the same
files as two separate sessions, so the existing extract session can write
both. On R9 this reproduces sign-off's slacks exactly, and the ECO margins
then only cover the nets that the repair adds and that carry no wire until
they are routed and extracted again. For that, 0.02 ns of setup margin and
0.03 ns of hold margin can stay, although R9 gives no measure of it because
its ECO route stopped.

While the nominal extraction stays, the ECO repair needs a setup margin of
0.30 ns, which covers the largest excess of 0.280 ns below 2 ns of flow slack.
It also needs a hold margin of 0.05 ns, which covers the 0.034 ns below
0.3 ns. A setup margin of 0.30 ns is 2.5% of the period and makes the repair work on
endpoints that already meet at sign-off, which is a further reason to correct
the extraction.

7 Commands
==========

The flow's session was opened as below, with the corner and the SPEF changed
for each row of section 2.

::

   openroad -no_splash -no_init -threads 2 -exit SCRIPT
   read_db routed.odb
   rename_cell_named_nets corr
   read_corners
   set ::clock_tree_built 1
   read_constraints
   set_propagated_clock [all_clocks]
   read_spef -corner slow eco_before.spef
   read_spef -corner fast eco_before.spef
   report_checks -path_delay max -scenes slow \
       -from {u_smp_config/stages[1]$_DFFE_PN0P_/CLK} \
       -to {u_cascade/u_bank_4/address[1]$_DFFE_PN0P_/D} \
       -format full_clock_expanded -fields {slew cap input_pins fanout net} -digits 4
   report_checks -path_delay min -scenes fast \
       -from {u_cascade/u_bank_0/address[5]$_DFFE_PN0P_/CLK} \
       -to {u_cascade/u_bank_0/u_sram/addr1[5]} -format full_clock_expanded
   report_checks -path_delay max -scenes slow -format end -group_path_count 1000000 -endpoint_path_count 1

The extractions ran on one thread each.

::

   read_db routed.odb
   rename_cell_named_nets corr
   foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
       [[ord::get_db_tech] findLayer $layer] setResistance $ohms
   }
   extract_parasitics -ext_model_file $PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
   write_spef slow.spef

8 Not Checked
=============

Only the functional mode was compared, at ss for setup and ff for hold. The
shift mode, the tt corner, hold at ss and setup at ff were not. The
pre-route stages estimate parasitics from the platform's layer values, which
were fitted to the same nominal extraction, so their margins (0.05 ns setup,
0.10 ns hold) likely carry the same bias. This was not measured. Neither the
flow nor sign-off uses the kit's high and low via resistances at the slow and
fast corners, and their effect was not measured beyond the 3 ps that the
typical values give. The margin needed for the ECO's unrouted nets was not
measured. None of the proposed changes to the flow has run.

9 Changes That Followed
=======================

The final stage now extracts each corner with the kit's rules and the per-cut
resistances above, and reads each SPEF into its own corner. The pre-route
stages scale the platform's layer values for each corner, by 1.36 on
resistance and 1.08 on capacitance at ss and by 0.77 and 0.95 at ff, the
middle of the ranges in section 4. On the R9 placement this moved the flow's
worst setup slack at placement from -0.000 to -0.29 ns, so that repair at
placement, after the tree and at global route works on the paths that
sign-off finds. The ECO stage's extraction is changed in the same way. The
effect on R10 is given in that run's record.
