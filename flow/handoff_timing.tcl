source flow/settings.tcl
set_thread_count $::env(THREADS)
set handoff_dir $::env(HANDOFF_DIR)
set layout_dir $::env(HANDOFF_LAYOUT)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# One corner a session, since with several corners loaded a view takes the
# slow corner's clock-to-output.
read_db $layout_dir/final.odb
foreach liberty $::env(HANDOFF_LIBS) {
    read_liberty $liberty
}

# The view's arcs must be timed as the sign-off times the block, from each
# arc's own tables. The layout tool's settings for that come from tools/.
source $::env(HANDOFF_TIMER)

set ::clock_tree_built 1

# The view leaves the input drivers to the SoC's timing, since a driving cell
# would be counted into every arc of the view.
set ::handoff_view 1

# The port budgets take the mean clock arrival when the constraints are read,
# so the wires come first. The loads that the constraints set are timed
# wrongly until the parasitics are read once more.
read_spef $handoff_dir/${design}_$corner.spef
read_sdc constraints/${design}_$mode.sdc
read_spef $handoff_dir/${design}_$corner.spef

# The derates stay in this session. The view's checks take them in, and its
# delay arcs are written without them, so that the SoC's own derates on the
# instance count once. A -cell_check derate there would count twice.
write_timing_model -library_name ${design}_${mode}_$corner $handoff_dir/${design}_${mode}_$corner.lib

# One file of constraints a mode, written at the slow corner, so that each port
# budget counts from the register nearest the mean clock arrival there.
if {$corner eq "slow"} {
    write_sdc $handoff_dir/${design}_$mode.sdc
}
report_checks -path_delay min_max -format end > $handoff_dir/${design}_${mode}_$corner.rpt
