# Maps the change onto free spares of the base's final database, rewires it,
# stitches the new registers into the scan chain between two pclk flops, and
# writes the patched database with the list of nets to route.
source flow/settings.tcl
source flow/clock_root.tcl
source eco/layout_patch.tcl
set_thread_count $::env(THREADS)

set eco_dir $::env(ECO_OUT)
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the base"
    }
    return $inst
}

proc find_base_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the base"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc average {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# free spares: every connected pin on the group's tie nets
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_g(\d+)_([a-z]+)\d*$} $name -> group kind] || $kind in {tielo tiehi}} {
        continue
    }
    set in_use 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
            && ![regexp {^spare_g\d+_(low|high)$} [$net getName]]} {
            set in_use 1
        }
    }
    if {!$in_use} {
        dict lappend free $kind $inst
    }
}
set free_count 0
dict for {kind cells} $free {
    incr free_count [llength $cells]
}
puts "eco: $free_count free spares"

# where the change lands: the drivers of the base nets that it reads and the
# pins that it rewires
set base_points {}
set net_points {}
foreach {name function inputs output} $patch_gates {
    foreach {pin net_name} $inputs {
        if {![string match eco_* $net_name]} {
            set driver [[find_base_net $net_name] getFirstOutput]
            if {$driver eq "NULL"} {
                error "eco: base net $net_name has no driver"
            }
            dict set net_points $net_name [centre [$driver getInst]]
            lappend base_points [centre [$driver getInst]]
        }
    }
}
foreach {inst_name pin net_name} $patch_rewires {
    set point [centre [find_inst $inst_name]]
    dict set net_points $net_name $point
    lappend base_points $point
}
set patch_centre [average $base_points]
puts [format "eco: the change centres on (%.1f, %.1f) um" \
    [expr {[lindex $patch_centre 0] / $dbu}] [expr {[lindex $patch_centre 1] / $dbu}]]

proc take_nearest {kinds point} {
    global free
    set best ""
    set best_distance 1e18
    foreach kind $kinds {
        if {![dict exists $free $kind]} {
            continue
        }
        foreach inst [dict get $free $kind] {
            set d [distance [centre $inst] $point]
            if {$d < $best_distance} {
                set best $inst
                set best_distance $d
                set best_kind $kind
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free spare of kinds $kinds"
    }
    set cells [dict get $free $best_kind]
    set index [lsearch -exact $cells $best]
    dict set free $best_kind [lreplace $cells $index $index]
    return [list $best $best_kind]
}

# registers on the nearest free spare flops
set usage {}
set register_cells {}
foreach {register d_net qn_net} $patch_registers {
    lassign [take_nearest flop $patch_centre] inst kind
    lappend register_cells $inst
    dict set net_points $d_net [centre $inst]
    dict set net_points $qn_net [centre $inst]
    lappend usage [list [$inst getName] [[$inst getMaster] getName] "register $register" $qn_net [centre $inst]]
}

# gates in order, each on the nearest free spare of a kind that serves it
set gate_cells {}
foreach {name function inputs output} $patch_gates {
    set points {}
    foreach {pin net_name} $inputs {
        if {[dict exists $net_points $net_name]} {
            lappend points [dict get $net_points $net_name]
        }
    }
    if {[dict exists $net_points $output]} {
        lappend points [dict get $net_points $output]
    }
    set target [expr {$points eq {} ? $patch_centre : [average $points]}]
    set kinds [dict keys [dict get $patch_functions $function]]
    lassign [take_nearest $kinds $target] inst kind
    dict set net_points $output [centre $inst]
    lappend gate_cells [list $name $function $inputs $output $inst $kind]
    lappend usage [list [$inst getName] [[$inst getMaster] getName] "$function $name" $output [centre $inst]]
}

# nets and their pins before the change
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

proc eco_net {name} {
    global block
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {![string match eco_* $name]} {
        error "eco: no net $name in the base"
    }
    return [odb::dbNet_create $block $name]
}

# dont_touch spares and tie nets are released for the edit alone
proc connect_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    $iterm connect [eco_net $net_name]
    $inst setDoNotTouch $kept
}

# wiring of the gates
foreach gate $gate_cells {
    lassign $gate name function inputs output inst kind
    set pin_map [dict get [dict get $patch_functions $function] $kind]
    foreach {pin net_name} $inputs {
        connect_pin $inst [dict get $pin_map $pin] $net_name
    }
    connect_pin $inst Y $output
}

# registers: next state and output, and the clock and scan enable of the
# chain link that they join
set pclk_links {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[clock_root [$inst findITerm CLK]] ne "cell:u_pclk_mux.u_or"} {
        continue
    }
    set output [[$inst findITerm QN] getNet]
    foreach iterm [$output getITerms] {
        set next [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [[$next getMaster] getName]]
            && [clock_root [$next findITerm CLK]] eq "cell:u_pclk_mux.u_or"} {
            lappend pclk_links [list $inst $next]
        }
    }
}
if {$pclk_links eq {}} {
    error "eco: no scan link between two pclk flops"
}
set register_centre [average [lmap inst $register_cells {centre $inst}]]
set best_link ""
set best_distance 1e18
foreach link $pclk_links {
    set d [distance [average [lmap inst $link {centre $inst}]] $register_centre]
    if {$d < $best_distance} {
        set best_link $link
        set best_distance $d
    }
}
lassign $best_link first last
set clock_net [[[$first findITerm CLK] getNet] getName]
set enable_net [[[$first findITerm SE] getNet] getName]
set previous [[[$first findITerm QN] getNet] getName]
puts [format "eco: registers join the chain between %s and %s, %.1f um away, clock %s" \
    [$first getName] [$last getName] [expr {$best_distance / $dbu}] $clock_net]

