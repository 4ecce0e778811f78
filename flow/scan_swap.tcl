# plain flops to scan flops by odb; the masters differ in pin count, so each
# flop is rebuilt under its own name and keeps its connections
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net in the netlist"
}

set swapped 0
set raw_clock 0
set first_stages 0
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set master_name [[$inst getMaster] getName]
    set twin_name ""
    foreach {pattern twin} $scan_twins {
        if {[regsub $pattern $master_name $twin twin_name]} {
            break
        }
        set twin_name ""
    }
    if {$twin_name eq ""} {
        continue
    }

    # the clock mux's own flops run on the raw source clocks and stay plain
    set root [clock_root [$inst findITerm CLK]]
    if {[string match "port:*" $root]} {
        incr raw_clock
        continue
    }

    # a synchronizer's first stage must feed its second stage alone, so it
    # stays off the chains
    if {[string match "*stage1_q*" [$inst getName]]} {
        incr first_stages
        continue
    }

    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no scan twin $twin_name for [$inst getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan swap: $swapped flops swapped, $raw_clock clock mux flops and $first_stages synchronizer first stages kept plain"
if {$swapped == 0} {
    error "scan swap found no flop to swap"
}
