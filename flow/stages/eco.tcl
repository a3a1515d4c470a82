# ============================================================================
# eco.tcl
# Timing repair on the routed block with extracted parasitics
# ============================================================================

source flow/lib/common.tcl
source flow/lib/layout_checks.tcl
source flow/lib/macro_diodes.tcl

set folder [report_dir eco]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Runs in a session of its own, because the resizer refuses parasitics that
# an extraction in its own session left behind (EST-0104). Each corner is
# scaled as the finish stage and sign-off scale it.
if {[env_or ECO_PART ""] eq "extract"} {
    read_libraries {}
    read_db $::env(ECO_SOURCE)
    read_layer_rc
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rules
    # adjust_rc scales the extraction as made, not the last adjustment
    foreach {corner factor} {typical 1.00 slow 1.12 fast 0.88} {
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        write_spef $folder/$corner.spef
    }
    exit
}

set script [file normalize [info script]]
proc extract_layout {source round} {
    set ::env(ECO_PART)   extract
    set ::env(ECO_SOURCE) $source
    set log $::folder/extract_$round.log
    if {[catch {exec openroad -no_init -no_splash -threads [env_or THREADS 4] -exit $::script >& $log} message]} {
        error "eco: extraction failed, see $log: $message"
    }
    unset ::env(ECO_PART) ::env(ECO_SOURCE)
}

load_stage route
read_constraints
set block [ord::get_db_block]

# Fill goes first, because removing it later leaves the parasitics stale
remove_fillers
set_routing_adjustments
global_route -congestion_iterations 50

# ----------------------------------------------------------------------------
# Repair procedures
# ----------------------------------------------------------------------------
# The resizer takes a changed net's wires from the global routes, and stops
# with RSZ-0074 on a net whose route misses some of its pins. Such a net is
# held as it is and the repair goes on. Buffer removal is left out, because
# it crashed on this database.
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

proc repair_holding_nets {command} {
    for {set attempt 0} {$attempt < 50} {incr attempt} {
        set output ""
        if {![catch {tee -variable output -quiet $command} message]} return
        if {![regexp {RSZ-0074[^\n]*net '([^']+)'} $output -> net]} { error $message }
        puts [format "eco: net %s held after RSZ-0074, setup %.3f ns" $net [setup_slack]]
        set_dont_touch [get_nets $net]
    }
    error "eco: more than 50 nets held"
}

# repair_design sizes and buffers by the global-route estimate of a wire,
# which reads nets across the macro rows short, so it left buffers driving
# up to 350 fF against 300 on extraction (r11). Such a driver takes the next
# drive strength of its own function until it meets the limit.
proc size_capacitance_violators {} {
    set text ""
    tee -variable text -quiet {report_check_types -max_capacitance -violators}
    set resized {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> cell pin limit load]} continue
        set inst [[ord::get_db_block] findInst $cell]
        if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $cell]] }
        if {$inst eq "NULL"} { error "eco: no instance $cell over capacitance" }
        if {[dict exists $resized $cell]} continue
        if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> base size]} continue
        foreach larger {2 4 8 16} {
            if {$larger <= $size} continue
            set master [[ord::get_db] findMaster ${base}_$larger]
            if {$master eq "NULL" || [lsearch -exact $::tech(dont_use) [$master getName]] >= 0} continue
            $inst swapMaster $master
            dict set resized $cell [$master getName]
            break
        }
    }
    puts "eco: [dict size $resized] drivers over capacitance sized up: [dict values $resized]"
}

