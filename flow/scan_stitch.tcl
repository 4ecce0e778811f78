# chains stitched by location after global placement: scan flops in order of
# clock tree, then in east-west passes over horizontal bands, cut into chains
# of equal length
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band_height [expr {double([$die dy]) / $scan_chain_count}]
source flow/scan_common.tcl

# scan flops by clock tree
set trees {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "no clock root for [$inst getName]"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {int(($y - [$die yMin]) / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    dict lappend trees $root [list $band $key $inst]
}

set ordered {}
set tree_sizes {}
foreach root [dict keys $trees] {
    lappend tree_sizes [list $root [llength [dict get $trees $root]]]
}
foreach entry [lsort -integer -decreasing -index 1 $tree_sizes] {
    lassign $entry root size
    puts "scan: tree $root has $size flops"
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [dict get $trees $root]]] {
        lappend ordered [list [lindex $item 2] $root]
    }
}

# equal lengths, differing by one flop at most
set total [llength $ordered]
if {$total < $scan_chain_count} {
    error "only $total scan flops for $scan_chain_count chains"
}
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

# stitching, with a lockup latch where a chain passes to another clock tree
set lockup [$db findMaster $lockup_master]
set lockups 0
set chain 0
foreach members $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan_in or scan_out port for chain $chain"
    }
    set previous_net [$scan_in getNet]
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
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            error "[$inst getName] is stitched twice"
        }
        $scan_input connect $previous_net
        set previous_net [output_net $inst QN]
        set previous_root $root
        set previous_inst $inst
    }

    # the port was tied low until insertion: drop the cells that only drove it
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
    }
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
        set driver [$tied getFirstOutput]
        if {[llength [$tied getITerms]] == 1 && $driver eq "NULL"} {
            break
        }
        odb::dbNet_destroy $tied
        set tied "NULL"
        if {$driver ne "NULL" && [regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} {
            set cell [$driver getInst]
            set input [$cell findITerm A]
            set tied [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $cell
        }
    }
    $scan_out connect $previous_net
    puts "scan: chain $chain of [llength $members] flops"
    incr chain
}
puts "scan: $total flops in $scan_chain_count chains, $lockups lockup latches"
