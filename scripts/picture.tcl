set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# the viewer draws only once it exists, so the view is set up inside it
set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
}
# a change's picture shows its own nets and cells only
if {[info exists ::env(PICTURE_NETS)]} {
    append view "gui::set_display_controls \"Nets/*\" visible false\n"
    append view "gui::set_display_controls \"Layers/*\" visible true\n"
    append view "select -type Net -name {$::env(PICTURE_NETS)} -highlight 1\n"
}
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
        append view "select -type Inst -name {$pattern} -highlight 0\n"
    }
}
if {[info exists ::env(PICTURE_AREA)]} {
    append view "save_image -area {$::env(PICTURE_AREA)} -width 800 $::env(PICTURE_PNG)"
} else {
    append view "save_image -width 800 $::env(PICTURE_PNG)"
}
gui::show $view false
if {![file exists $::env(PICTURE_PNG)]} {
    error "no picture written to $::env(PICTURE_PNG)"
}
