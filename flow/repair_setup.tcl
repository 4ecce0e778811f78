# Setup repair sizes, buffers and swaps to LVT first, and takes SLVT only for
# the paths that are still below the margin, so that leakage and the hold of
# short paths stay low. The second pass puts back the don't-use list, which
# holds SLVT cells of its own.
proc repair_setup_by_threshold {margin} {
    global dont_use_cells slvt_cells
    set_dont_use $slvt_cells
    repair_timing -setup -setup_margin $margin
    unset_dont_use $slvt_cells
    set_dont_use $dont_use_cells
    repair_timing -setup -setup_margin $margin
}
