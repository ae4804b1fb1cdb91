# ----------------------------------------------------------------------------
# tonopah_src_reset_arcs.sdc  Reset path bounds through set and clear arcs
# ----------------------------------------------------------------------------

# Read after tonopah_src_func.sdc, whose clock periods it uses, by an analysis
# that enables the timer's asynchronous set and clear arcs (tests/resets).
# With the arcs off, as in the flow and in sign-off, these paths do not exist
# and every bound below would match nothing.

# rst_sample_n sets the write side's reset-pending flop. The read side's
# reset-seen synchronizer must show it within two output clocks of any copy
# that the reset can disturb.
set_max_delay -ignore_clock_latency $output_period \
    -from [get_ports rst_sample_n] -to [get_pins u_fifo/u_read_reset/u_pending_sync/chain?0?*/D]

# rst_out_n sets the read side's reset-pending flop, which the write side must
# see no later than the read pointer that the same reset clears
set_max_delay -ignore_clock_latency $sample_period \
    -from [get_ports rst_out_n] -to [get_pins u_fifo/u_write_reset/u_pending_sync/chain?0?*/D]

# rst_sample_n sets the count reset flag and clears the DISCARD and OVERFLOW
# Gray bits. Both reach the ring's synchronizers within one sample period, so
# the flag is seen no later than the first cleared bit.
set_max_delay -ignore_clock_latency $sample_period \
    -from [get_ports rst_sample_n] \
    -to [get_pins {u_ring_regs/u_count_reset_sync/chain?0?*/D u_ring_regs/g_count_sync*/chain?0?*/D}]

# rst_ring_n clears the command requests. Within half a target period, a ring
# reset that can disturb a target's capture of the command kind, DECIM or STEP
# reaches the request synchronizer before the next edge, which cancels the
# commit.
set_max_delay -ignore_clock_latency [expr {0.5 * $sample_period}] \
    -from [get_ports rst_ring_n] -to [get_pins u_smp_ctrl/g_command?u_request_sync/chain?0?*/D]
set_max_delay -ignore_clock_latency [expr {0.5 * $output_period}] \
    -from [get_ports rst_ring_n] -to [get_pins u_out_ctrl/g_command?u_request_sync/chain?0?*/D]
