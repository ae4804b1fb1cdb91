// ----------------------------------------------------------------------------
// latency_probes.svh  Probe points of the latency testbench
// ----------------------------------------------------------------------------

// A netlist run defines these on the command line with its own net names,
// escaped ones included (dut.\u_compactor.lane_write). The west clock is the
// clock pin of the west port register, and the lane write enables are those
// presented to the FIFO on its write clock.

`ifndef LATENCY_WEST_CLOCK
`define LATENCY_WEST_CLOCK dut.u_west.clk
`endif

`ifndef LATENCY_FIFO_CLOCK
`define LATENCY_FIFO_CLOCK dut.u_fifo.write_clk
`endif

`ifndef LATENCY_LANE_WRITE
`define LATENCY_LANE_WRITE dut.u_fifo.lane_write
`endif
