source flow/settings.tcl
source flow/clock_root.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach liberty $liberty_files {
    read_liberty $liberty
}
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# area after scan insertion
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    foreach {pattern twin} $scan_twins {
        if {[regsub $pattern $master_name $twin twin_name]} {
            set master [$db findMaster $twin_name]
            break
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# fixed die, rows and sites inside the margin
set core_height [expr {floor(($die_height - 2.0 * $core_margin) / $row_height + 1e-9) * $row_height}]
set core_width [expr {floor(($die_width - 2.0 * $core_margin) / $site_width + 1e-9) * $site_width}]
puts [format "floorplan: cells %.1f um2 after scan swap, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f %%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle_x [expr {$die_width / 2.0}]
set middle_y [expr {$die_height / 2.0}]

# pins
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_property $port name]
    }
    if {$names eq {}} {
        error "no port matches $pattern"
    }
    return $names
}

# signal pins as release 1.2 placed them, so that every later layout drops
# into its place; the table gives each shape relative to its pin's placement
if {[info exists pin_table_file]} {
    set table [open $pin_table_file]
    set placed_pins 0
    foreach line [split [read $table] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "units,*" $line] || [string match "die,*" $line]} {
            continue
        }
        set fields [split $line ,]
        if {[llength $fields] != 12 || [lindex $fields 0] ne "pin"} {
            error "floorplan: unparsed line in $pin_table_file: $line"
        }
        lassign $fields - name direction port layer left bottom right top x y orientation
        if {$name in {VDD VSS}} {
            continue
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || $port != 1 || $orientation ne "N"} {
            error "floorplan: pin $name port $port $orientation does not fit this netlist"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[$db getTech] findLayer $layer] \
            [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
        $bpin setPlacementStatus PLACED
        incr placed_pins
    }
    close $table
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [llength [$bterm getBPins]] == 0} {
            error "floorplan: pin [$bterm getName] is not in $pin_table_file"
        }
    }
    puts "floorplan: $placed_pins pins from $pin_table_file"
} else {
    set north_lane [format "%.2f-%.2f" [expr {$middle_y + 4.0}] [expr {$die_height - $pin_corner_avoidance}]]
    set south_lane [format "%.2f-%.2f" $pin_corner_avoidance [expr {$middle_y - 4.0}]]
    set center_x [format "%.2f-%.2f" [expr {$middle_x - 3.0}] [expr {$middle_x + 3.0}]]
    set center_y [format "%.2f-%.2f" [expr {$middle_y - 3.0}] [expr {$middle_y + 3.0}]]
    set west_half [format "%.2f-%.2f" $pin_corner_avoidance [expr {$middle_x - 4.0}]]

    set_io_pin_constraint -region left:$north_lane -pin_names [port_names res0_*]
    set_io_pin_constraint -region left:$south_lane -pin_names [port_names res1_*]
    set_io_pin_constraint -region right:$north_lane -pin_names [port_names dsi0_*]
    set_io_pin_constraint -region right:$south_lane -pin_names [port_names dsi1_*]
    set_io_pin_constraint -region right:$center_y -pin_names [port_names {lnk_a lnk_b link_rst_n}]
    set_io_pin_constraint -region top:$center_x -pin_names [port_names {clk_a clk_b scan_clk core_rst_n}]
    set_io_pin_constraint -region top:$west_half -pin_names [port_names {scan_en scan_mode scan_in* scan_out*}]
    set_io_pin_constraint -region bottom:$west_half -pin_names [port_names {apb_* pclk presetn}]
    place_pins \
        -hor_layers $pin_layers_horizontal \
        -ver_layers $pin_layers_vertical \
        -corner_avoidance $pin_corner_avoidance
}

# macros
proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

set balance_width [expr {[[$db findMaster fakeregfile_128x64] getWidth] / double($dbu)}]
set output_width [expr {[[$db findMaster fakeregfile_64x64] getWidth] / double($dbu)}]
set ofifo_x [snap_down [expr {$core_right - $east_channel - $output_width}] $macro_grid]
set pair_east [snap_down [expr {$ofifo_x - $mux_channel - 2 * $balance_width}] $macro_grid]
set pair_west [snap_down [expr {$pair_east - $pair_channel - 2 * $balance_width}] $macro_grid]

set placed_macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {![regexp {lane(\d)} $name -> lane]} {
        error "macro $name belongs to no lane"
    }

    if {[regexp {bfifo\W*(\d)} $name -> index]} {
        set pair_x [expr {$index < 2 ? $pair_west : $pair_east}]
        set orientation [expr {$index % 2 == 0 ? "R0" : "MY"}]
        set x [expr {$pair_x + ($index % 2) * $width}]
    } elseif {[regexp {ofifo} $name]} {
        set orientation R0
        set x $ofifo_x
    } else {
        error "macro $name is neither a balance nor an output fifo"
    }

    # flush with the lane's outer edge, lane 0 north and lane 1 south
    if {$lane == 0} {
        set y [snap_down [expr {$core_top - $height}] $macro_grid]
    } else {
        set y [expr {ceil($core_bottom / $macro_grid - 1e-9) * $macro_grid}]
    }

    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "macro %s %s at %.3f %.3f" $name $orientation $x $y]
    incr placed_macros
}
if {$placed_macros != 10} {
    error "expected 10 macros, placed $placed_macros"
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# clock muxes at their tree roots
proc place_clock_mux {port x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach iterm [[$block findNet $port] getITerms] {
        if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {![info exists gate]} {
        error "no clock gate on $port"
    }
    set merge ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[regexp {^OR} [[[$iterm getInst] getMaster] getName]]} {
            set merge [$iterm getInst]
        }
    }
    if {$merge eq ""} {
        error "no merge cell behind the gate on $port"
    }
    set cells {}
    foreach input {A B C} {
        set driver [[[$merge findITerm $input] getNet] getFirstOutput]
        lappend cells [$driver getInst]
    }
    lappend cells $merge

    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box xMin] <= $x * $dbu && $x * $dbu < [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu < [$box yMax]} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        error "no row at $x $y for the clock mux of $port"
    }
    set row_y [[$row getBBox] yMin]
    set site_width [[$row getSite] getWidth]
    set width 0
    foreach cell $cells {
        incr width [[$cell getMaster] getWidth]
    }
    set cursor [expr {((round($x * $dbu) - $width / 2) / $site_width) * $site_width}]
    foreach cell $cells {
        $cell setOrient [$row getOrient]
        $cell setLocation $cursor $row_y
        $cell setPlacementStatus FIRM
        incr cursor [[$cell getMaster] getWidth]
    }
    puts "clock mux of $port: [llength $cells] cells at [format %.2f $x] [format %.2f $y]"
}

place_clock_mux clk_a $middle_x $middle_y
place_clock_mux lnk_a [expr {$core_right - 6.0}] $middle_y
place_clock_mux pclk [expr {$pair_west - 20.0}] [expr {$core_bottom + 6.0}]

# scan flops
source flow/scan_swap.tcl

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
