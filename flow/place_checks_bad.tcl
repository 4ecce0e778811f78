source flow/settings.tcl
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# a macro half a grid step off, and one cell's supply pin cut loose
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set origin [$inst getOrigin]
        $inst setPlacementStatus PLACED
        $inst setOrigin [expr {[lindex $origin 0] + 1}] [lindex $origin 1]
        break
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL"} {
        $iterm disconnect
        break
    }
}
write_db $out_dir/place.odb
