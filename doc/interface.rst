.. ----------------------------------------------------------------------------
.. interface.rst  Tonopah-SRC ports, ring frames and registers
.. ----------------------------------------------------------------------------

====================================
Tonopah-SRC Interface Specification
====================================

1 Ports
=======

The block's ports are listed below by edge. Every input is sampled and every
output is driven by a register on the rising edge of the domain's clock,
except the clocks, the resets and the scan controls.

=====  ===================  ====  =====  ========  ==================================
Edge   Port                 Dir   Width  Domain    Function
=====  ===================  ====  =====  ========  ==================================
west   ``clk_sample``       in    1      sample    sample clock, 82.5 MHz
west   ``rst_sample_n``     in    1      sample    reset, active low, asynchronous
west   ``smp_data``         in    56     sample    four samples, lane n at 14n+13:14n
west   ``smp_valid``        in    1      sample    ``smp_data`` holds four samples
west   ``smp_stop_req``     in    1      sample    stop request from the converter
west   ``smp_stop_ack``     out   1      sample    sample domain stopped
east   ``clk_out``          in    1      output    output clock, 62.5 MHz
east   ``rst_out_n``        in    1      output    reset, active low, asynchronous
east   ``out_data``         out   64     output    four samples, sample 0 in 15:0
east   ``out_valid``        out   1      output    ``out_data`` holds a word
east   ``out_ready``        in    1      output    the capture memory takes the word
north  ``clk_ring``         in    1      ring      ring clock, 20 MHz
north  ``rst_ring_n``       in    1      ring      reset, active low, asynchronous
north  ``ring_in_data``     in    1      ring      frame bits from the previous node
north  ``ring_in_frame``    in    1      ring      frame marker from the previous node
north  ``ring_out_data``    out   1      ring      frame bits to the next node
north  ``ring_out_frame``   out   1      ring      frame marker to the next node
north  ``ring_stop_req``    in    1      ring      stop request for the ring domain
north  ``ring_stop_ack``    out   1      ring      ring domain stopped
south  ``test_mode``        in    1      static    1 in scan modes
south  ``scan_en``          in    1      static    1 while shifting
south  ``scan_in``          in    10     scan      chain inputs
south  ``scan_out``         out   10     scan      chain outputs
=====  ===================  ====  =====  ========  ==================================

The port budgets in ``func`` are given below. They count from the mean
arrival of the domain's clock at its registers. Inputs are driven by
``sky130_fd_sc_hd__buf_4`` and outputs carry 10 fF.

====================================================  =========  =========
Ports                                                 Min (ns)   Max (ns)
====================================================  =========  =========
``smp_data``, ``smp_valid``, ``smp_stop_req`` (in)    0.6        5.4
``smp_stop_ack`` (out)                                0.5        8.0
``out_data``, ``out_valid`` (out)                     0.5        8.0
``out_ready`` (in)                                    0.0        8.0
``ring_*`` (in and out)                               0.0        20.0
``scan_*`` (in and out)                               0          25% of period
====================================================  =========  =========

In ``shift`` every port is budgeted at 25% of the 40 ns period.

2 West Port
===========

A word is accepted on a rising edge of ``clk_sample`` with ``smp_valid`` high
while the sample domain runs. While it is stopped or in reset, ``smp_valid`` is
ignored and no word is accepted.

The stop handshake is a four-phase level protocol on ``clk_sample``:

1. The converter raises ``smp_stop_req`` and keeps it high.
2. It waits for ``smp_stop_ack`` high while ``smp_stop_req`` is high, sampled
   on an edge after the one that launched the request. The gate is closed from
   then on, and the clock may stop or carry runt pulses.
3. It restores a stable clock and then lowers ``smp_stop_req``.
4. ``smp_stop_ack`` falls at an edge where ``smp_stop_req`` is low and no ring
   stop is in force. The first word accepted is the one presented at the
   second rising edge after ``smp_stop_ack`` falls.

``smp_stop_ack`` is also high while the ring holds the domain stopped and after
a reset, until the ring's restart command. A request raised while the
acknowledge is already high is served at once: the acknowledge stays high and
the gate stays closed.

3 East Port
===========

A word is transferred on a rising edge of ``clk_out`` with ``out_valid`` and
``out_ready`` both high. ``out_valid`` and ``out_data`` come from registers,
and ``out_data`` holds its word until it is transferred. ``out_valid`` falls
without a transfer in two cases: the output domain is stopped by the ring (the
word is presented again after the restart), or either FIFO side is reset (the
word is lost). The words delivered are the model's words of each segment, in
order, with whole-word gaps only where the flush table of the block
specification (section 4.3) allows one.

4 Control Ring
==============

4.1 Frames
----------

A frame is 48 bits, sent one bit per ``clk_ring`` cycle with
``ring_in_frame`` high for all 48 cycles. Bit 0 is sent first. Frames are
separated by at least two cycles with the frame marker low. The fields are
listed below.

==========  ==========  ================================================
Bits        Field       Meaning
==========  ==========  ================================================
7:0         ``HOP``     node count; the frame is taken where it arrives
                        as zero
8           ``WRITE``   1 for a write, 0 for a read
15:9        ``ADDR``    register address
47:16       ``DATA``    write data, or read data filled in by the node
==========  ==========  ================================================

