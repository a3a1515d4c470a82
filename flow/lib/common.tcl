# ============================================================================
# common.tcl
# Shared procedures of the flow stages
# ============================================================================
#
# Sourced by every OpenROAD stage from the repository root. The Makefile
# passes FLOW_BUILD, LAYER_RC and EXPLORATORY in the environment.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# ----------------------------------------------------------------------------
# Settings and paths
# ----------------------------------------------------------------------------
set flow(root)         [pwd]
set flow(build)        [env_or FLOW_BUILD build]
set flow(tech)         $flow(build)/tech
source $flow(root)/flow/yalu_seg/setup.tcl
source $flow(tech)/tech.tcl

set flow(block)        $flow(build)/$design(name)
set flow(netlist)      $flow(block)/synth/$design(name).v
set flow(layer_rc)     [env_or LAYER_RC $flow(root)/flow/yalu_seg/layer_rc.tcl]
set flow(exploratory)  [env_or EXPLORATORY ""]
set flow(mode)         $timing(mode)

file mkdir $flow(block)

proc stage_odb {stage} {
    return $::flow(block)/$stage.odb
}

proc report_dir {stage} {
    set folder $::flow(block)/reports/$stage
    file mkdir $folder
    return $folder
}

# ----------------------------------------------------------------------------
# Technology and libraries
# ----------------------------------------------------------------------------
proc read_technology {} {
    read_lef $::tech(tech_lef)
    read_lef $::tech(cell_lef)
    foreach lef $::tech(macro_lef) { read_lef $lef }
}

# Slow and fast by default. The typical corner serves reports only, in a
# session of its own.
proc read_libraries {{corners ""}} {
    if {$corners eq ""} { set corners $::timing(corners) }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::tech(lib,$corner) { read_liberty -corner $corner $lib }
    }
}

proc read_layer_rc {} {
    puts "flow: layer RC from $::flow(layer_rc)"
    source $::flow(layer_rc)
}

proc set_routing_adjustments {} {
    dict for {layer value} $::tech(route_adjustment) {
        set_global_routing_layer_adjustment $layer $value
    }
    set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)
}