# The resizer estimates again every net of a cell that it sizes or whose
# inputs it swaps, and those estimates read detoured wires short: in r13 the
# second round's repair reached +0.200 ns, and the same repair read -0.199 ns
# once the extraction was read back, which is about what routing then gave
# (-0.222 ns). So inputs are not swapped, and after each pass of setup
# repair the extraction is read again. read_spef drops every parasitic it
# does not hold, so the nets of cells added since the round began (a new
# buffer's nets, and the net that it split, whose extracted wire no longer
# matches its pins) are then estimated from their global routes again.
# Passes go on while the slack so read improves, up to five, and stop once
# it is within 0.01 ns of the target: the read-back of commit b11a754 gave
# the estimate to 0.001 ns, so the whole target is in hand before routing.
proc read_extraction {block before} {
    suppress_message STA 1651
    foreach corner $::timing(corners) {
        read_spef -corner $corner $::folder/$corner.spef
    }
    unsuppress_message STA 1651
    set nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    foreach name [dict keys $nets] {
        set net [sta::find_net $name]
        if {$net eq "NULL"} { error "eco: net $name of a new cell is not in the timing graph" }
        est::estimate_parasitic_net $net
    }
    return [dict size $nets]
}

proc repair_on_extraction {block before round target} {
    set previous -1e9
    for {set pass 1} {$pass <= 5} {incr pass} {
        repair_holding_nets [list repair_timing -setup -setup_margin $target \
                                 -skip_buffer_removal -skip_pin_swap]
        set estimate [setup_slack]
        set estimated [read_extraction $block $before]
        set measured [setup_slack]
        puts [format "eco: round %d, setup repair pass %d, %.3f ns on the estimate, %.3f ns on the extraction read again (%d nets of new cells estimated)" \
                  $round $pass $estimate $measured $estimated]
        if {$measured >= $target - 0.01 || $measured < $previous + 0.005} return
        set previous $measured
    }
}

proc hold_slack {} {
    return [tcl::mathfunc::min {*}[lmap corner $::timing(corners) {
        sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min] }]]
}

# Unchanged cells keep their places. New and resized cells are legalized
# with a site free on either side, because two cells that the legalizer set
# side by side left Metal1 pin shapes closer than the spacing rule, which no
# routing iteration could clear (two markers between _05516_ and
# u_equiv.allocated_next[54] in every attempt of run r11).
proc legalize_changed {block before padding {released {}}} {
    set moving {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {$name in $released} {
            lappend moving $name
        } elseif {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        } else {
            lappend moving $name
        }
    }
    if {[llength $moving]} {
        set_placement_padding -instances [get_cells $moving] -left $padding -right $padding
    }
    detailed_placement
    if {[llength $moving]} {
        set_placement_padding -instances [get_cells $moving] -left 0 -right 0
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    return $moving
}

# The overlaps of fixed pin registers that a repair sized up in place are
# found by fixed_overlaps (flow/lib/common.tcl). The ECO legalizes them with
# its changed cells and fixes the pin registers again.

# The router writes its markers every five iterations. A routing attempt
# that ends with markers routes again the nets that they name, with those
# of every cell under a marker, because a new cell under older wires can
# have its pins blocked by nets that the repair never touched.
proc marker_count {report} {
    set count 0
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $handle
    return $count
}

proc marker_nets {block report} {
    set nets {}
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
        set line [string trim $line]
        if {[string match "srcs:*" $line]} {
            foreach source [lrange $line 1 end] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
                }
            }
        } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
            set box [lmap value [list $x0 $y0 $x1 $y1] { $block micronsToDbu $value }]
            foreach inst [marker_cells $block $box] {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
                }
            }
        }
    }
    return [dict values $nets]
}

proc marker_instances {block report} {
    set names {}
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
        if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
            set box [lmap value [list $x0 $y0 $x1 $y1] { $block micronsToDbu $value }]
            foreach inst [marker_cells $block $box] { dict set names [$inst getName] 1 }
        }
    }
    return [dict keys $names]
}

