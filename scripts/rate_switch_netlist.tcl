read_db $::env(NETLIST_DB)

# tap, fill and decap cells carry no function
set empty_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend empty_masters [$master getName]
        }
    }
}
puts "netlist: [llength $empty_masters] masters left out"
write_verilog -remove_cells $empty_masters $::env(NETLIST_OUT)
