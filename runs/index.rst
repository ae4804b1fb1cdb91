.. ----------------------------------------------------------------------------
.. index.rst  Run table of tonopah_src
.. ----------------------------------------------------------------------------

=================
Tonopah-SRC Runs
=================

1 Run Table
===========

Every run that decided something is listed below, failed ones too. Slacks are
at ss_100C_1v60 with 5% OCV and the specification's uncertainty, in ns, for
``clk_sample``; hold is at ff_n40C_1v95. Placement runs have ideal clocks and
placement parasitics, so their hold and DRC columns are empty. Clock tree
rows use placement parasitics and global route rows global-route parasitics.
Area is standard-cell area without the six SRAMs (1.144 mm2). Sign-off rows
take sign-off's extracted parasitics, and their cell count is sign-off's
placed cells without fill, taps and decaps.

===  =======  ==========  ======  ======  ======  ========  ===  =======  ==========  ==================================================
Run  Commit   Stage       WNS     TNS     Hold    Overflow  DRC  Cells    Area (mm2)  Record
===  =======  ==========  ======  ======  ======  ========  ===  =======  ==========  ==================================================
R1   c22d2f6  synthesis                                          185,464  0.956       ``01_synthesis_mapping.rst``
R2   79da559  placement   -0.264  -0.42                          189,925  0.956       ``02_trial_placement.rst``
R3   79da559  synthesis                                          72,870   0.745       ``01_synthesis_mapping.rst``
R4   79da559  placement   -2.496  -636                                    0.884       ``02_trial_placement.rst``
R5   34c9e87  placement   +0.018  0                                       0.783       ``03_pipelined_placement.rst``
R6   79da559  clock tree                                                              ``04_trial_clock_tree.rst``
R7   34c9e87  clock tree  +0.029  0       +0.104                                      ``05_clock_tree_stage.rst``
R8   756ba66  placement   -0.000  0                                       0.792       ``06_first_full_pass.rst``
R8   fee6ea1  clock tree  +0.064  0       +0.101                          0.801       ``06_first_full_pass.rst``
R8   fee6ea1  global rt.                          131                                 ``06_first_full_pass.rst`` (try a, failed)
R8   5d25591  global rt.  -0.077  -4.4    +0.104  0                       0.806       ``06_first_full_pass.rst`` (try d)
R8   5d25591  detail rt.                          0         0                         ``06_first_full_pass.rst`` (antenna repair failed)
R9   07cb2a4  detail rt.                                    0                         ``07_routed_signoff.rst``
R9   80a0ccc  sign-off    -0.309  -1.812  +0.079            0    67,979   0.759       ``07_routed_signoff.rst`` (no antenna repair)
R9   d270381  flow extr.  -0.043                                                      ``08_correlation.rst`` (flow against sign-off)
R10  4a517be  synthesis                                          64,641               ``10_closure_pass.rst``
R10  0622607  clock tree  +0.052  0       +0.101                          0.799       ``10_closure_pass.rst``
R10  e4eb422  global rt.  -0.005  -0.008  +0.119  75                      0.838       ``10_closure_pass.rst``
R10  e4eb422  detail rt.                          0         0                         ``10_closure_pass.rst``
R10  ce87e82  flow extr.  +0.152          +0.093                          0.842       ``10_closure_pass.rst`` (final, kit rules)
R10  ce87e82  sign-off    +0.152  0       +0.092            0    78,259   0.795       ``10_closure_pass.rst`` (antenna stage, not ECO)
R11  e45b808  flow extr.  +0.149          +0.093                          0.842       ``11_eco_closure.rst`` (ECO, kit rules)
R11  e45b808  sign-off    +0.149  0       +0.092            0    78,263   0.795       ``11_eco_closure.rst``
R12  ab700ad  sign-off    +0.149  0       +0.092            0    78,263   0.795       ``12_clean_rebuild.rst`` (empty build folder)
R13  eaf6dc5  global rt.  -0.005  -0.008  +0.119  75                      0.839       ``13_release11_trials.rst`` (1.0 flow rebuilt)
R13  eaf6dc5  sign-off    +0.149          +0.092                                      ``13_release11_trials.rst`` (timing group only)
R13  f341ca9  global rt.  -1.213          +0.124  90                                  ``13_release11_trials.rst`` (1.1 tree on 1.0 floorplan)
R13  f341ca9  global rt.  -1.222          +0.094  0                                   ``13_release11_trials.rst`` (1.1 tree and floorplan)
R14  427ada6  placement   -0.078                                          0.791       ``14_release11_pass.rst``
R14  427ada6  clock tree  +0.054  0       +0.127                                      ``14_release11_pass.rst``
R14  427ada6  global rt.  +0.052  0       +0.108  0                       0.855       ``14_release11_pass.rst``
R14  427ada6  detail rt.                          0         0                         ``14_release11_pass.rst``
R14  427ada6  sign-off    +0.227  0       +0.050            0    80,065   0.811       ``14_release11_pass.rst`` (record fails on cell area)
R15  eda9ee0  placement   +0.012                                          0.794       ``15_ring_reset_repair.rst``
R15  eda9ee0  clock tree  -0.008  0       +0.132                                      ``15_ring_reset_repair.rst``
R15  eda9ee0  global rt.  +0.046  0       +0.128  0                       0.865       ``15_ring_reset_repair.rst``
R15  eda9ee0  detail rt.                          0         0                         ``15_ring_reset_repair.rst``
R15  9806828  sign-off    +0.312  0       +0.102            0    80,834   0.822       ``15_ring_reset_repair.rst`` (one open net, five exceptions)
R16  22bd372  mutants                                                                 ``16_mutant_survivors.rst``
R17  a1a1fa1  sign-off    +0.312  0       +0.102            0    80,834   0.822       ``17_release11_run.rst`` (release 1.1, clean checkout)
R18  a1a1fa1  clock tree  +0.029  0       +0.108                                      ``18_sample_skew_limit.rst`` (trial 1, tap rule, not landed)
R18  a1a1fa1  global rt.  -0.807  -0.881  +0.117  0                       0.862       ``18_sample_skew_limit.rst`` (trial 1)
R18  a1a1fa1  clock tree  +0.046  0       +0.110                                      ``18_sample_skew_limit.rst`` (trial 2, wire estimate, not landed)
R18  a1a1fa1  global rt.  +0.028  0       +0.119  0                       0.860       ``18_sample_skew_limit.rst`` (trial 2)
R19  31182d8  placement   +0.005                                          0.788       ``19_held_command_repair.rst``
R19  31182d8  clock tree  +0.053  0       +0.111                                      ``19_held_command_repair.rst``
R19  31182d8  global rt.  +0.053  0       +0.101  0                       0.856       ``19_held_command_repair.rst``
R19  31182d8  detail rt.                          0         0                         ``19_held_command_repair.rst``
R19  31182d8  sign-off    +0.359  0       +0.062            0    79,126   0.812       ``19_held_command_repair.rst`` (slew and sample skew fail)
R19  31182d8  ECO trial   +0.345          +0.070                                      ``19_held_command_repair.rst`` (ECO change of 81286c0, flow extr.)
R19  81286c0  sign-off    +0.362  0       +0.063            0    79,103   0.812       ``19_held_command_repair.rst`` (signed off)
R20  81286c0  sign-off    +0.362  0       +0.063            0    79,103   0.812       ``20_clean_signoff.rst`` (clean checkout, signed off)
R20  5541cbd  bench swp.                                                            ``20_clean_signoff.rst`` (bench of 15b34b8, 310 of 312 runs)
R20  15b34b8  sign-off    +0.362  0       +0.063            0    79,103   0.812       ``20_clean_signoff.rst`` (clean checkout, signed off)
===  =======  ==========  ======  ======  ======  ========  ===  =======  ==========  ==================================================
