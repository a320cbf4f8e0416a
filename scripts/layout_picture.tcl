# ============================================================================
# layout_picture.tcl    PNG of the routed layout from its DEF
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

# The picture is drawn by a window that opens, runs the commands below and
# closes again
gui::show {
    # Fill, supply and signal wiring would hide the cells and the clock
    # trees, which are the wiring that is left
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    # Instances to mark, such as the spare groups
    if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
        select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
    }
    save_image -width 800 $::env(PICTURE)
} false
