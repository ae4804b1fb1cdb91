# ----------------------------------------------------------------------------
# pin_order.tcl  Port order on each edge of tonopah_src
# ----------------------------------------------------------------------------

# Pins on the west and east edges are listed south to north, those on the north
# and south edges west to east. Each list is spread evenly over its edge's span
# in settings.tcl.

# ============================================================================
# West: converter interleave merge
# ============================================================================

# Lane n of the sample bus is smp_data[14n+13:14n]; the clock sits mid-bus
set west_pins {
    rst_sample_n
    smp_stop_req
    smp_stop_ack
    smp_valid
    smp_data[0]
    smp_data[1]
    smp_data[2]
    smp_data[3]
    smp_data[4]
    smp_data[5]
    smp_data[6]
    smp_data[7]
    smp_data[8]
    smp_data[9]
    smp_data[10]
    smp_data[11]
    smp_data[12]
    smp_data[13]
    smp_data[14]
    smp_data[15]
    smp_data[16]
    smp_data[17]
    smp_data[18]
    smp_data[19]
    smp_data[20]
    smp_data[21]
    smp_data[22]
    smp_data[23]
    smp_data[24]
    smp_data[25]
    smp_data[26]
    smp_data[27]
    clk_sample
    smp_data[28]
    smp_data[29]
    smp_data[30]
    smp_data[31]
    smp_data[32]
    smp_data[33]
    smp_data[34]
    smp_data[35]
    smp_data[36]
    smp_data[37]
    smp_data[38]
    smp_data[39]
    smp_data[40]
    smp_data[41]
    smp_data[42]
    smp_data[43]
    smp_data[44]
    smp_data[45]
    smp_data[46]
    smp_data[47]
    smp_data[48]
    smp_data[49]
    smp_data[50]
    smp_data[51]
    smp_data[52]
    smp_data[53]
    smp_data[54]
    smp_data[55]
}

# ============================================================================
# East: capture memory
# ============================================================================

# Sample 0 of each word is out_data[15:0]; the clock sits mid-word
set east_pins {
    out_ready
    out_valid
    rst_out_n
    out_data[0]
    out_data[1]
    out_data[2]
    out_data[3]
    out_data[4]
    out_data[5]
    out_data[6]
    out_data[7]
    out_data[8]
    out_data[9]
    out_data[10]
    out_data[11]
    out_data[12]
    out_data[13]
    out_data[14]
    out_data[15]
    out_data[16]
    out_data[17]
    out_data[18]
    out_data[19]
    out_data[20]
    out_data[21]
    out_data[22]
    out_data[23]
    out_data[24]
    out_data[25]
    out_data[26]
    out_data[27]
    out_data[28]
    out_data[29]
    out_data[30]
    out_data[31]
    clk_out
    out_data[32]
    out_data[33]
    out_data[34]
    out_data[35]
    out_data[36]
    out_data[37]
    out_data[38]
    out_data[39]
    out_data[40]
    out_data[41]
    out_data[42]
    out_data[43]
    out_data[44]
    out_data[45]
    out_data[46]
    out_data[47]
    out_data[48]
    out_data[49]
    out_data[50]
    out_data[51]
    out_data[52]
    out_data[53]
    out_data[54]
    out_data[55]
    out_data[56]
    out_data[57]
    out_data[58]
    out_data[59]
    out_data[60]
    out_data[61]
    out_data[62]
    out_data[63]
}

# ============================================================================
# North: register ring, in the west half
# ============================================================================

# Ring inputs to the west of the clock, outputs to the east
set north_pins {
    ring_in_data
    ring_in_frame
    ring_stop_req
    rst_ring_n
    clk_ring
    ring_stop_ack
    ring_out_frame
    ring_out_data
}

# ============================================================================
# South: scan
# ============================================================================

# Chain 9 (clk_ring) westmost, chains 0 to 7 (clk_sample) west to east, chain 8 (clk_out) eastmost
set south_pins {
    test_mode
    scan_en
    scan_in[9]
    scan_out[9]
    scan_in[0]
    scan_out[0]
    scan_in[1]
    scan_out[1]
    scan_in[2]
    scan_out[2]
    scan_in[3]
    scan_out[3]
    scan_in[4]
    scan_out[4]
    scan_in[5]
    scan_out[5]
    scan_in[6]
    scan_out[6]
    scan_in[7]
    scan_out[7]
    scan_in[8]
    scan_out[8]
}