Each node forwards ``ring_in_data`` and ``ring_in_frame`` to
``ring_out_data`` and ``ring_out_frame`` one ``clk_ring`` cycle later, with
``HOP`` decremented by one (modulo 256). Outside frames ``ring_out_data`` is
low. A frame that arrives with ``HOP``
zero is taken: it leaves with ``HOP`` 255, a read leaves with ``DATA``
replaced by the register's value at the time bit 15 arrives, and a write takes
effect after bit 47 arrives, with ``DATA`` forwarded unchanged. While the ring
domain is stopped or in reset, ``ring_out_frame`` and ``ring_out_data`` are
low and arriving frames are lost. A frame whose bit 47 arrives at the last
gated edge n of a ring stop (Block Specification, section 4.1) is forwarded
whole, and a write that the node takes from it takes effect at the first gated
edge after the restart. Both outputs fall at edge n + 1. A frame cut by a ring
stop or by ``rst_ring_n`` is neither forwarded nor taken from the cut on. When
the domain opens, after a stop or after ``rst_ring_n``, with ``ring_stop_ack``
falling at edge A, a frame whose marker was low at edge A + 1 is handled as
usual, so the first frame handled may start at A + 2. A frame whose marker was
already high at A + 1 is neither forwarded nor taken. A frame that arrives
shorter than 48 bits is forwarded as it arrives and has no effect, because a
write takes effect only once all 48 bits have arrived.

The ring stop handshake on ``ring_stop_req`` and ``ring_stop_ack`` follows
the west port's protocol on ``clk_ring``.

4.2 Registers
-------------

The registers are listed below. Addresses and bits not listed read as zero,
and writes to them are ignored.

======  ============  ====  ==============  =======================================
Addr    Name          Type  Reset           Content
======  ============  ====  ==============  =======================================
0x00    ``ID``        RO    0x5352_4331     block identifier
0x01    ``CONTROL``   RW    0x0000_0000     2:0 ``DECIM``, D = 2^(DECIM+1)
0x02    ``STEP``      RW    0x4000_0000     Farrow step 1/r, unsigned 2.30
0x03    ``COMMAND``   WO    none            0 ``SMP_STOP``, 1 ``SMP_RESTART``,
                                            2 ``OUT_STOP``, 3 ``OUT_RESTART``;
                                            reads as zero
0x04    ``STATUS``    RO    see below       0 ``SMP_STOPPED``, 1 ``OUT_STOPPED``,
                                            2 ``SMP_BUSY``, 3 ``OUT_BUSY``
0x05    ``DISCARD``   RO    0               15:0 words dropped while the output
                                            domain was stopped or in reset
0x06    ``OVERFLOW``  RO    0               15:0 words dropped with the FIFO full
======  ============  ====  ==============  =======================================

A ``DECIM`` value of 7 acts as 6 (D = 128). A ``STEP`` write below
0x4000_0000 stores 0x4000_0000 and one above 0x8000_0000 stores 0x8000_0000.
``SMP_STOPPED`` and ``OUT_STOPPED`` are the domains' acknowledges, read
through synchronizers. ``SMP_BUSY`` and ``OUT_BUSY`` are high from a command
write until its acknowledge has returned and fallen. ``DISCARD`` and
``OVERFLOW`` count modulo 2^16 and are cleared only by ``rst_sample_n``.
Across a sample reset they read as zero, from no later than the ring's first
sight of the cleared bits until at most six ring clocks after the third gated
``clk_sample`` edge that follows the domain's restart, so a read returns the
old count or zero (Block Specification, section 4.4).

5 Requests That Meet
====================

The outcome of each case in which two requests meet on one resource is given
below.

=====================================================  ===========================================
Case                                                   Outcome
=====================================================  ===========================================
West stop request and ring stop command together       The domain stops once. It restarts only
                                                       when both have been withdrawn (request low
                                                       and a ring restart committed), in either
                                                       order.
West restart while a ring stop is in force             The acknowledge stays high; the domain
                                                       stays stopped until the ring restart.
Ring restart while ``smp_stop_req`` is high            Committed after ``smp_stop_req`` falls;
                                                       ``DECIM`` and ``STEP`` are loaded then, and
                                                       the domain restarts at once.
Ring command captured, then ``smp_stop_req`` rising    The capture is void. After the request
before its commit                                      falls the command is captured again and
                                                       committed. One that a ring reset cleared
                                                       meanwhile has no effect, and a command
                                                       written after that reset commits with its
                                                       own kind and configuration (Block
                                                       Specification, section 4.2).
Ring command while its target is restarting            A stop is committed and the controller
(OPENING or FIRST)                                     closes the gate in the next CLOSING step;
                                                       a restart to a running domain changes
                                                       nothing but its flag.
Ring command while a command to the same domain        The new command is ignored (``*_BUSY``
is in flight                                           is set); the order is that of the writes.
Stop and restart bits of one domain in one write       Neither is issued.
Output stop with a word presented                      ``out_valid`` falls; the same word is
                                                       presented again after the restart.
Reset of one domain while another is stopped           The stopped domain stays stopped; only the
                                                       reset domain's state and the FIFO (for
                                                       sample or output resets) are cleared.
FIFO full during an output stop                        Words are dropped and counted in
                                                       ``DISCARD``; ``OVERFLOW`` is not counted
                                                       while the output is stopped.
Configuration write during a restart command           Ignored while ``SMP_BUSY`` is high; the
                                                       command loads the values written before it.
Ring reset during a command                            The request drops; an uncommitted command
                                                       has no effect, a committed one stands.
                                                       A command commits with its own kind and
                                                       configuration if the reset reaches the
                                                       target after the edge following its
                                                       capture, and has no effect otherwise
                                                       (Block Specification, section 4.2).
``rst_sample_n`` during a west stop                    The domain stays stopped; the acknowledge
                                                       stays high until a ring restart after
                                                       ``smp_stop_req`` has fallen.
Read and write of one register in adjacent frames      In arrival order.
=====================================================  ===========================================
