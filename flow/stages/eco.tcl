# ============================================================================
# eco.tcl
# Timing repair on the routed block with extracted parasitics
# ============================================================================

source flow/lib/common.tcl
source flow/lib/layout_checks.tcl

load_stage route
read_constraints
set block  [ord::get_db_block]
set folder [report_dir eco]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Scaled per corner as the finish stage and sign-off scale them
proc read_extraction {folder} {
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rules
    set scale 1.0
    foreach {corner factor} {typical 1.00 slow 1.12 fast 0.88} {
        set step [expr {$factor / $scale}]
        adjust_rc -res_factor 1.0 -cc_factor $step -gndc_factor $step
        set scale $factor
        if {$corner in $::timing(corners)} {
            write_spef $folder/$corner.spef
        }
    }
    foreach corner $::timing(corners) {
        read_spef -corner $corner $folder/$corner.spef
    }
}

read_extraction $folder
report_stage_timing eco
file rename -force $folder/summary.rpt $folder/summary_before.rpt

# Repair aims 50 ps past the stage margin for setup and 20 ps past zero for
# hold, for what legalizing and routing the new cells take back.
set setup_target [expr {$route(margin) + 0.05}]
set hold_target  0.02
set setup_worst  [setup_slack]
set hold_worst   [tcl::mathfunc::min {*}[lmap corner $timing(corners) {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min] }]]
puts [format "eco: setup %.3f ns, hold %.3f ns on extraction" $setup_worst $hold_worst]

if {$setup_worst >= $setup_target && $hold_worst >= 0.0} {
    puts "eco: nothing to repair"
    save_stage eco
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells present before the repair keep their places. New and resized cells
# are legalized around them, and only their nets are routed again.
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

remove_fillers
set before [cell_states $block]
global_route -start_incremental

repair_timing -setup -setup_margin $setup_target
repair_timing -hold -hold_margin $hold_target -setup_margin $route(margin)

foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

set changed 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells added, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $folder/drc.rpt -verbose 1
set diode [lindex $tech(antenna_cell) 0]
set rounds 0
while {[check_antennas -report_file $folder/antenna.rpt] && $rounds < 3} {
    repair_antennas $diode
    detailed_route -output_drc $folder/drc.rpt -verbose 1
    incr rounds
}

set markers 0
set handle [open $folder/drc.rpt]
foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $handle
set antenna_nets [check_antennas -report_file $folder/antenna.rpt]
if {$markers || $antenna_nets} {
    write_db [stage_odb eco.failed]
    error "eco: $markers violations and $antenna_nets antenna nets after routing"
}

filler_placement $tech(fill_cells)
check_placement -verbose -report_file_name $folder/check_placement.rpt
global_connect
check_layout eco

# ----------------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------------
read_extraction $folder
report_stage_timing eco
save_stage eco
