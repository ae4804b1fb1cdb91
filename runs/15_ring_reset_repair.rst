.. ----------------------------------------------------------------------------
.. 15_ring_reset_repair.rst  Ring, command and count repairs, new layout
.. ----------------------------------------------------------------------------

================================================
R15: Ring, Command and Count Repairs, New Layout
================================================

1 Failing Cases
===============

Four cases at the ports failed on the RTL of release 1.0 and of R14, and one
bound of the constraints had never been timed. Each case below became a test
that failed on that RTL before the change and passes after it.

====================  ==============================================  ========================================================
Test                  Case                                            On the RTL before the change
====================  ==============================================  ========================================================
``test=ring_open``    frame with bit 0 at the second or third ring    ``ring_out_frame 0, expected 1 (bit 0)``; all 8 first
                      edge after ``ring_stop_ack`` falls, after a     frames lost, every write lost
                      ring stop and after ``rst_ring_n``
``test=ring_close``   ``ring_stop_req`` first sampled with bit 47 of  ``ring_out_frame 0, expected 1 (bit 47)``
                      a ``CONTROL``, ``STEP`` or ``COMMAND`` write
``test=ring_reset``   ``rst_ring_n`` swept across the commit of a     ``STATUS 00000002 after a ring reset 36.3 ns into an
                      restart to a running output or sample domain,   output restart of the running domain``; the sample
                      and of a restart to the stopped sample domain   sweep alone failed from 36.3 to 52.3 ns
                      after new ``CONTROL`` and ``STEP`` writes
``count-reset``       ``DISCARD`` or ``OVERFLOW`` read while          ``5 of 77 reads neither 170 nor 0`` (read as 218, 9,
                      ``rst_sample_n`` clears the Gray bits, one by   15, 186 and 1, with the reset 102 to 106 ns before
                      one within 10 ns, swept against bit 15          bit 15)
====================  ==============================================  ========================================================

``count-reset`` is a bench of its own (``tests/count_reset``, in CI), since
it forces the Gray bits inside the design, which the sign-off bench may not
do. It runs on RTL alone.

2 Causes and Changes
====================

The ring node took the flush of the first gated edge as a clear, which set
its marker history high and ignored the bit, so a frame that started at
that edge or the next never met the start condition. The same clear at the
last gated edge before a stop dropped bit 47. The node now registers the
marker of each edge, and its two outputs, on the free-running ring clock.
The first gated edge starts a frame when the marker of the edge before was
low, the last gated edge handles its bit like any other, and the outputs
load zero at every edge that the gate suppresses.

The controllers judged a command still present from their two-flop
synchronizer, which shows a request for two more clocks after a ring reset
has cleared it, and took the command kind, ``DECIM`` and ``STEP`` from the
ring at the commit, where the same reset had left zero. The target now
captures them at the first edge that sees the request and commits three
clocks later only if the synchronizer's first flop still sampled the request
at the edge after the capture. A command is therefore committed one clock
later than before (Block Specification, section 4.2).

``DISCARD`` and ``OVERFLOW`` cleared many Gray bits at once into per-bit
synchronizers. ``rst_sample_n`` now also sets a count reset flag, which the
ring reads through a two-flop synchronizer against three flops for the
counts, and both counts read as zero while the ring sees the flag and for
three ring clocks after (Block Specification, section 4.4).

The reset paths through the flops' set and clear arcs are bounded in the
constraints and timed by ``make reset-paths`` with those arcs enabled.
With the arcs left off, as in the flow and in sign-off, every bound reports
no path.
