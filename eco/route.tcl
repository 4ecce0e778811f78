# Routes the changed nets in a scratch session from the patched DEF. The
# router moves neighbours and clock trunks when it is given the whole design,
# so every other net is held here as special wiring. A net that only gains
# pins keeps its wiring too, and is routed as a branch from the new pins to its
# nearest old pin. The stage splices the new wiring into the patched DEF.
source flow/settings.tcl
set_thread_count $::env(THREADS)

set eco_dir $::env(ECO_OUT)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $eco_dir/patched.def
set block [ord::get_db_block]

set routed {}
set branches {}
set plan [open $eco_dir/route_nets.txt]
foreach line [split [string trim [read $plan]] \n] {
    set kind [lindex $line 0]
    set name [lindex $line 1]
    dict set routed $name $kind
    if {$kind eq "branch"} {
        dict set branches $name [lrange $line 2 end]
    }
}
close $plan

# wiring of a net moved to special wiring of the same or another net, all but
# one shape that stays out
proc hold_wiring {net {target ""} {left_out ""}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create [expr {$target eq "" ? $net : $target}] ROUTED]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            set rect [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$rect eq $left_out} {
                continue
            }
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# A branch ends on the net's own wire on M2 to M4 nearest to the new pins,
# which the scratch session gives a pin of its own.
proc branch_anchor {net gained} {
    global block
    set x 0.0
    set y 0.0
    foreach pin $gained {
        set box [[$block findInst [file dirname $pin]] getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
    }
    set x [expr {$x / [llength $gained]}]
    set y [expr {$y / [llength $gained]}]
    set best ""
    set best_distance 1e18
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M2 M3 M4}} {
            continue
        }
        set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        if {$length < 200} {
            continue
        }
        set d [expr {hypot(([$shape xMin] + [$shape xMax]) / 2.0 - $x, ([$shape yMin] + [$shape yMax]) / 2.0 - $y)}]
        if {$d < $best_distance} {
            set best [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco route: [$net getName] has no wire on M2 to M4 to join"
    }
    return $best
}

# other nets held as special wiring; branches keep their own wiring and only
# the new pins and the anchor
set anchors [open $eco_dir/anchors.txt w]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $branches $name]} {
        set gained [lrange [dict get $branches $name] 1 end]
        set anchor [branch_anchor $net $gained]
        set held_net [odb::dbNet_create $block eco_held_$name]
        $held_net setSpecial
        incr shapes [hold_wiring $net $held_net $anchor]
        foreach iterm [$net getITerms] {
            if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $gained} {
                $iterm disconnect
                $iterm connect $held_net
            }
        }
        foreach bterm [$net getBTerms] {
            $bterm connect $held_net
        }
        lassign $anchor layer x0 y0 x1 y1
        puts $anchors "$name $layer $x0 $y0 $x1 $y1"
        set bterm [odb::dbBTerm_create $net eco_anchor_$name]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        continue
    }
    if {[dict exists $routed $name]} {
        continue
    }
    set count [hold_wiring $net]
    if {$count > 0} {
        $net setSpecial
        incr held
        incr shapes $count
    }
}
close $anchors
puts "eco route: $held nets held as special wiring, $shapes shapes, [dict size $routed] nets to route"

# the layers that the change may use
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -congestion_report_file $eco_dir/route_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $eco_dir/route_drc.rpt -verbose 1
# The report also lists where a branch meets its held wiring, which is the
# same net once spliced. The splice step tells those apart and fails on the rest.
puts "eco route: [detailed_route_num_drvs] markers after detailed routing, held wiring included"
write_def $eco_dir/scratch.def
