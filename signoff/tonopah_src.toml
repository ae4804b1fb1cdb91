# ----------------------------------------------------------------------------
# tonopah_src.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include  = ["signoff/tonopah_src.limits.toml", "signoff/tonopah_src.power.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final/6_final.odb"
gds   = "build/flow/final/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tonopah_src_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tonopah_src_shift.sdc"]

# History banks
# The run-time LEF carries antenna gate areas, and the Liberty drops the
# 0.04 ns pin slew limit that no cell meets
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib   = { slow = "build/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lib", typical = "build/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lib", fast = "build/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }
model = ["sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name   = ["u_cascade/u_bank_*/u_sram/addr0*", "u_cascade/u_bank_*/u_sram/addr1*", "u_cascade/u_bank_*/u_sram/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns of slew, which no cell meets; the SDC's 1.5 ns applies"

# Scan is stitched in the flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# ============================================================================
# Crossings
# ============================================================================

# The block specification's crossing table (section 3) lists every signal
# below with its scheme.

# Reset ports
# The scan modes drive every reset pin from its port, so this entry holds in
# func only. Shift mode is not searched for crossings.
[[crossing]]
scheme = "reset"
from   = ["rst_sample_n", "rst_out_n", "rst_ring_n"]
to     = ["u_smp_reset.release_chain", "u_out_reset.release_chain", "u_ring_reset.release_chain"]
modes  = ["func"]
reason = "each reset port asserts asynchronously and is released by its domain's two-flop synchronizer on the free-running leaf (Block Specification, section 3)"

# Ring commands
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_regs.smp_command_request", "u_ring_regs.out_command_request"]
to     = ["u_smp_ctrl.g_command.u_request_sync.chain", "u_out_ctrl.g_command.u_request_sync.chain"]
reason = "stop and restart command requests of the four-phase handshake, held until the target's acknowledge returns (Block Specification, section 4.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_regs.smp_command_restart", "u_ring_regs.out_command_restart"]
to     = ["u_smp_ctrl.captured_restart", "u_out_ctrl.captured_restart"]
reason = "the command kind is set with the request and held until the acknowledge returns; the target captures it at the first edge that sees its synchronized request and commits only if the request was still at the synchronizer one edge later, so a ring reset that can disturb the capture cancels the commit; a west stop request between capture and commit voids the capture, and the request is captured again at the first edge after the stop, so the commit always uses the kind captured for its own request (Block Specification, section 4.2)"

# Configuration
[[crossing]]
scheme = "qualified"
from   = ["u_ring_regs.decim", "u_ring_regs.step"]
to     = ["u_smp_config.captured_decim", "u_smp_config.captured_step"]
reason = "DECIM and STEP ignore writes while a sample command is in flight; the sample domain captures them with the command kind, captures them again with it when a west stop request comes between capture and commit, and loads them only at the commit of a ring restart while it is stopped (Block Specification, sections 4.2 and 6.5)"

# Acknowledges and status into the ring
[[crossing]]
scheme = "synchroniser"
from   = ["u_smp_ctrl.command_ack", "u_out_ctrl.command_ack"]
to     = ["u_ring_regs.u_smp_ack_sync.chain", "u_ring_regs.u_out_ack_sync.chain"]
reason = "command acknowledges of the four-phase handshake, held until the request falls (Block Specification, section 4.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_smp_ctrl.acknowledge", "u_out_ctrl.acknowledge"]
to     = ["u_ring_regs.u_smp_stopped_sync.chain", "u_ring_regs.u_out_stopped_sync.chain"]
reason = "domain stopped levels read as SMP_STOPPED and OUT_STOPPED (Interface Specification, section 4.2)"

# Synthesis merges the top bit of each Gray count with the equal top bit of
# its binary count, so both names are listed
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.u_discard.count_gray", "u_fifo.u_discard.count_binary[15]", "u_fifo.u_overflow.count_gray", "u_fifo.u_overflow.count_binary[15]"]
to     = ["u_ring_regs.g_count_sync*.u_discard_sync.chain", "u_ring_regs.g_count_sync*.u_overflow_sync.chain"]
stages = 3
reason = "DISCARD and OVERFLOW counts kept in Gray code from registers, one bit changing per count; the cleared bits of a sample reset are read only after the count reset flag has been seen (Block Specification, sections 2.7 and 4.4)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.count_reset", "u_ring_regs.u_count_reset_sync.chain"]
to     = ["u_ring_regs.u_count_reset_sync.chain", "u_fifo.u_count_ack_sync.chain"]
reason = "count reset flag set by rst_sample_n and its acknowledge from the ring, each held until the other side answers (Block Specification, section 4.4)"

# Output FIFO pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.u_write_pointer.count_gray", "u_fifo.u_write_pointer.count_binary[3]", "u_fifo.u_read_pointer.count_gray", "u_fifo.u_read_pointer.count_binary[3]"]
to     = ["u_fifo.g_write_gray_sync*.u_sync.chain", "u_fifo.g_read_gray_sync*.u_sync.chain"]
stages = 3
reason = "FIFO pointers in Gray code from registers, through three-flop synchronizers (Block Specification, section 2.7)"

# Output FIFO reset handshake and output running level
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.u_write_reset.pending", "u_fifo.u_write_reset.ack", "u_fifo.u_read_reset.pending", "u_fifo.u_read_reset.ack"]
to     = ["u_fifo.u_read_reset.u_pending_sync.chain", "u_fifo.u_read_reset.u_ack_sync.chain", "u_fifo.u_write_reset.u_pending_sync.chain", "u_fifo.u_write_reset.u_ack_sync.chain"]
reason = "reset-pending and clear acknowledge levels of the FIFO reset handshake, each held until the other side answers (Block Specification, section 4.4)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_out_ctrl.gate_enable"]
to     = ["u_fifo.u_running_sync.chain"]
reason = "output gate enable as a running level, which makes the write side drop completed words while the output is stopped (Block Specification, section 2.7)"

# Output FIFO entries
[[crossing]]
scheme = "qualified"
from   = ["u_fifo.entry"]
to     = ["u_fifo.staged_word"]
reason = "an entry is copied only once the synchronized write pointer has passed it, so it holds still while it is read, and a copy that rst_sample_n disturbs is dropped from the staging registers before it is presented (Block Specification, sections 2.7 and 4.4)"
