# ----------------------------------------------------------------------------
# tonopah_src.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include  = "signoff/tonopah_src.limits.toml"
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
