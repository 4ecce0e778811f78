# register files on the register tree through a buffer of their own at the
# pin, fed from the tap or gate copy that serves their place, since the
# leaves' own balancing would wait for the macros' far pins
set memory_buffers 0
foreach memory $memories {
    lassign $memory iterm source
    set box [[$iterm getInst] getBBox]
    set pin_x [expr {[[$iterm getInst] getOrient] eq "MY" ? [$box xMax] + $memory_buffer_offset * $dbu : [$box xMin] - $memory_buffer_offset * $dbu}]
    set pin_y [[$iterm getBBox] yCenter]
    set buffer [odb::dbInst_create $block [$db findMaster $memory_buffer_cell] "clock_memory_buffer_$memory_buffers"]
    set net [odb::dbNet_create $block "clock_memory_net_$memory_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    incr memory_buffers
}
detailed_placement
