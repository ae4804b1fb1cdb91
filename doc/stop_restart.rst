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
(``tb/tonopah_src_tb.sv``). A fixed sequence of events comes first, and the
randomized events that the specification counts follow it in the same run.
The sign-off tool runs the test on RTL and on the synthesized and final
netlists. The run's figures ``stop_events`` and ``stop_cycles`` count the
randomized events alone and are held to the specification's limits by the
sign-off goals. The fixed sequence is reported by figures of its own,
``stop_fixed_events`` and ``stop_fixed_cycles``, which no goal holds.

2 Checks
========

The testbench carries its own model of the block
(``tb/src_reference_model_pkg.sv``), which ``test=settings`` checks word for
word against the vectors of the Python reference model in ``tests/cases/``.
Every restart of the sample domain opens a segment of the stream with the
configuration that the restart loaded, and the model gives the words of each
segment from the samples that the west port accepted in it. When a segment
ends by a stop or a reset, the testbench keeps only the words whose FIFO lane
write falls at or before the last gated edge, counted from the accepted words
and clocks that the Block Specification (section 2.8) gives for each output.
The other words were still in the pipeline and are lost. This matters at
D = 8 and above, where the first words of every segment hold start-up
samples near zero and are alike from one segment to the next. The checks are
listed below.

===================================  ===================================================
Check                                Failure
===================================  ===================================================
Stream                               A delivered word is not the next word of the
                                     current or a later segment's model stream, or is
                                     a word that its segment had not written by its
                                     last gated edge, so a corrupted or repeated word
                                     fails.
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
gate-level runs fill registers and memories but do not change these draws.
The port drivers draw from the same sequence on every clock, so RTL with
other timing gives another sequence of events from the same seed. Two RTL
versions were run: that of release 1.0 (commit 3ab7caa) and that of commit
cad5415, which repairs the ring node, the timing of ring commands and the
drop counters across ``rst_sample_n``. The west source presents a word with
``smp_valid`` on 90% of the clocks.

Both clock counts give the elapsed time in sample clock periods, halted and
disturbed clocks included. The count of the fixed sequence starts after the
first restart and 200 to 300 clocks of traffic, and ends with its last
event. The count of the randomized events starts there, at the first draw,
and ends when the final progress and counter checks are done.

3.2 Fixed Events
----------------

The run begins with a fixed sequence of 35 events that covers the cases of
the interface specification in which requests meet. At seed 1 it takes
25,137 sample clocks on the RTL of release 1.0 and 25,050 on that of commit
cad5415. Its events are listed below in order.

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

3.3 Randomized Events
---------------------

After the fixed sequence, events of nine kinds are drawn, with 20 to 150
sample clocks of traffic between them, until 48 randomized events have run.
Each kind is chosen by one draw from ten values, two of which select the
west stop with ``clk_sample`` running. That kind is drawn with a probability
of 0.2 and each of the other eight with 0.1. The last kind of the table
counts two events, one in each domain that it stops. The run prints the
number of draws of each kind, which is listed below for seed 1. Every kind
was drawn at least once on both RTL versions.

====================================================  ========  =======  =======
Kind                                                  Domain    1.0      cad5415
====================================================  ========  =======  =======
West stop with ``clk_sample`` running, 1 to 40        sample    7        8
clocks
West stop with ``clk_sample`` halted                  sample    2        7
West stop with runt pulses on ``clk_sample``          sample    6        1
Ring stop and restart with a new setting              sample    5        5
Ring output stop with ``clk_out`` running             output    7        2
Ring output stop with ``clk_out`` halted              output    6        2
Ring stop with a lost frame                           ring      4        6
Ring stop with runt pulses on ``clk_ring``            ring      5        5
West stop and ring stop together, both clocks         both      3        6
halted
Draws                                                           45       42
Events                                                          48       48
====================================================  ========  =======  =======

3.4 Events by Domain
--------------------

The events of the run at seed 1 are listed below by domain and by what
requested them. Six of the fixed events carry a reset of their own domain
inside the stop: two each of ``rst_sample_n``, ``rst_out_n`` and
``rst_ring_n``. No randomized event carries a reset.

