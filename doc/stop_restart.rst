.. ----------------------------------------------------------------------------
.. stop_restart.rst  Stop and restart test of tonopah_src and its result
.. ----------------------------------------------------------------------------

===================================
Tonopah-SRC Stop and Restart Test
===================================

1 Test
======

Tonopah-SRC has three clock domains, each of which stops and restarts on its
own: the sample domain through the west port's handshake or a ring command,
the output domain through ring commands, and the ring domain through its own
handshake on the north edge. The stop and restart test drives these events
while samples stream through the block and checks every word that leaves it.
The specification requires at least 40 randomized stop and restart events
across the three domains in under 50,000 sample clocks, checked against the
reference model, with no sample lost, duplicated or corrupted outside the
flush that each restart documents.

The test is the run ``test=stops`` of the self-checking testbench
(``tb/tonopah_src_tb.sv``). The sign-off tool runs it on RTL and on the
synthesized and final netlists. The run's figures ``stop_events`` and
``stop_cycles`` are held to the specification's limits by the sign-off
goals.

2 Checks
========

The testbench carries its own model of the block
(``tb/src_reference_model_pkg.sv``), which ``test=settings`` checks word for
word against the vectors of the Python reference model in ``tests/cases/``.
Every restart of the sample domain opens a segment of the stream with the
configuration that the restart loaded, and the model gives the words of each
segment from the samples that the west port accepted in it. The checks are
listed below.

===================================  ===================================================
Check                                Failure
===================================  ===================================================
Stream                               A delivered word is not the next word of the
                                     current or a later segment's model stream, so a
                                     corrupted or repeated word fails.
Gaps                                 Words are skipped outside a window that the flush
                                     table of the Block Specification (section 4.3)
                                     allows: an output stop, the 24 words or 3 us after
                                     an output restart or an output reset, and every
                                     unread word at a sample or output reset.
Completeness                         A segment ends by a stop without having delivered
                                     every word that its model completed at least
                                     48 + 8D sample clocks before the stop.
Drop counters                        ``DISCARD`` plus ``OVERFLOW`` does not account for
                                     the words missing in gaps, less the up to 16 words
                                     that each output-side reset may lose unread.
West handshake                       ``smp_stop_ack`` falls at an edge with
                                     ``smp_stop_req`` high, is low during
                                     ``rst_sample_n``, is unknown, or lets the domain
                                     restart after a reset without a ring restart.
East port                            ``out_valid`` is high while the output domain is
                                     stopped or in reset, ``out_data`` changes while a
                                     word is held, or a withdrawn word returns changed.
Ring                                 ``ring_stop_ack`` breaks the handshake, a ring
                                     output is high while the ring is stopped, or a
                                     register read after a ring stop or reset differs
                                     from what was written.
Progress                             At the end, the last segment has not delivered all
                                     of its model words within 96 + 10D sample clocks.
===================================  ===================================================

A run passes only when none of these fails and its last line is
``BENCH PASS``. The first failure ends the run.

3 Events
========

3.1 Seed and Count
------------------

The run's arguments give no seed, so the testbench takes seed 1 and seeds
its random draws from it. The simulator's own random starts in the
gate-level runs fill registers and memories but do not change these draws,
so every run of one testbench has the same sequence of events. The clock
count starts after the first restart and 200 to 300 clocks of traffic, and
ends when the final progress and counter checks are done. It is the elapsed
time in sample clock periods, halted and disturbed clocks included. The west
source presents a word with ``smp_valid`` on 90% of the clocks.

3.2 Fixed Events
----------------

The run begins with a fixed sequence of 35 events that covers the cases of
the interface specification in which requests meet. They are listed below
in order.

==========================================================  ========  =====
Event                                                       Domain    Count
==========================================================  ========  =====
West stop with ``clk_sample`` halted and ``rst_sample_n``   sample    1
pulsed inside, restarted by a ring command
The same with runt pulses on ``clk_sample``                 sample    1
Ring output stop with ``clk_out`` halted and ``rst_out_n``  output    1
pulsed inside
The same with runt pulses on ``clk_out``                    output    1
Ring stop with ``clk_ring`` halted and ``rst_ring_n``       ring      1
pulsed inside
Ring stop with runt pulses, a lost frame and                ring      1
``rst_ring_n`` pulsed inside
West stop with a ``CONTROL`` write inside, then a ring      sample    2
stop and restart that loads it
Ring stop and restart, then nine more, each with a west     sample    19
request 6 clocks before to 2 clocks after the
acknowledge falls (4 of 9 served at once)
Ring stop, then a west request, with the ring restart       sample    4
waiting for the request to fall (runt pulses, then halted
clock)
West request, then a ring stop, which stops the domain      sample    2
once
Ring output restart while ``clk_out`` is halted             output    1
Ring output stop while ``out_ready`` holds a word           output    1
Total                                                                 35
==========================================================  ========  =====

3.3 Random Events
-----------------

After the fixed sequence, events of nine kinds are drawn, with 20 to 150
sample clocks of traffic between them, until the count reaches 64. Each kind
is chosen by one draw from ten values, two of which select the west stop with
``clk_sample`` running. That kind is drawn with a probability of 0.2 and each
of the other eight with 0.1. The kinds and the number of each drawn at seed 1
are listed below. Every kind was drawn at least once.

====================================================  ========  ======  ======
Kind                                                  Domain    Drawn   Events
====================================================  ========  ======  ======
West stop with ``clk_sample`` running, 1 to 40        sample    6       6
clocks
West stop with ``clk_sample`` halted                  sample    2       2
West stop with runt pulses on ``clk_sample``          sample    4       4
Ring stop and restart with a new setting              sample    2       2
Ring output stop with ``clk_out`` running             output    5       5
Ring output stop with ``clk_out`` halted              output    2       2
Ring stop with a lost frame                           ring      3       3
Ring stop with runt pulses on ``clk_ring``            ring      3       3
West stop and ring stop together, both clocks         both      1       2
halted
Total                                                           28      29
====================================================  ========  ======  ======

