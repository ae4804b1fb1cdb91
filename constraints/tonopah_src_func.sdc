# ----------------------------------------------------------------------------
# tonopah_src_func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

set sample_period  12.121
set output_period  16.000
set ring_period    50.000

create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
create_clock -name clk_out    -period $output_period [get_ports clk_out]
create_clock -name clk_ring   -period $ring_period   [get_ports clk_ring]

set_clock_uncertainty -setup 0.364 [get_clocks clk_sample]
set_clock_uncertainty -setup 0.480 [get_clocks clk_out]
set_clock_uncertainty -setup 1.500 [get_clocks clk_ring]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ============================================================================
# Test controls
# ============================================================================

# The flow reads this file with test_pins_free set and leaves both pins free,
# so that the scan paths get hold repair at functional speed.
if {![info exists ::test_pins_free]} {
    # Functional mode holds scan and the reset bypass off
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# ============================================================================
# Environment
# ============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# ============================================================================
# West, converter interleave merge
# ============================================================================

set sample [at_mean_arrival clk_sample]
set west_inputs [get_ports {smp_data[*] smp_valid smp_stop_req}]

set_input_delay  {*}$sample -max 5.4 $west_inputs
set_input_delay  {*}$sample -min 0.6 $west_inputs
set_output_delay {*}$sample -max 8.0 [get_ports smp_stop_ack]
set_output_delay {*}$sample -min 0.5 [get_ports smp_stop_ack]

# ============================================================================
# East, capture memory
# ============================================================================

set output [at_mean_arrival clk_out]
set east_outputs [get_ports {out_data[*] out_valid}]

set_output_delay {*}$output -max 8.0 $east_outputs
set_output_delay {*}$output -min 0.5 $east_outputs
set_input_delay  {*}$output -max 8.0 [get_ports out_ready]
set_input_delay  {*}$output -min 0.0 [get_ports out_ready]

# ============================================================================
# North, register ring
# ============================================================================

set ring [at_mean_arrival clk_ring]
set ring_inputs  [get_ports {ring_in_data ring_in_frame ring_stop_req}]
set ring_outputs [get_ports {ring_out_data ring_out_frame ring_stop_ack}]

set_input_delay  {*}$ring -max 20.0 $ring_inputs
set_input_delay  {*}$ring -min 0.0  $ring_inputs
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min 0.0  $ring_outputs

# ============================================================================
# South, scan
# ============================================================================

# Sample chains 0 to 7
set sample_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set sample_budget   [expr {0.25 * $sample_period}]

set_input_delay  {*}$sample -max $sample_budget $sample_scan_in
set_input_delay  {*}$sample -min 0.0 $sample_scan_in
set_output_delay {*}$sample -max $sample_budget $sample_scan_out
set_output_delay {*}$sample -min 0.0 $sample_scan_out

# Output chain 8
set output_budget [expr {0.25 * $output_period}]

set_input_delay  {*}$output -max $output_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$output -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$output -max $output_budget [get_ports {scan_out[8]}]
set_output_delay {*}$output -min 0.0 [get_ports {scan_out[8]}]

# Ring chain 9
set ring_budget [expr {0.25 * $ring_period}]

set_input_delay  {*}$ring -max $ring_budget [get_ports {scan_in[9]}]
set_input_delay  {*}$ring -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring -max $ring_budget [get_ports {scan_out[9]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[9]}]

# The test controls are static in every mode. They are timed against the
# sample clock alone, and their paths into the other domains fall under the
# crossing bounds below.
set test_inputs [get_ports {scan_en test_mode}]

set_input_delay {*}$sample -max $sample_budget $test_inputs
set_input_delay {*}$sample -min 0.0 $test_inputs

# ============================================================================
# Resets
# ============================================================================

# Each reset port asserts at once and is released by its domain's two-flop
# synchronizer. It is bounded by that domain's period and has no hold check.
set_input_delay {*}$sample 0.0 [get_ports rst_sample_n]
set_input_delay {*}$output 0.0 [get_ports rst_out_n]
set_input_delay {*}$ring   0.0 [get_ports rst_ring_n]

# Sample domain reset
set_max_delay -ignore_clock_latency $sample_period -from [get_ports rst_sample_n] -to [get_clocks clk_sample]
set_false_path -hold -from [get_ports rst_sample_n]

# Output domain reset
set_max_delay -ignore_clock_latency $output_period -from [get_ports rst_out_n] -to [get_clocks clk_out]
set_false_path -hold -from [get_ports rst_out_n]

# Ring domain reset
set_max_delay -ignore_clock_latency $ring_period -from [get_ports rst_ring_n] -to [get_clocks clk_ring]
set_false_path -hold -from [get_ports rst_ring_n]

# The reset paths through the flops' asynchronous set and clear arcs, on which
# the FIFO and count reset schemes rely, are bounded in
# tonopah_src_reset_arcs.sdc. The timer follows those arcs only when they are
# enabled, which the flow and sign-off leave off.

# ============================================================================
# Crossings
# ============================================================================

# Every crossing ends in a synchronizer or is qualified by one. Each is bounded
# by the receiving period and has no hold check.

# FIFO entries and write pointer, read only after the synchronized Gray pointer
set_max_delay -ignore_clock_latency $output_period -from [get_clocks clk_sample] -to [get_clocks clk_out]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_out]

# Read pointer in Gray code, and the output domain's status
set_max_delay -ignore_clock_latency $sample_period -from [get_clocks clk_out] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_out] -to [get_clocks clk_sample]

# Configuration, copied only while the sample domain is stopped, and stop commands
set_max_delay -ignore_clock_latency $sample_period -from [get_clocks clk_ring] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_sample]

# Acknowledges, status and the Gray-coded counts into the ring
set_max_delay -ignore_clock_latency $ring_period -from [get_clocks clk_sample] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_ring]

# Gray-coded write pointer and the DISCARD and OVERFLOW counts. Each step
# changes one bit, so the bits are bounded by the sending period to keep
# no more than one of them in flight at the receiving synchronizer.
# Synthesis merges each top bit with the binary count's equal top bit.
set_max_delay -ignore_clock_latency $sample_period \
    -from [get_cells {u_fifo/u_write_pointer/count_gray* u_fifo/u_write_pointer/count_binary?3?*}] \
    -to [get_clocks clk_out]
# DISCARD and OVERFLOW counts into the ring, bounded the same way
set_max_delay -ignore_clock_latency $sample_period \
    -from [get_cells {u_fifo/u_discard/count_gray* u_fifo/u_discard/count_binary?15?*
                      u_fifo/u_overflow/count_gray* u_fifo/u_overflow/count_binary?15?*}] \
    -to [get_clocks clk_ring]

# Stop and restart commands of the output domain
set_max_delay -ignore_clock_latency $output_period -from [get_clocks clk_ring] -to [get_clocks clk_out]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_out]

# Acknowledges of the output domain's commands into the ring
set_max_delay -ignore_clock_latency $ring_period -from [get_clocks clk_out] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_out] -to [get_clocks clk_ring]
