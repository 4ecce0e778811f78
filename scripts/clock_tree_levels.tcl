source flow/settings.tcl

foreach name {LEVELS_DB LEVELS_SPEF LEVELS_SDC LEVELS_OUT} {
    if {![info exists ::env($name)]} {
        error "clock tree levels: $name is not set"
    }
}
set database $::env(LEVELS_DB)
set parasitics $::env(LEVELS_SPEF)
set constraints $::env(LEVELS_SDC)
set out $::env(LEVELS_OUT)
foreach input [list $database $parasitics $constraints] {
    if {![file readable $input]} {
        error "clock tree levels: cannot read $input"
    }
}
file mkdir $out
file delete -force $out/clock_cells.tsv

read_db $database
foreach liberty $::env(FLOW_TYPICAL_LIBS) {
    read_liberty $liberty
}
read_sdc $constraints
read_spef $parasitics
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Brackets that the database already escapes are kept as they are, and the
# others escaped, so that the pattern names exactly one pin.
proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set name [string map {\\[ \x01 \\] \x02} $name]
    set name [string map {[ \\[ ] \\] \x01 \\[ \x02 \\]} $name]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "clock tree levels: $name names [llength $pin] pins"
    }
    return $pin
}

proc plain {name} {
    string map {\\ {}} $name
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            error "clock tree levels: [get_full_name $pin] has no slew"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

# Pin and wire capacitance come from the timer's net report, the only place
# where the layout tool gives the parasitic load of a net.
proc net_load {name} {
    sta::redirect_string_begin
    report_net -digits 4 $name
    set text [sta::redirect_string_end]
    if {![regexp {Pin capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> pin_cap]
            || ![regexp {Wire capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> wire_cap]} {
        error "clock tree levels: no capacitance for $name in\n$text"
    }
    return [list $pin_cap $wire_cap]
}

# clock cells forward from every clock port, through buffers, inverters,
# clock gates and the muxes' merge cells
set pending {}
foreach port {clk_a clk_b lnk_a lnk_b pclk scan_clk} {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
        error "clock tree levels: port $port has no net"
    }
    lappend pending $net
}
set seen [dict create]
set cells {}
while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|HB)} $master]
                || ([regexp {^ICG} $master] && $pin eq "CLK")
                || [regexp {^u_(core|link|pclk)_mux\.u_or$} [$inst getName]]} {
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            set output ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                    set output $candidate
                }
            }
            if {$output eq ""} {
                error "clock tree levels: [$inst getName] drives no net"
            }
            lappend cells [list $inst $iterm $output]
            lappend pending [$output getNet]
        }
    }
}

# a mux gate whose clock input is tied still feeds its merge cell
foreach cell $cells {
    set inst [lindex $cell 0]
    if {![regexp {^u_(core|link|pclk)_mux\.u_or$} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [dict exists $seen [[$driver getInst] getName]]} {
            continue
        }
        set gate [$driver getInst]
        if {![regexp {^ICG} [[$gate getMaster] getName]]} {
            error "clock tree levels: [$inst getName] merges [$gate getName], which is no clock gate"
        }
        dict set seen [$gate getName] 1
        lappend cells [list $gate [$gate findITerm CLK] $driver]
    }
}
puts "clock tree levels: [llength $cells] clock cells"

set table [open $out/clock_cells.tsv w]
puts $table [join {instance master input_net output_net fanout pin_cap_ff wire_cap_ff slew_ps load_slew_ps wire_um} \t]
foreach cell $cells {
    lassign $cell inst input output
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [sta_pin $iterm]
        }
    }
    lassign [net_load [$net getName]] pin_cap wire_cap
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "clock tree levels: [$net getName] is not routed"
    }
    puts $table [join [list [plain [$inst getName]] [[$inst getMaster] getName] [plain [[$input getNet] getName]] [plain [$net getName]] \
        [llength $loads] $pin_cap $wire_cap [format %.2f [worst_slew [sta_pin $output]]] \
        [format %.2f [worst_slew $loads]] [format %.3f [expr {double([$wire getLength]) / $microns}]]] \t]
}
close $table
puts "clock tree levels: table in $out/clock_cells.tsv"
