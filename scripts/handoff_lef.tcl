set design $::env(DESIGN)
set pin_table $::env(CHECK_PINS)

read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "the abstract has no macro $design"
}
set microns [expr {double([[ord::get_db] getDbuPerMicron])}]
set width [expr {[$master getWidth] / $microns}]
set height [expr {[$master getHeight] / $microns}]
puts [format "abstract: macro %s, class %s, %.3f x %.3f um" $design [$master getType] $width $height]

# each pin shape on the outline, by edge and layer
set channel [open $pin_table w]
foreach terminal [$master getMTerms] {
    set shapes 0
    foreach pin [$terminal getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            set left [expr {[$box xMin] / $microns}]
            set right [expr {[$box xMax] / $microns}]
            set bottom [expr {[$box yMin] / $microns}]
            set top [expr {[$box yMax] / $microns}]
            if {$left <= 0} {
                set edge west
            } elseif {$right >= $width} {
                set edge east
            } elseif {$bottom <= 0} {
                set edge south
            } elseif {$top >= $height} {
                set edge north
            } else {
                set edge inside
            }
            puts $channel [join [list [$terminal getName] [$terminal getIoType] [$terminal getSigType] $edge [$layer getName] \
                [format %.3f $left] [format %.3f $bottom] [format %.3f $right] [format %.3f $top]] \t]
            incr shapes
        }
    }
    if {$shapes == 0} {
        puts $channel [join [list [$terminal getName] [$terminal getIoType] [$terminal getSigType] none none] \t]
    }
}
close $channel
puts "abstract: [llength [$master getMTerms]] pins written to $pin_table"
