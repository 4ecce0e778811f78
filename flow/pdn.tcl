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

# rails on M1 and M2 joined to the M9 straps by stacked vias; M8 only over the
# macros, because an M8 strap in the rows would cover rails of the other net.
# every stacked via takes the V8 cut pitch, since the generated arrays stand
# closer than the V6 and V8 spacing rules allow
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
    -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# the macros' M4 supply stripes reach M8 straps above them by stacked vias
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid macros -layers {M4 M8} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $stack_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def
