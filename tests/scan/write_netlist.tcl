# ----------------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a placed or routed database
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)

# Ahead of the final stage, inserted clock buffers share their names with
# their output nets, which no simulator accepts. Such nets take the suffix
# that the final stage gives them; the database is not written back.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

write_verilog $::env(NETLIST_OUT)