proc make_block_tracks {} {
    foreach {layer x_offset x_pitch y_offset y_pitch} $::tech(tracks) {
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC measures port budgets from the mean clock arrival once the tree
# is built, which it learns from ::clock_tree_built. The func SDC leaves
# scan_en and scan_mode free in the flow (::scan_ports_free), because repair
# skips nets under case analysis and the scan enable reaches every flop.
proc read_constraints {{mode ""}} {
    if {$mode eq ""} { set mode $::timing(mode) }
    set ::flow(mode) $mode
    set ::scan_ports_free $::timing(scan_ports_free)
    puts "flow: $mode constraints from $::timing(sdc,$mode)"
    read_sdc $::flow(root)/$::timing(sdc,$mode)
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
proc read_netlist {{corners ""}} {
    read_libraries $corners
    read_technology
    read_verilog $::flow(netlist)
    link_design $::design(name)
    set_dont_use $::tech(dont_use)
    read_layer_rc
}

proc load_stage {stage {corners ""}} {
    set path [stage_odb $stage]
    if {![file exists $path]} { error "flow: $path is missing, run the $stage stage first" }
    read_libraries $corners
    read_db $path
    set_dont_use $::tech(dont_use)
    read_layer_rc
    set ::clock_tree_built [expr {$stage in {cts route eco finish}}]
}

proc save_stage {stage} {
    write_db [stage_odb $stage]
    puts "flow: wrote [stage_odb $stage]"
}

# ----------------------------------------------------------------------------
# Timing reports and stage margin
# ----------------------------------------------------------------------------
proc report_stage_timing {stage} {
    set folder [report_dir $stage]
    set paths $::timing(paths)

    check_setup -verbose > $folder/check_setup.rpt
    report_checks -path_delay max -group_path_count $paths -fields {slew capacitance fanout} \
        -format full_clock_expanded -digits 3 > $folder/setup.rpt
    report_checks -path_delay min -group_path_count $paths -fields {slew capacitance fanout} \
        -format full_clock_expanded -digits 3 > $folder/hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/drv.rpt

    set summary [open $folder/summary.rpt w]
    puts $summary [format "%-10s %10s %10s %12s %10s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
    foreach corner $::timing(corners) {
        set scene [sta::find_scene $corner]
        puts $summary [format "%-10s %10.3f %10.3f %12.3f %10.3f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    close $summary

    report_design_area > $folder/area.rpt
    puts [exec cat $folder/summary.rpt]
}

proc setup_slack {{corner ""}} {
    if {$corner eq ""} { set corner $::timing(setup_corner) }
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
}

# A stage named in EXPLORATORY (or "all") reports a missed margin and goes
# on. Otherwise the stage fails and its database is kept apart.
proc check_stage_margin {stage margin} {
    set slack [setup_slack]
    set verdict [expr {$slack >= $margin ? "met" : "missed"}]
    set line [format "%s: setup slack %.3f ns at the %s corner, margin %.3f ns, %s" \
        $stage $slack $::timing(setup_corner) $margin $verdict]
    set handle [open [report_dir $stage]/margin.rpt w]
    puts $handle $line
    close $handle
    puts "flow: $line"

    if {$verdict eq "met"} return
    if {$stage in $::flow(exploratory) || "all" in $::flow(exploratory)} {
        puts "flow: $stage is exploratory, so the missed margin does not stop it"
        return
    }
    write_db $::flow(block)/$stage.failed.odb
    error "flow: $stage missed its margin; database kept as $stage.failed.odb"
}

# ----------------------------------------------------------------------------
# Legalization beside fixed pin registers
# ----------------------------------------------------------------------------
# The pin registers stand FIRM at their pins, and a repair can size one up
# in place, over its neighbour, where legalization cannot move it (r13:
# u_rec_fifo.hold_record[33] to sdfrbpq_2 over hold_record[32] on global
# routes; r14: hold_record[59] and [60] over two hold buffers in the ECO;
# r15: u_labeler.lbl1_word[19] and [28] and hold_record[33] at placement,
# once slew was held to 0.5 ns). Every overlap in a row that involves a
# fixed cell is found here: of a fixed and a placed cell the placed one
# moves, of two fixed cells both do.
proc fixed_overlaps {block} {
    set rows {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM PLACED} || [[$inst getMaster] isBlock]} continue
        if {![string match CORE* [[$inst getMaster] getType]]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$inst getPlacementStatus]]
    }
    set names {}
    dict for {row cells} $rows {
        set previous {}
        foreach cell [lsort -integer -index 0 $cells] {
            if {[llength $previous] && [lindex $cell 0] < [lindex $previous 1]} {
                set pair [list $previous $cell]
                set fixed [lmap entry $pair { expr {[lindex $entry 3] eq "FIRM"} }]
                if {[lsearch $fixed 1] >= 0} {
                    foreach entry $pair isfixed $fixed {
                        if {!$isfixed || [lsearch $fixed 0] < 0} { dict set names [lindex $entry 2] [lindex $entry 3] }
                    }
                }
            }
            if {![llength $previous] || [lindex $cell 1] > [lindex $previous 1]} { set previous $cell }
        }
    }
    return $names
}

# Detailed placement that first frees the cells over fixed cells, and fixes
# them again where legalization put them. Stops if an overlap is left.
proc legalize_placement {} {
    set block [ord::get_db_block]
    set overlaps [fixed_overlaps $block]
    if {[dict size $overlaps]} {
        puts "flow: cells placed again off fixed cells: [join [dict keys $overlaps] {, }]"
    }
    dict for {name status} $overlaps { [$block findInst $name] setPlacementStatus PLACED }
    detailed_placement
    dict for {name status} $overlaps { [$block findInst $name] setPlacementStatus $status }
    set remaining [fixed_overlaps $block]
    if {[dict size $remaining]} {
        error "flow: cells still over fixed cells after legalization: [join [dict keys $remaining] {, }]"
    }
}
