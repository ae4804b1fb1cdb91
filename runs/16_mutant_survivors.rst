.. ----------------------------------------------------------------------------
.. 16_mutant_survivors.rst  Surviving mutants answered by the bench
.. ----------------------------------------------------------------------------

========================
R16: Surviving Mutants
========================

1 Setup
=======

Sign-off's mutant check passed its bars at commit 2577fb7 with eight
survivors. Each was taken against the RTL and the two specifications, and
where a port behaviour that they state differs under the mutant, a check was
added to ``test=resets``. The design was not changed. The check was then
repeated at commit 22bd372 with

::

   signoff run signoff/tonopah_src.toml --only mutants -j 3 --out build/signoff/mutants

and drew the same 50 mutants as the run at 2577fb7, whose ``mutants.csv``
gives the first counts below, since no RTL expression changed.

2 Result
========

The counts of both runs are listed below. Equivalent mutants are those that
sign-off replaced after a proof, and the share is of the 30 and 20 drawn,
against bars of 85% and 70%.

=======  =======  ======  ==========  ========  =====
Commit   Draw     Caught  Equivalent  Survived  Share
=======  =======  ======  ==========  ========  =====
2577fb7  all      26      4           4         86.7%
2577fb7  control  16      1           4         80.0%
22bd372  all      27      4           3         90.0%
22bd372  control  17      1           3         85.0%
=======  =======  ======  ==========  ========  =====

The six survivors left cannot change a port, for the reasons of section 4.
The bench still passes every run on the RTL, in 1.9 s of simulation for all
nine runs.

3 Survivors Caught
==================

Mutant 26 holds the test enable of the output clock gate at 1, so the read
side of the FIFO is clocked while the output domain is stopped or coming out
of reset. After ``rst_out_n`` the read side then takes the write side's clear
acknowledge before its gate opens, its reset-pending flop falls two clocks
early, and the write side resumes two ``clk_out`` periods early. The block
specification (section 4.4) puts that synchronizer on the gated clock, so the
first gated edge is the fifth ``clk_out`` edge after the release, the
pending flop falls at the seventh at the earliest, and no word written into
its last FIFO lane before the third ``clk_sample`` edge after that may be
delivered. The new task ``output_reset_resume`` checks the first word after
a reset at D = 2 and r = 1, where a word completes every second clock, with
the seventh edge placed 1 to 7 ns after a ``clk_sample`` edge. The mutant
lets one more word through::

   BENCH FAIL at 96637.300 ns: word 249 delivered after rst_out_n was written 1 clocks before the write side could resume

Over seeds 1 to 25 of ``test=resets``, the first word was written one or two
clocks after that edge on the unmutated design and one or two clocks before
it under the mutant, which failed with every seed.

Mutant 100 removes the reset of ``ring_out_data``. The interface
specification (section 4.1) keeps both ring outputs low while the ring
domain is in reset. The existing mid-frame reset cut a read of ``ID`` at a
random bit, and with seed 1 that bit was 0. The new task
``ring_reset_in_ones`` cuts a frame of ones for the next node in its data
field and checks both outputs 1 ns after ``rst_ring_n`` asserts::

   BENCH FAIL at 115869.070 ns: ring outputs still high 1 ns after rst_ring_n asserted in a frame

Over seeds 1 to 25 the mutant failed every time, at this check or at the
older one.

4 Equivalent Survivors
======================

Mutant 4 holds ``dirty_next`` of cascade stage 2 at 1. The stage then writes
its write register again at each of its write clocks with the address and
word that the bank already holds, and every stage 2 slot takes its newest
word from that register, which holds the same word until it has been
forwarded, so no lane value changes.

Mutant 8 sets bit 5 of the ring node's data shift register at gated edges
outside a frame. That register is read only as write data at the gated edge
after bit 47, and every one of its bits is shifted in at the in-frame edges
just before that edge.

Mutant 31 removes the reset of the Farrow read pointer. After
``rst_sample_n`` the sample domain stays stopped until a ring restart, and
the flush at the first gated edge of every restart clears the pointer before
any output is emitted.

Mutant 94 reads the bank of the newest word even while that word waits in
the write register. The rotation replaces that bank's word with the
forwarded one, so the read reaches no lane, and its data is only unknown
when it meets the word's own write.

Mutant 103 removes the reset of the engine's ``job_half``. It is loaded at
every tick together with ``job_valid``, and its only uses, the bank read
address and the odd flag that travels with the slot, act only where that
valid bit is set.

Mutant 104 makes bank 5 read at every tick. The rotation takes a bank's word
only for a slot that requested it, so the extra reads reach no lane.

5 Not Checked
=============

Sign-off's gate-level check ran every case on the synthesized netlist from
three random starts and from all ones, and all passed. That netlist came
from the layout run in progress, synthesized after the last RTL change
(cad5415). The final netlist was not simulated, because no final database
was at hand, so the gate-level check as a whole reported an error on that
item.
