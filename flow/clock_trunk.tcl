set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# root of the core tree: the merge cell of the mux that clk_a enters
foreach iterm [[$block findNet clk_a] getITerms] {
    if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
    }
}
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[regexp {^OR} [[[$iterm getInst] getMaster] getName]]} {
        set merge [$iterm getInst]
    }
}
set root_net [[$merge findITerm Y] getNet]
puts "cts: root [$merge getName] drives [llength [$root_net getITerms]] pins"

# h-tree nodes over the core, each level halving one side in turn
set core [$block getCoreArea]
set nodes [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}] [$core dx] [$core dy]]]
set center [lindex $nodes 0]
set root_buffer [odb::dbInst_create $block [$db findMaster $trunk_cell] clock_trunk_0_0]
set trunk_root_net [odb::dbNet_create $block clock_trunk_net_0_0]
$trunk_root_net setSigType CLOCK
[$root_buffer findITerm A] connect $root_net
[$root_buffer findITerm Y] connect $trunk_root_net
$root_buffer setLocation [expr {round([lindex $center 0])}] [expr {round([lindex $center 1])}]
$root_buffer setPlacementStatus PLACED
set level_nets [list $trunk_root_net]
set trunk_nets [list $trunk_root_net]
for {set level 1} {$level <= $trunk_levels} {incr level} {
    set next_nodes {}
    set next_nets {}
    foreach node $nodes parent_net $level_nets {
        lassign $node x y width height
        if {$level % 2} {
            set children [list [list [expr {$x - $width / 4}] $y [expr {$width / 2}] $height] \
                              [list [expr {$x + $width / 4}] $y [expr {$width / 2}] $height]]
        } else {
            set children [list [list $x [expr {$y - $height / 4}] $width [expr {$height / 2}]] \
                              [list $x [expr {$y + $height / 4}] $width [expr {$height / 2}]]]
        }
        foreach child $children {
            set index [llength $next_nodes]
            set buffer [odb::dbInst_create $block [$db findMaster $trunk_cell] "clock_trunk_${level}_$index"]
            set net [odb::dbNet_create $block "clock_trunk_net_${level}_$index"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $parent_net
            [$buffer findITerm Y] connect $net
            $buffer setLocation [expr {round([lindex $child 0])}] [expr {round([lindex $child 1])}]
            $buffer setPlacementStatus PLACED
            lappend next_nodes $child
            lappend next_nets $net
            lappend trunk_nets $net
        }
    }
    set nodes $next_nodes
    set level_nets $next_nets
}
set tap_nets $level_nets
puts "cts: [llength $tap_nets] taps"

proc nearest_tap {x y} {
    global nodes
    set best 0
    set best_distance -1
    set index 0
    foreach node $nodes {
        set distance [expr {abs($x - [lindex $node 0]) + abs($y - [lindex $node 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

proc pin_position {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# register-file gates wait until the leaves exist, so that they join the
# register tree and not a tree of their own
set memories {}
proc hold_back {iterm source} {
    global memories
    lappend memories [list $iterm $source]
    $iterm disconnect
}

proc is_memory_gate {inst} {
    global memory_gate_pattern
    regexp $memory_gate_pattern [$inst getName]
}

# each register-file gate stands in front of the macro's clock pin, centred
# memory_gate_offset out from the macro's edge
proc place_memory_gate {gate} {
    global memory_gate_offset memory_gate_cell dbu db
    $gate swapMaster [$db findMaster $memory_gate_cell]
    set pins {}
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$sink getInst] getMaster] isBlock]} {
            lappend pins $sink
        }
    }
    if {[llength $pins] != 1} {
        error "register-file gate [$gate getName] drives [llength $pins] macro pins"
    }
    set pin [lindex $pins 0]
    set box [[$pin getInst] getBBox]
    set width [[$gate getMaster] getWidth]
    if {[[$pin getInst] getOrient] eq "MY"} {
        set x [expr {[$box xMax] + $memory_gate_offset * $dbu - $width / 2}]
    } else {
        set x [expr {[$box xMin] - $memory_gate_offset * $dbu - $width / 2}]
    }
    $gate setLocation [expr {round($x)}] [[$pin getBBox] yCenter]
    $gate setPlacementStatus PLACED
}

set memory_gates 0
foreach inst [$block getInsts] {
    if {[is_memory_gate $inst]} {
        place_memory_gate $inst
        incr memory_gates
    }
}
puts "cts: $memory_gates register-file gates at their macros"

# the lane clock gates are copied to every tap that has registers behind
# them, and each copy stands at its tap in place of a buffer level
set gated_nets {}
set gate_copies 0
foreach iterm [$root_net getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] || $gate eq $root_buffer || ![regexp {^ICG} [[$gate getMaster] getName]]
        || [is_memory_gate $gate]} {
        continue
    }
    set groups {}
    set gated [[$gate findITerm GCLK] getNet]
    foreach sink [$gated getITerms] {
        if {[$sink isOutputSignal]} {
            continue
        }
        dict lappend groups [nearest_tap {*}[pin_position $sink]] $sink
    }
    set first 1
    dict for {tap sinks} $groups {
        if {$first} {
            set copy $gate
            set net $gated
            set first 0
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_tap$tap"]
            foreach pin {ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_tap$tap"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            incr gate_copies
        }
        [$copy findITerm CLK] disconnect
        [$copy findITerm CLK] connect [lindex $tap_nets $tap]
        set node [lindex $nodes $tap]
        $copy setLocation [expr {round([lindex $node 0])}] [expr {round([lindex $node 1])}]
        $copy setPlacementStatus PLACED
        foreach sink $sinks {
            if {[[[$sink getInst] getMaster] isBlock]} {
                error "register-file clock pin [[$sink getInst] getName]/[[$sink getMTerm] getName] behind a lane gate"
            } elseif {[$sink getNet] ne $net} {
                $sink disconnect
                $sink connect $net
            }
        }
        lappend gated_nets $net
    }
}

# ungated sinks behind a buffer at their tap, a level that matches the gates
set ungated_nets {}
set index 0
foreach node $nodes tap_net $tap_nets {
    set buffer [odb::dbInst_create $block [$db findMaster $tap_buffer_cell] "clock_tap_$index"]
    set net [odb::dbNet_create $block "clock_tap_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round([lindex $node 0])}] [expr {round([lindex $node 1])}]
    $buffer setPlacementStatus PLACED
    lappend ungated_nets $net
    incr index
}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $root_buffer} {
        continue
    }
    set net [lindex $ungated_nets [nearest_tap {*}[pin_position $iterm]]]
    if {[[$inst getMaster] isBlock]} {
        error "register-file clock pin [$inst getName]/[[$iterm getMTerm] getName] without its gate"
    }
    if {[is_memory_gate $inst]} {
        hold_back $iterm $net
        continue
    }
    $iterm disconnect
    $iterm connect $net
}
puts "cts: [llength $memories] register-file gates held back, [llength $gated_nets] gated branches, $gate_copies gate copies"

detailed_placement
create_ndr -name clock_trunk -width [list $trunk_layer *2 $trunk_layer_cross *2] \
    -spacing [list $trunk_layer *2 $trunk_layer_cross *2]
foreach net [lrange $trunk_nets 0 end-[llength $tap_nets]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# leaves below the taps and gate copies
set leaf_nets {}
foreach net [concat $ungated_nets $gated_nets] {
    lappend leaf_nets [$net getName]
}
