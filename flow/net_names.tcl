# ----------------------------------------------------------------------------
# net_names.tcl  Net names that a netlist and a SPEF can hold
# ----------------------------------------------------------------------------

# A net that shares its name with a cell (the inserted clock buffers) cannot
# be declared in a Verilog netlist, and its SPEF nodes read as that cell's
# pins, which drops the clock nets' parasitics. Such nets take a suffix.
proc rename_cell_named_nets {stage} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    puts "$stage: $renamed nets renamed"
}