proc marker_cells {block box} {
    lassign $box x0 y0 x1 y1
    set reach [$block micronsToDbu 2.0]
    set cells {}
    foreach inst $::eco_cells {
        set cell [$inst getBBox]
        if {[$cell xMax] + $reach > $x0 && [$cell xMin] - $reach < $x1
            && [$cell yMax] + $reach > $y0 && [$cell yMin] - $reach < $y1} {
            lappend cells $inst
        }
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Each round repairs on an extraction of the layout before it and routes the
# changes. On the r11 trial, routing took back 0.10 to 0.16 ns of what each
# round had repaired, on the new cells' nets and those beside them, so setup
# repair aims 0.2 ns past the stage margin, and the next round repairs what
# is left on the routed wires. A round starts with an extraction of the
# round before and ends the stage there when every limit is met, so a
# third round costs only that extraction where the second round closed.
set setup_target [expr {$route(margin) + 0.20}]
set eco_rounds   [env_or ECO_ROUNDS 3]
set source       [stage_odb route]
set diode        [lindex $tech(antenna_cell) 0]
set markers      0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_layout $source $round
    # The resizer estimates a net that it changes from its global route,
    # the route that the layer table is measured per micron of; a Steiner
    # tree reads detoured wires shorter (the round-2 repair of r13, read
    # back on extraction: +0.070 ns from global routes, +0.025 from Steiner
    # trees, after the same first pass)
    global_route -start_incremental
    estimate_parasitics -global_routing
    foreach corner $timing(corners) {
        read_spef -corner $corner $folder/$corner.spef
    }
    if {$round == 1} {
        report_stage_timing eco
        file rename -force $folder/summary.rpt $folder/summary_before.rpt
    }

    set setup_worst [setup_slack]
    set hold_worst  [hold_slack]
    set capacitance [sta::max_capacitance_violation_count]
    set antennas    [check_antennas -report_file $folder/antenna_before.rpt]
    set diode_gaps  [report_macro_diodes $folder/macro_diodes_before.rpt]
    puts [format "eco: round %d, setup %.3f ns, hold %.3f ns, %d pins over capacitance, %d antenna nets on extraction, %d macro pins without a diode" \
              $round $setup_worst $hold_worst $capacitance $antennas $diode_gaps]
    set overlaps    [fixed_overlaps $block]
    if {[dict size $overlaps]} {
        puts "eco: round $round, cells over fixed cells, placed again: [join [dict keys $overlaps] {, }]"
    }
    set limits_met [expr {$setup_worst >= $route(margin) && $hold_worst >= 0.0 && $capacitance == 0
                          && $antennas == 0 && ![dict size $overlaps]}]
    if {$limits_met && $diode_gaps == 0} {
        global_route -end_incremental
        break
    }

    # Global routing reads long wires over the macro rows short (TopMetal1
    # -14.9% in r11), so capacitance is repaired with a fifth in hand. Slew
    # is held to 1.0 ns, as on global routes: in r13 the worst paths after
    # the ECO ran through sg13g2_nand3_1 and sg13g2_o21ai_1 stages that
    # switched in 1.2 ns under Liberty's 2.5 ns limit.
    # A round that only lacks diodes repairs nothing, because repair_design
    # on the routed nets can stop at RSZ-0074 on more than 50 nets
    set before [cell_states $block]
    if {!$limits_met} {
        repair_holding_nets [list repair_design -cap_margin 20 -slew_margin 60]
        size_capacitance_violators
        if {$setup_worst < $route(margin)} {
            repair_on_extraction $block $before $round $setup_target
        }
        if {[hold_slack] < 0.0} {
            repair_holding_nets [list repair_timing -hold -hold_margin 0.03 -setup_margin $route(margin)]
        }
    }
    puts [format "eco: round %d, setup %.3f ns after the repair, before routing" $round [setup_slack]]
    # Diodes for macro pins and macro loads that the repair left without
    # one, new ones only, since a diode moved to another net or removed
    # would leave routed wires behind. Where no site is free within reach
    # (by the record corner of u_fifo1, where legalization would push a new
    # diode out of reach), the diode stands fixed and the cells under it
    # are placed again with the overlaps below.
    place_macro_diodes 0 1
    # The repair sizes fixed pin registers in place too (r14's first round:
    # hold_record[59] and [60] to sdfrbpq_2 over their locked neighbours),
    # so the overlaps are found again after it
    set overlaps [dict merge $overlaps [fixed_overlaps $block]]
    if {[dict size $overlaps]} {
        puts "eco: round $round, cells placed again off fixed cells: [join [dict keys $overlaps] {, }]"
    }
    dict for {name status} $overlaps { [$block findInst $name] setPlacementStatus PLACED }
    legalize_changed $block $before 1 [dict keys $overlaps]
    dict for {name status} $overlaps { [$block findInst $name] setPlacementStatus $status }
    set remaining [fixed_overlaps $block]
    if {[dict size $remaining]} {
        error "eco: round $round, cells still over fixed cells after legalization: [join [dict keys $remaining] {, }]"
    }

    # The new cells sit where fill was, under wires of other nets that can
    # block their pins. The nets of every cell within a few microns of a
    # changed cell are routed again too, or the router was left with eight
    # violations that forty iterations did not clear.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        lappend changed $inst
    }

    set reach [$block micronsToDbu 5.0]
    set bucket [$block micronsToDbu 20.0]
    set areas {}
    foreach inst $changed {
        set box [$inst getBBox]
        set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                       [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        for {set x [expr {[lindex $area 0] / $bucket}]} {$x <= [lindex $area 2] / $bucket} {incr x} {
            for {set y [expr {[lindex $area 1] / $bucket}]} {$y <= [lindex $area 3] / $bucket} {incr y} {
                dict lappend areas "$x,$y" $area
            }
        }
    }

    set neighbours {}
    foreach inst [$block getInsts] {
        if {![string match CORE* [[$inst getMaster] getType]]} continue
        set box [$inst getBBox]
        set key "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]"
        if {![dict exists $areas $key]} continue
        foreach area [dict get $areas $key] {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend neighbours $inst
                break
            }
        }
    }

    # Clock nets of the neighbours keep their wires. Routed again beside
    # the new cells with their wider spacing, the gated clock nets left the
    # router with eight spacing markers that no iteration cleared (r11).
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach inst $neighbours {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [llength $changed] cells added, resized or moved, [llength $neighbours] beside them,\
        [dict size $touched] nets routed again"
    global_route -end_incremental

    # Routing
    set ::eco_cells {}
    foreach inst [$block getInsts] {
        if {[string match CORE* [[$inst getMaster] getType]]} { lappend ::eco_cells $inst }
    }
    set rounds 0
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        detailed_route -output_drc $folder/drc.rpt -drc_report_iter_step 5 -droute_end_iter 12 -verbose 1
        while {[check_antennas -report_file $folder/antenna.rpt] && $rounds < 3} {
            repair_antennas $diode
            detailed_route -output_drc $folder/drc.rpt -drc_report_iter_step 5 -droute_end_iter 12 -verbose 1
            incr rounds
        }
        set markers [marker_count $folder/drc.rpt]
        puts "eco: routing attempt $attempt left $markers markers"
        if {$markers == 0} break
        file copy -force $folder/drc.rpt $folder/drc_attempt$attempt.rpt

        # Cells under a marker move off their neighbours by a site more
        set marked [marker_instances $block $folder/drc.rpt]
        set states [cell_states $block]
        foreach name $marked { dict unset states $name }
        set moved [legalize_changed $block $states [expr {$attempt + 1}]]
        puts "eco: [llength $moved] cells under markers placed again: [join [lrange $moved 0 9] { }]"

        set nets [marker_nets $block $folder/drc.rpt]
        foreach name $moved {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
            }
        }
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        puts "eco: [llength $nets] nets at the markers routed again"
    }
    if {$markers} break

    set source $folder/round$round.odb
    write_db $source
}

set antenna_nets [check_antennas -report_file $folder/antenna.rpt]
set diode_gaps   [report_macro_diodes $folder/macro_diodes.rpt]

set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
if {$markers || $antenna_nets || [llength $open_nets] || $diode_gaps} {
    write_db [stage_odb eco.failed]
    error "eco: $markers violations, $antenna_nets antenna nets, [llength $open_nets] unrouted nets and $diode_gaps macro pins without a diode after routing"
}

filler_placement $tech(fill_cells)
check_placement -verbose -report_file_name $folder/check_placement.rpt
global_connect
check_layout eco
save_stage eco