3.4 Events by Domain
--------------------

The events of the run are listed below by domain and by what requested
them. Six of them carry a reset of their own domain inside the stop: two
each of ``rst_sample_n``, ``rst_out_n`` and ``rst_ring_n``.

=======  ===============================  =====  ======  =====
Domain   Requested by                     Fixed  Random  Total
=======  ===============================  =====  ======  =====
sample   west port (``smp_stop_req``)     15     13      28
sample   ring command                     14     2       16
output   ring command                     4      7       11
ring     north port (``ring_stop_req``)   2      7       9
Total                                     35     29      64
=======  ===============================  =====  ======  =====

4 Results
=========

The run's results are listed below. Clocks are sample clocks, delivered
counts the words that reached the east port, and gaps counts the words that
the testbench accepted as missing. The R11 rows are the sign-off run of R11
(``make signoff`` at commit e45b808), and the R10 rows that of R10 (commit
ce87e82), both with the event kind drawn once as described in section 3.3.
Their gate-level runs simulate the synthesized and final netlists with
cells without delay from three random starts and from all ones. The row of
commit b05f08c is a run of ``signoff run signoff/tonopah_src.toml --only
lock,design,bench`` on the same RTL with the same draw. The R9 rows were made
before the single draw, with the repeated draw of section 5, and so cover a
different sequence of random events. They are the sign-off run of R9 (commit
80a0ccc), with the same gate-level starts, and a rerun of ``signoff run
signoff/tonopah_src.toml --only design,bench`` on the RTL of the same commit.

=================================  ========  ======  ======  =======  ========  =========  =====  ======
Design                             Draw      Starts  Events  Clocks   Segments  Delivered  Gaps   Result
=================================  ========  ======  ======  =======  ========  =========  =====  ======
RTL, R11                           single    1       64      40,421   37        4,314      1,080  pass
Synthesized netlist, R11           single    4       64      40,421   37        4,314      1,080  pass
Final netlist, R11                 single    4       64      40,421   37        4,314      1,080  pass
RTL, R10                           single    1       64      40,421   37        4,314      1,080  pass
Synthesized netlist, R10           single    4       64      40,421   37        4,314      1,080  pass
Final netlist, R10                 single    4       64      40,421   37        4,314      1,080  pass
RTL, b05f08c                       single    1       64      40,421   37        4,314      1,080  pass
RTL, R9                            repeated  1       64      31,375   36        4,491      695    pass
RTL, R9, ``--only design,bench``   repeated  1       64      31,375   36        4,491      695    pass
Synthesized netlist, R9            repeated  4       64      31,375   36        4,491      695    pass
Final netlist, R9                  repeated  4       64      31,375   36        4,491      695    pass
=================================  ========  ======  ======  =======  ========  =========  =====  ======

Each gate-level run of R11 and R10 covered the same 64 events in the same 40,421
sample clocks as the RTL run, none fewer, and every start gave the same
figures. The same held in R9, with 64 events in 31,375 clocks at every
level. The CI run of commit 497b221, with
``--only lock,design,bench,coverage,mutants``, also gave 64 events in
40,421 clocks on RTL.

The words in gaps are the words that the flush table allows to be lost:
partly filled words at sample stops and resets, words dropped and counted
while the output domain was stopped, and unread FIFO words at resets. Each
was accepted only inside its window. The single draw gives 11 output stops
where the repeated draw gave 6, and the run is 9,046 sample clocks longer.
The testbench with the repeated draw, run on the RTL of commit b05f08c,
gives the figures of the R9 rows exactly, so the difference comes from the
draw alone.

The run's own lines are the same in the RTL run and in every gate-level run
of R11 and R10:

::

   test=stops seed=1 sample period 12121 ps
   ring restart window: acknowledge fell 16 clocks after the frame, 4 of 9 requests served at once
   FIGURE stop_events 64
   FIGURE stop_cycles 40421
   37 segments, 4314 words delivered, 1080 missing in gaps, 505.9 us simulated
   BENCH PASS

The test passes the specification's limits on RTL and on the synthesized and
final netlists of R11, the signed-off run: 64 events against at least 40, in
40,421 sample clocks against under 50,000.

5 Not Covered
=============

The run uses one seed. The gate-level runs simulate no cell or wire delay, so
the crossings are covered by the constraints' bounds, static timing and the
sign-off crossing check, not by these runs. Resets in mid-traffic outside a
stop, and an access in the first cycle after each reset, are covered by
``test=resets`` and are not counted here.

The testbench prints only the total of its events. The split of sections 3.3
and 3.4 was read from a run of the same testbench and RTL at seed 1 with a
print of each drawn kind added. That run, and the run of the testbench with
the repeated draw in section 4, were built with Verilator outside the sign-off
tool and are not kept. The first gave the figures of the single-draw rows
of section 4 exactly.

The testbench draws the event kind into a variable and then selects on that
variable. In the testbench of commit b05f08c and earlier, the draw stood in
the case expression itself, which Verilator evaluates again for each item
that it compares, so each comparison drew a new number. The first kind
was then drawn with a probability of about 0.19 and the last, both domains
together, with about 0.39, and at seed 1 neither the ring stop with a new
setting nor the output stop with ``clk_out`` running was drawn. The R9 rows of
section 4 were made with that repeated draw. No other draw in the testbench
stands in a case or branch condition.
