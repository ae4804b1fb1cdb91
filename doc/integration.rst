.. ----------------------------------------------------------------------------
.. integration.rst  Notes for the chip integration of tonopah_src
.. ----------------------------------------------------------------------------

==================================
Tonopah-SRC Integration Notes
==================================

1 Placement on the Chip
=======================

The chip carries one ``tonopah_src`` per channel. The converter's interleave
merge abuts the west edge and the capture memory the east edge. The register
ring enters and leaves on the north edge, in the west half, so the two
instances can be chained with short wires. Scan ports are on the south edge.

2 Pin Order
===========

The pin order for both neighbors is kept in ``flow/pin_order.tcl``, and every
port is placed on its edge by that file. The spans and layers are listed
below. West and east pins are listed south to north, north and south pins
west to east.

=====  =======  ==================  ============================================
Edge   Layer    Span (um)           Order
=====  =======  ==================  ============================================
west   met3     594 to 852          ``rst_sample_n``, ``smp_stop_req``,
                                    ``smp_stop_ack``, ``smp_valid``,
                                    ``smp_data[0..27]``, ``clk_sample``,
                                    ``smp_data[28..55]``
east   met3     594 to 852          ``out_ready``, ``out_valid``,
                                    ``rst_out_n``, ``out_data[0..31]``,
                                    ``clk_out``, ``out_data[32..63]``
north  met2     200 to 480          ``ring_in_data``, ``ring_in_frame``,
                                    ``ring_stop_req``, ``rst_ring_n``,
                                    ``clk_ring``, ``ring_stop_ack``,
                                    ``ring_out_frame``, ``ring_out_data``
south  met2     60 to 2,800         ``test_mode``, ``scan_en``, then each
                                    chain's ``scan_in`` and ``scan_out``:
                                    9, 0 to 7, 8
=====  =======  ==================  ============================================

The spans sit level with the central channel of the bank array, so the west
bus meets the front end and the east bus the FIFO read side. Pins are at
least 2 um apart.

3 Power
=======

The block's supply pins ``VDD`` and ``VSS`` are its met4 straps. The chip's
met5 grid must strap to them across the whole block. The block draws nothing
on met5 and routes no signal above met4, so met5 is free over it.

4 Clocks and Resets
===================

Each clock is asynchronous to the others, and each domain's reset is
asynchronous at assertion and released inside the block. A neighbor that
stops a clock must first complete the stop handshake of the interface
specification (section 2 for the west port, section 4.1 for the ring).

The sample domain stays stopped after ``rst_sample_n`` until the ring sends a
restart command, which also loads ``DECIM`` and ``STEP``. The chip's start-up
sequence must therefore write both registers and then issue
``COMMAND.SMP_RESTART``.

In a two-state simulation every flip-flop starts at zero, and a reset that is
held low from time zero gives no edge. The ring registers sit behind their
domain's closed clock gate during reset, so they keep the zero start instead
of their reset values. A chip-level bench must drive each reset high and then
low after time zero.

5 Ring Position
===============

A frame reaches the nth node of the chain with ``HOP`` decreased by n - 1, so
the first instance on the chain is addressed with ``HOP`` 0 and the second
with ``HOP`` 1. Each node adds one ``clk_ring`` cycle of delay.