set index 0
foreach {register d_net qn_net} $patch_registers {
    set inst [lindex $register_cells $index]
    connect_pin $inst D $d_net
    connect_pin $inst QN $qn_net
    connect_pin $inst CLK $clock_net
    connect_pin $inst SE $enable_net
    connect_pin $inst SI $previous
    set previous $qn_net
    incr index
}
connect_pin $last SI $previous

foreach {inst_name pin net_name} $patch_rewires {
    connect_pin [find_inst $inst_name] $pin $net_name
}

# nets to route: new ones, those that lost a pin (routed again whole, so they
# must lie on the layers that the change may use), and those that only gained
# pins (a branch from the new pins to the nearest old one)
set route_layers {M1 M2 M3 M4}
set plan [open $eco_dir/route_nets.txt w]
set counts {new 0 reroute 0 branch 0}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set after [net_pins $net]
    if {![dict exists $pins_before $name]} {
        puts $plan "new $name"
        dict incr counts new
        continue
    }
    set before [dict get $pins_before $name]
    if {$before eq $after} {
        continue
    }
    set lost {}
    foreach pin $before {
        if {$pin ni $after} {
            lappend lost $pin
        }
    }
    set gained {}
    foreach pin $after {
        if {$pin ni $before} {
            lappend gained $pin
        }
    }
    if {$lost ne {}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set itr [odb::dbWireShapeItr]
            set shape [odb::dbShape]
            $itr begin $wire
            while {[$itr next $shape]} {
                set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getTopLayer] getName] : [[$shape getTechLayer] getName]}]
                if {$layer ni $route_layers} {
                    error "eco: $name loses a pin and has wiring on $layer, above the layers that the change may use"
                }
            }
            odb::dbWire_destroy $wire
        }
        puts $plan "reroute $name"
        dict incr counts reroute
        continue
    }

    # the old pin nearest to the new ones anchors the branch
    set points {}
    foreach pin $gained {
        lappend points [centre [$block findInst [file dirname $pin]]]
    }
    set target [average $points]
    set anchor ""
    set anchor_distance 1e18
    foreach iterm [$net getITerms] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {$pin in $gained} {
            continue
        }
        set d [distance [centre [$iterm getInst]] $target]
        if {$d < $anchor_distance} {
            set anchor $pin
            set anchor_distance $d
        }
    }
    if {$anchor eq ""} {
        error "eco: $name has no old pin to anchor its branch"
    }
    puts $plan "branch $name $anchor [join $gained { }]"
    dict incr counts branch
}
close $plan
puts "eco: nets to route: [dict get $counts new] new, [dict get $counts reroute] routed again whole, [dict get $counts branch] branches"

# spares used, for the record
set table [open $eco_dir/spares_used.csv w]
puts $table "instance,master,use,output_net,x_um,y_um"
foreach entry $usage {
    lassign $entry name master use net point
    puts $table [format "%s,%s,%s,%s,%.3f,%.3f" $name $master $use $net \
        [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
}
close $table
puts "eco: [llength $usage] spares used, listed in $eco_dir/spares_used.csv"

write_db $eco_dir/patched.odb
write_def $eco_dir/patched.def
