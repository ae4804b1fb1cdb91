# ----------------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a placed or routed database
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)

# Ahead of the final stage, inserted clock buffers share their names with
# their nets. The nets take the final stage's suffix here; the database is
# not written back.
source [file join [file dirname [info script]] .. .. flow net_names.tcl]
rename_cell_named_nets write_netlist

write_verilog $::env(NETLIST_OUT)
