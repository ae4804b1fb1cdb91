# ----------------------------------------------------------------------------
# tonopah_src.limits.toml  Tonopah-SRC sign-off limits
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 76000                  # ceiling: twice the planned 38,000 cells

# Corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clocks: scan shift runs every clock port at 25 MHz, so its entry comes first
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "clk_sample"
modes          = ["func"]
period_ns      = 12.121
uncertainty_ns = [0.05, 0.364]

[[timing.clock]]
name           = "clk_out"
modes          = ["func"]
period_ns      = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# Ports in scan shift
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 25]
output_pct = [0, 25]

# West: converter interleave merge
[[timing.port]]
name     = ["smp_data*", "smp_valid", "smp_stop_req"]
modes    = ["func"]
input_ns = [0.6, 5.4]

[[timing.port]]
name      = ["smp_stop_ack"]
modes     = ["func"]
output_ns = [0.5, 8.0]

# East: capture memory
[[timing.port]]
name      = ["out_data*", "out_valid"]
modes     = ["func"]
output_ns = [0.5, 8.0]

[[timing.port]]
name     = ["out_ready"]
modes    = ["func"]
input_ns = [0.0, 8.0]

# North: register ring
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# South: scan ports in functional mode
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 25]
output_pct = [0, 25]

# Drivers and loads
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "met4"
top_supply_layer = "met4"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0 }

# Throughput and the stop/restart test
[[goal]]
figure = "bench_input_msps"
min    = 330.0

[[goal]]
figure = "bench_output_msps"
min    = 165.0

[[goal]]
figure = "bench_stop_events"
min    = 40

[[goal]]
figure = "bench_stop_cycles"
max    = 50000

# Outline fixed at RTL freeze: 45% utilization of the frozen design, about 2:1
[[goal]]
figure = "die_area_um2"
max    = 4143000
