# ============================================================================
# route.tcl
# Global and detailed routing with antenna repair and fill
# ============================================================================

source flow/lib/common.tcl
source flow/lib/layout_checks.tcl
source flow/lib/macro_diodes.tcl

load_stage cts
read_constraints
set block  [ord::get_db_block]
set folder [report_dir route]

# Diodes for the macro pins and macro loads that the tree stage's repair
# left without one
protect_macro_pins route

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The adjustments are set only now, because the placer reads them too.
# Global routing stops with an error while any edge is over capacity, and
# the database is kept apart for a look at the congestion.
set_routing_adjustments
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $folder/congestion.rpt -verbose} message]} {
    write_db [stage_odb route.failed]
    error "route: global routing left overflow, see $folder/congestion.rpt: $message"
}

# ----------------------------------------------------------------------------
# Antennas after global routing
# ----------------------------------------------------------------------------
# Diodes go in first, so that hold repair sees their load. Diodes added
# after it on an SRAM clock net once cost the macro inputs 0.1 ns of hold.
set diode [lindex $tech(antenna_cell) 0]
repair_antennas $diode -iterations 5
check_antennas -report_file $folder/antenna_grt.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Routed wires run longer than the placement estimate, so slew and setup
# are repaired once more on the global routes. Each pass moves cells, and
# only the nets they touch are routed again.
proc reroute_moved_cells {} {
    global_route -start_incremental
    place_macro_diodes
    legalize_placement
    for {set pass 2} {$pass <= 3 && [place_macro_diodes]} {incr pass} { legalize_placement }
    global_route -end_incremental
}

# Global routes read long wires over the macro rows short (TopMetal1 -14.9%
# against extraction in r11, where two buffers drove 349 fF against 300), so
# capacitance is repaired with a fifth in hand. Slew is repaired to 0.5 ns,
# 80% under Liberty's 2.5 ns, as at placement: a stage's error against
# extraction grows with its delay. In r12, with 2.5 ns, stages slower than
# 1.0 ns took 0.12 to 0.20 ns more on extraction; in r14, with 1.0 ns,
# stages slower than 0.5 ns on global routes still took 0.06 to 0.17 ns
# more on average.
estimate_parasitics -global_routing
repair_design -cap_margin 20 -slew_margin 80
reroute_moved_cells

# Setup repair may buffer here, since the block's own layer table makes
# the long wires visible only now. The verbose log shows each pass, so a
# stalled rebuffering can be traced to its net.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin [expr {$route(margin) + $route(grt_margin)}] -skip_gate_cloning -verbose
reroute_moved_cells

# ----------------------------------------------------------------------------
# Timing on global routes
# ----------------------------------------------------------------------------
# Reported here, because the detailed router leaves the global routes stale.
# The finish stage times the routed block on extraction. The database is
# kept for the RC correlation, which compares these estimates with it.
estimate_parasitics -global_routing
report_stage_timing route
report_checks -path_delay max -scenes $timing(setup_corner) -group_path_count $timing(paths) \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 3 > $folder/setup_$timing(setup_corner).rpt
write_db [stage_odb grt]

# Detailed routing takes an hour, so it starts only with setup within
# reach of the margin, where the ECO stage can close the rest.
set grt_slack [setup_slack]
if {$grt_slack < $route(margin) - $route(grt_reach)} {
    set line [format "route: setup slack %.3f ns on global routes, more than %.2f ns short of the margin" \
                  $grt_slack $route(grt_reach)]
    if {"route" ni $flow(exploratory) && "all" ni $flow(exploratory)} {
        write_db [stage_odb route.failed]
        error $line
    }
    puts "flow: $line, but route is exploratory"
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
proc route_details {folder} {
    detailed_route -output_drc $folder/drc.rpt -drc_report_iter_step 5 -verbose 1
}
route_details $folder

# Long nets can break the ratio again once routed. Each round places diodes
# and routes the touched nets again.
set rounds 0
while {[check_antennas -report_file $folder/antenna.rpt] && $rounds < 3} {
    repair_antennas $diode
    route_details $folder
    incr rounds
}

# Checkpoint before any report, so that a later fault cannot lose the routing
write_db [stage_odb route.drt]

# ----------------------------------------------------------------------------
# Routing checks
# ----------------------------------------------------------------------------
set markers 0
set handle [open $folder/drc.rpt]
foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $handle

set antenna_nets [check_antennas -report_file $folder/antenna.rpt]

set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}

set diode_gaps [report_macro_diodes $folder/macro_diodes.rpt]

set handle [open $folder/routing.rpt w]
puts $handle [format "%-28s %8s" Check Count]
puts $handle [format "%-28s %8d" "Router violations"   $markers]
puts $handle [format "%-28s %8d" "Antenna nets"        $antenna_nets]
puts $handle [format "%-28s %8d" "Unrouted nets"       [llength $open_nets]]
puts $handle [format "%-28s %8d" "Antenna repair rounds" $rounds]
puts $handle [format "%-28s %8d" "Macro pins without diode" $diode_gaps]
close $handle
puts [exec cat $folder/routing.rpt]

# Antenna repair can trade nets back and forth: in r12 the rounds went from
# 56 nets to 5, 1 and 5 again. With the ECO stage on, the nets left are
# repaired there together with its own changes, and the ECO stage fails if
# any remains.
set eco_on [expr {[env_or FINISH_FROM route] eq "eco"}]
if {$markers || ($antenna_nets && !$eco_on) || [llength $open_nets] || $diode_gaps} {
    write_db [stage_odb route.failed]
    error "route: $markers violations, $antenna_nets antenna nets, [llength $open_nets] unrouted nets ([lrange $open_nets 0 4]) and $diode_gaps macro pins without a diode"
}
if {$antenna_nets} {
    puts "route: $antenna_nets antenna nets left for the ECO stage"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill cells only, because decap placed after routing breaks spacing to wires.
# The repair's legalization frees cells over fixed pin registers
# (legalize_placement), so the check is expected to pass here. With the
# ECO stage on, a failed placement check is still left to it, whose own
# check must pass.
filler_placement $tech(fill_cells)
if {[catch {check_placement -verbose -report_file_name $folder/check_placement.rpt} message]} {
    if {!$eco_on} { error $message }
    puts "route: placement check failed ($message), left for the ECO stage"
}
global_connect
check_layout route

save_stage route
