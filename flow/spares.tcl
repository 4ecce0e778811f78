# Spare groups go in after global placement and are legalized with the rest.
# Every input, clock and scan pins included, takes the group's tie cells, and
# outputs stay open. The gates and ties are dont_touch. The flops are not,
# since a dont_touch flop stops the tree builder, and their tied clock keeps
# them off every tree.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# rows that the macros and their halos leave free
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc spare_point_free {x y} {
    global macro_boxes core
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        return 0
    }
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# the nearest free point to one that falls on a macro, searched outwards
proc spare_free_near {x y} {
    global dbu
    set step [expr {round(1.0 * $dbu)}]
    for {set ring 0} {$ring <= 40} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            foreach dy [list -$ring $ring] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {[spare_point_free $px $py]} {
                    return [list $px $py]
                }
            }
        }
        for {set dy [expr {-$ring + 1}]} {$dy < $ring} {incr dy} {
            foreach dx [list -$ring $ring] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {[spare_point_free $px $py]} {
                    return [list $px $py]
                }
            }
        }
    }
    return {}
}

proc distance_um {x0 y0 x1 y1} {
    global dbu
    expr {hypot($x1 - $x0, $y1 - $y0) / $dbu}
}

# registers of the design, and those of the control blocks
set registers {}
set control_registers {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set box [$inst getBBox]
    set point [list [$box xCenter] [$box yCenter]]
    lappend registers $point
    foreach prefix $spare_dense_prefixes {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend control_registers $point
            break
        }
    }
}

proc nearest_group {x y} {
    global points
    set best 1e9
    foreach point $points {
        lassign $point px py
        set best [expr {min($best, [distance_um $x $y $px $py])}]
    }
    return $best
}

# release 1.2's groups, which later layouts keep
set points {}
set kept 0
set coarse 0
set dense 0
if {[info exists spare_points_file]} {
    set table [open $spare_points_file]
    foreach line [split [read $table] "\n"] {
        if {[regexp {^(\d+),(-?\d+),(-?\d+)$} $line -> index x y]} {
            lappend points [list $x $y]
        } elseif {$line ne "" && ![string match "#*" $line] && $line ne "group,x,y"} {
            error "spares: unparsed line in $spare_points_file: $line"
        }
    }
    close $table
    set kept [llength $points]
    if {$kept == 0} {
        error "spares: no group in $spare_points_file"
    }
} else {
    # the coarse grid over the core
    set grid [expr {round($spare_grid * $dbu)}]
    set columns [expr {max(1, round(double([$core dx]) / $grid))}]
    set rows [expr {max(1, round(double([$core dy]) / $grid))}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
            set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
            if {[spare_point_free $x $y]} {
                lappend points [list $x $y]
            }
        }
    }
    set coarse [llength $points]

    # a finer grid where the control blocks' registers gather
    set grid [expr {round($spare_dense_grid * $dbu)}]
    set columns [expr {max(1, round(double([$core dx]) / $grid))}]
    set rows [expr {max(1, round(double([$core dy]) / $grid))}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
            set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
            set near 0
            foreach register $control_registers {
                lassign $register rx ry
                if {[distance_um $x $y $rx $ry] <= $spare_dense_grid / 2.0} {
                    incr near
                }
            }
            if {$near < $spare_dense_registers || [nearest_group $x $y] < $spare_dense_grid * 0.7} {
                continue
            }
            set point [spare_free_near $x $y]
            if {$point ne {}} {
                lappend points $point
            }
        }
    }
    set dense [expr {[llength $points] - $coarse}]
}

# a group at each register still beyond reach, the farthest first
set filled 0
while {1} {
    set worst 0
    set worst_point {}
    foreach register $registers {
        lassign $register rx ry
        set reach [nearest_group $rx $ry]
        if {$reach > $worst} {
            set worst $reach
            set worst_point $register
        }
    }
    if {$worst <= $spare_reach - $spare_reach_margin} {
        break
    }
    set point [spare_free_near {*}$worst_point]
    if {$point eq {}} {
        error "spares: no free point near [join $worst_point ,]"
    }
    lappend points $point
    incr filled
}

# the groups, cells in two rows about the point
set group 0
set cells 0
set area 0.0
foreach point $points {
    lassign $point x y
    set name [format "spare_g%02d" $group]
    set low_cell [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${name}_tielo]
    set high_cell [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${name}_tiehi]
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    [$low_cell findITerm L] connect $low
    [$high_cell findITerm H] connect $high
    set members [list $low_cell $high_cell]
    foreach {kind master count level} $spare_group {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                    $iterm connect [expr {$level eq "low" ? $low : $high}]
                }
            }
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            lappend members $inst
        }
    }
    $low_cell setDoNotTouch 1
    $high_cell setDoNotTouch 1
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    set offset 0
    set row_pitch [expr {round($row_height * $dbu)}]
    set half [expr {([llength $members] + 1) / 2}]
    foreach inst $members {
        set row [expr {$offset >= $half}]
        set column [expr {$offset % $half}]
        $inst setLocation [expr {$x + ($column - $half / 2) * round(1.0 * $dbu)}] [expr {$y + $row * $row_pitch}]
        $inst setPlacementStatus PLACED
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr offset
        incr cells
    }
    incr group
}
puts [format "spares: %d groups (%d kept from release 1.2, %d on the %.0f um grid, %d near the control blocks, %d for reach), %d cells, %.1f um2" \
    $group $kept $coarse $spare_grid $dense $filled $cells $area]
