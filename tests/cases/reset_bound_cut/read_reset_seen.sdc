# ----------------------------------------------------------------------------
# read_reset_seen.sdc  Read side reset-seen bound cut to 0.05 ns
# ----------------------------------------------------------------------------

# Appended to the functional constraints. Of two bounds on the same path the
# timer keeps the tighter one.
set_max_delay -ignore_clock_latency 0.05 \
    -from [get_ports rst_sample_n] -to [get_pins u_fifo/u_read_reset/u_pending_sync/chain?0?*/D]
