# ============================================================================
# cts.tcl
# Clock tree stage with timing repair at both corners
# ============================================================================

source flow/lib/common.tcl
source flow/lib/layout_checks.tcl
source flow/lib/macro_diodes.tcl

load_stage place
read_constraints
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
source flow/yalu_seg/clock.tcl

# The port delays count from the mean register arrival once the tree exists,
# so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_constraints

# The SRAM clock pins have diodes from placement on, and the tree's leaf
# nets to them are new, so their diodes go in now, before repair sees the
# loads. Legalization after repair places them.
place_macro_diodes

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The flow reads the func SDC with scan_en and scan_mode free, so this pass
# also keeps their buffer trees within the fanout limit. Slew is held to
# 0.5 ns, as at placement.
estimate_parasitics -placement
repair_design -slew_margin 80

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Repair sees the slow and fast corners together. Hold keeps 0.10 ns in
# hand for what routing takes from it, which was 0.04 ns from this stage's
# estimate to extraction on the first routed block.
repair_timing -setup -setup_margin [expr {$cts(margin) + 0.05}]
repair_timing -hold -hold_margin 0.10 -setup_margin $cts(margin)

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
legalize_placement

# The first setup pass can stop short on clock gate enables, whose gates
# are clocked about 1.2 ns ahead of their registers. A second pass on the
# legal placement finishes them with a few resized cells.
estimate_parasitics -placement
repair_timing -setup -setup_margin [expr {$cts(margin) + 0.05}]
legalize_placement
protect_macro_pins cts

set folder [report_dir cts]
check_placement -verbose -report_file_name $folder/check_placement.rpt
check_layout cts

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set fanout_faults [sta::max_fanout_violation_count]
if {$fanout_faults} {
    report_check_types -max_fanout -violators > $folder/fanout.rpt
    error "cts: $fanout_faults nets exceed the fanout limit, see $folder/fanout.rpt"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
report_stage_timing cts
report_checks -path_delay max -scenes $timing(setup_corner) -group_path_count $timing(paths) \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 3 > $folder/setup_$timing(setup_corner).rpt

# ----------------------------------------------------------------------------
# Clock reports
# ----------------------------------------------------------------------------
foreach corner $timing(corners) {
    report_clock_latency -scenes $corner -digits 3 > $folder/latency_$corner.rpt
    report_clock_skew -setup -scenes $corner -digits 3 > $folder/skew_$corner.rpt
}

# Register arrivals by clock and corner, midway between early and late. The
# SRAM pins are left out, as they are for the port budgets.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set handle [open $folder/arrival.rpt w]
puts $handle [format "%-6s %-8s %8s %10s %10s %10s %10s" Clock Corner Sinks "Mean (ns)" "Min (ns)" "Max (ns)" "Skew (ns)"]
foreach clock [lsort [dict keys $arrivals]] {
    foreach corner $timing(corners) {
        set values [lmap {pin corners} [dict get $arrivals $clock] { sta::time_sta_ui [dict get $corners $corner] }]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $handle [format "%-6s %-8s %8d %10.3f %10.3f %10.3f %10.3f" $clock $corner [llength $values] \
            [mean_clock_arrival $clock $corner] $low $high [expr {$high - $low}]]
    }
}
puts $handle ""
puts $handle [format "%-36s %10s %10s" "SRAM clock pin" "Lead slow" "Lead fast"]
foreach name [lsort $sram_names] {
    set leads [lmap corner $timing(corners) { expr {[mean_clock_arrival clk $corner] - [pin_arrival $name $corner]} }]
    puts $handle [format "%-36s %10.3f %10.3f" $name {*}$leads]
}
close $handle
puts [exec cat $folder/arrival.rpt]

# ----------------------------------------------------------------------------
# Margin
# ----------------------------------------------------------------------------
check_stage_margin cts $cts(margin)
save_stage cts
