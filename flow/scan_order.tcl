# Chains are stitched again once the tree is built, so that consecutive flops
# share a leaf and stand close. A flop's clock-to-output then covers the next
# scan input's hold, where flops a leaf apart needed hold buffers. Each chain
# keeps its ports, its length and its scan-in delay cells.
set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set band_height [expr {double([$die dy]) / $scan_chain_count}]
source flow/scan_common.tcl

# spare flops keep their tied scan pins and stay off the chains
proc is_scan_flop {inst} {
    expr {[regexp {^SDF} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

proc is_lockup {inst} {
    string match scan_lockup_* [$inst getName]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the net that reaches the first scan input of a chain, behind the port's
# buffers, and the pin that the last flop drives towards scan_out
proc chain_head {port} {
    set net [$port getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] || [is_lockup $inst]} {
                return $net
            }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "no scan input behind [$port getName]"
}

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# A buffer whose output also feeds logic, such as one that repair put on the
# last flop's output, stays on its net, and the chain's end is cut behind it.
proc chain_tail {port} {
    set sink $port
    set net [$port getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst] || [is_lockup $inst]} {
            return $sink
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            break
        }
        if {[net_loads $net] > 1} {
            return $sink
        }
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
    error "no scan flop ahead of [$port getName]"
}

# ports of every chain
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan_in or scan_out port for chain $chain"
    }
    lappend heads [chain_head $scan_in]
    lappend tails [chain_tail $scan_out]
}

# the old stitching out, lockup latches too
set old_length 0
set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [inst_center [$driver getInst]] x0 y0
            lassign [inst_center $inst] x1 y1
            set old_length [expr {$old_length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        $scan_input disconnect
    }
}
foreach tail $tails {
    $tail disconnect
}
set old_lockups 0
foreach inst [$block getInsts] {
    if {[is_lockup $inst]} {
        set output [[$inst findITerm Q] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
        incr old_lockups
    }
}

# buffers that drove scan inputs alone are left without loads
set removed 1
set dropped 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            odb::dbInst_destroy $inst
            incr dropped
            set removed 1
        }
    }
}
puts "scan: unstitched [llength $flops] flops, $old_lockups lockup latches, $dropped unloaded buffers dropped"

# flops by tree and leaf
set trees {}
foreach inst $flops {
    set clock [$inst findITerm CLK]
    set root [clock_root $clock]
    if {$root eq ""} {
        error "no clock root for [$inst getName]"
    }
    dict lappend trees $root [list [[$clock getNet] getName] $inst]
}

# leaves in east-west passes over horizontal bands, flops of a leaf by
# nearest neighbour from where the last leaf ended
set ordered {}
set tree_sizes {}
foreach root [dict keys $trees] {
    lappend tree_sizes [list $root [llength [dict get $trees $root]]]
}
set last_x [$die xMin]
set last_y [$die yMin]
foreach entry [lsort -integer -decreasing -index 1 $tree_sizes] {
    lassign $entry root size
    set leaves {}
    foreach item [dict get $trees $root] {
        dict lappend leaves [lindex $item 0] [lindex $item 1]
    }
    set leaf_keys {}
    dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [inst_center $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set band [expr {int(($y - [$die yMin]) / $band_height)}]
        lappend leaf_keys [list $band [expr {$band % 2 ? -$x : $x}] $leaf]
    }
    puts "scan: tree $root has $size flops on [dict size $leaves] leaves"
    foreach key [lsort -integer -index 0 [lsort -integer -index 1 $leaf_keys]] {
        set pending [dict get $leaves [lindex $key 2]]
        while {$pending ne {}} {
            set best 0
            set best_distance ""
            set index 0
            foreach inst $pending {
                lassign [inst_center $inst] x y
                set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set inst [lindex $pending $best]
            set pending [lreplace $pending $best $best]
            lappend ordered [list $inst $root]
            lassign [inst_center $inst] last_x last_y
        }
    }
}

# equal lengths, differing by one flop at most
set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {($chain * $total) / $scan_chain_count}]
    set last [expr {(($chain + 1) * $total) / $scan_chain_count - 1}]
    set members [lrange $ordered $first $last]

    # a chain never ends on a synchronizer's first stage
    for {set position [expr {[llength $members] - 1}]} {$position > 0} {incr position -1} {
        lassign [lindex $members $position] inst root
        if {![synchronizer_first_stage $inst $root]} {
            break
        }
    }
    set tail [lindex $members end]
    set members [lreplace $members end end [lindex $members $position]]
    set members [lreplace $members $position $position $tail]
    lassign [lindex $members end] inst root
    if {[synchronizer_first_stage $inst $root]} {
        error "chain $chain has only synchronizer first stages"
    }
    lappend chains $members
}

# stitching, with a lockup latch where a chain passes to another tree
set lockup [$db findMaster $lockup_master]
set lockups 0
set new_length 0
set same_leaf 0
set chain 0
foreach members $chains {
    set previous_net [lindex $heads $chain]
    set previous_root ""
    set previous_inst ""
    foreach member $members {
        lassign $member inst root
        if {$previous_root ne "" && $root ne $previous_root} {
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$lockups"]
            set location [$previous_inst getLocation]
            $latch setLocation [lindex $location 0] [lindex $location 1]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous_net [output_net $latch Q]
            incr lockups
        }
        if {$previous_inst ne ""} {
            lassign [inst_center $previous_inst] x0 y0
            lassign [inst_center $inst] x1 y1
            set new_length [expr {$new_length + abs($x1 - $x0) + abs($y1 - $y0)}]
            if {[[$previous_inst findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
                incr same_leaf
            }
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [output_net $inst QN]
        set previous_root $root
        set previous_inst $inst
    }
    [lindex $tails $chain] connect $previous_net
    puts "scan: chain $chain of [llength $members] flops"
    incr chain
}
set dbu [$block getDbUnitsPerMicron]
puts [format "scan: %d flops in %d chains, %d lockup latches, %d of %d links within a leaf" \
    $total $scan_chain_count $lockups $same_leaf [expr {$total - $scan_chain_count}]]
puts [format "scan: flop to flop distance %.0f um before, %.0f um after" \
    [expr {double($old_length) / $dbu}] [expr {double($new_length) / $dbu}]]