=======  ===============================  =====  ===============  ===============
Domain   Requested by                     Fixed  Randomized, 1.0  Randomized,
                                                                  cad5415
=======  ===============================  =====  ===============  ===============
sample   west port (``smp_stop_req``)     15     18               22
sample   ring command                     14     5                5
output   ring command                     4      13               4
ring     north port (``ring_stop_req``)   2      12               17
Total                                     35     48               48
=======  ===============================  =====  ===============  ===============

4 Results
=========

The run's results at seed 1 are listed below. Each count of events is
followed by the sample clocks that its events took, counted as section 3.1
describes. Delivered counts the words that reached
the east port over the whole run, and gaps counts the words that the
testbench accepted as missing. The first row is ``signoff run
signoff/tonopah_src.toml --only bench`` at commit 0475fd4, whose RTL is that
of release 1.0. The second row is the same testbench on the RTL files of
commit cad5415, built by Verilator with the options of the sign-off tool's
bench. The third row is sign-off's RTL run in run R20, on the RTL of commit
15b34b8, which voids a sample command captured before a west stop. The last
two rows are sign-off's gate-level runs in R20, on the synthesized netlist
and on the final netlist of the R20 layout, each from three random starts
and from all ones, with equal results.

==============================  ==========  ======  =====  ======  ========  =========  =====  ===========
Design                          Randomized  Clocks  Fixed  Clocks  Segments  Delivered  Gaps   Result
==============================  ==========  ======  =====  ======  ========  =========  =====  ===========
RTL of release 1.0              48          27,305  35     25,137  45        5,820      1,733  pass
RTL of commit cad5415           48          19,859  35     25,050  49        5,162      690    pass
RTL of commit 15b34b8           48          19,859  35     25,050  49        5,159      690    pass
Synthesized netlist, R20        48          19,859  35     25,050  49        5,159      690    pass
Final netlist, R20 layout       48          19,859  35     25,050  49        5,159      690    pass
==============================  ==========  ======  =====  ======  ========  =========  =====  ===========

The words in gaps are the words that the flush table allows to be lost:
partly filled words at sample stops and resets, words dropped and counted
while the output domain was stopped, and unread FIFO words at resets. Each
was accepted only inside its window.

The run's own lines on the RTL of release 1.0 are shown below.

::

   test=stops seed=1 sample period 12121 ps
   ring restart window: acknowledge fell 16 clocks after the frame, 4 of 9 requests served at once
   random draws, sample: west run 7, west halted 2, west runt 6, new setting 5
   random draws, output: clock running 7, clock halted 6
   random draws, ring: lost frame 4, runt pulses 5, with a west stop 3
   FIGURE stop_fixed_events 35
   FIGURE stop_fixed_cycles 25137
   FIGURE stop_events 48
   FIGURE stop_cycles 27305
   45 segments, 5820 words delivered, 1733 missing in gaps, 651.6 us simulated
   BENCH PASS

On the RTL of commit cad5415 the acknowledge in the ring restart window
falls 17 clocks after the frame, in keeping with the later commit of ring
commands in that RTL. The test meets the specification's
limits on RTL: 48 randomized events against at least 40, in 27,305 sample
clocks on the RTL of release 1.0 and 19,859 on that of commit cad5415,
against under 50,000. The RTL of commit 15b34b8 draws the same events as
that of commit cad5415 and delivers three words fewer, and the synthesized
and final netlists of R20 give the same figures as the RTL of commit
15b34b8.

5 Not Covered
=============

The sign-off runs use seed 1. Seeds 1 to 20 were also run on RTL with the
testbench of commit f58f24a, which gives the seed 1 figures of section 4,
built as for the second row of section 4. All six runs of the testbench pass
at every seed on both RTL versions. Over seeds 1 to 20 the randomized events
number 48 or 49 and take 14,575 to 27,871 sample clocks on the RTL of release
1.0 and 13,143 to 27,969 on that of commit cad5415. The fixed sequence takes
24,820 to 25,243 sample clocks.

The gate-level runs simulate no cell or wire delay, so the crossings are
covered by the constraints' bounds, static timing and the sign-off crossing
check, not by these runs. Resets in mid-traffic outside a stop, and an
access in the first cycle after each reset, are covered by ``test=resets``
and are not counted here.
