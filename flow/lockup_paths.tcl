# A lockup latch passes a chain from one tree to another. Only shift times it,
# on the one scan clock, while the flow's functional clocks see a crossing that
# scan_en never opens.
set lockups [get_cells -quiet scan_lockup_*]
if {$lockups ne {}} {
    set_false_path -from $lockups
}
