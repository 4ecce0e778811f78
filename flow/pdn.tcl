source flow/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# taps
tapcell \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -distance $tap_distance \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 reach vertical M7 straps by stacked vias. M8 straps join
# the M7 straps across the rows and the M9 straps above them. No stack passes
# M8, so an M8 strap may cover rails of either net. The M7 straps lie under the
# M9 straps, where the stacks stood before, and stay under the 0.64 um width
# limit of a vertical M7 shape. Every via array takes the V8 cut pitch, since
# the generated arrays stand closer than the V6 and V8 spacing rules allow.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m9_pitch / 2 - $m7_width}] \
    -pitch $m9_pitch -offset [expr {$m9_offset + ($m9_width - $m7_width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
    -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# The macros' supply pins are horizontal M4 stripes. M5 straps cross them in
# the middle of each macro, clear of the pin edge, and stacked vias join the
# M5 straps to the M8 straps above the macro.
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
    -pitch $m5_pitch -offset $m5_offset -number_of_straps $m5_pairs
add_pdn_connect -grid macros -layers {M4 M5} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def
