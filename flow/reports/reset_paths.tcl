# ============================================================================
# reset_paths.tcl
# Timed core reset paths to the map SRAM pins
# ============================================================================
#
# Run in openroad from the repository root:
#   openroad -no_init -exit flow/reports/reset_paths.tcl
# RESET_DB names the database (default build/yalu_seg/place.odb). Exits with
# status 1 when no timed path from the core reset synchronizer reaches the
# map SRAM's address, enables and data, or when one of them misses setup or
# hold.

set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL  $text"
}

if {[catch {

source flow/lib/common.tcl

set database [env_or RESET_DB [stage_odb place]]
set folder   [report_dir reset_paths]
if {![file exists $database]} { error "$database is missing" }

read_libraries
read_db $database
read_layer_rc
set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::scan_ports_free 0
read_sdc $timing(sdc,func)

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Reset source and map pins
# ----------------------------------------------------------------------------
# The reset reaches the flops through their clear pins, and OpenSTA times
# a path through a clear only with these arcs turned on.
sta::set_preset_clr_arcs_enabled 1

set source [get_pins -quiet {u_clk_reset.second_stage*/Q}]
if {[llength $source] != 1} { error "no output pin of the core reset synchronizer's second stage" }

set map_pins {}
foreach pattern {A_ADDR* A_MEN A_WEN A_REN A_DIN* A_BM*} {
    set found [get_pins -quiet u_tmap*u_macro/$pattern]
    if {![llength $found]} { error "no map SRAM pin matches $pattern" }
    set map_pins [concat $map_pins $found]
}

# ----------------------------------------------------------------------------
# Setup and hold at every corner
# ----------------------------------------------------------------------------
set handle [open $folder/reset_paths.rpt w]
puts $handle [format "%-8s %-6s %6s %10s  %s" Corner Check Paths "Worst" "Endpoint"]
foreach corner $timing(corners) {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -through $source -to $map_pins -path_delay $delay \
                       -scenes $corner -group_path_count 1000 -sort_by_slack -endpoint_path_count 1]
        if {![llength $paths]} {
            fault "$corner $check: no timed path from the core reset to the map SRAM pins"
            continue
        }
        set worst [lindex $paths 0]
        set slack [sta::time_sta_ui [$worst slack]]
        set endpoint [get_full_name [$worst pin]]
        puts $handle [format "%-8s %-6s %6d %10.3f  %s" $corner $check [llength $paths] $slack $endpoint]
        if {$slack < 0} {
            fault [format "%s %s: reset path to %s misses by %.3f ns" $corner $check $endpoint [expr {-$slack}]]
        }
    }
}
close $handle
puts [exec cat $folder/reset_paths.rpt]

} message]} {
    fault "reset paths could not be measured: $message"
}

if {[llength $faults]} {
    puts "reset_paths: [llength $faults] failures"
    exit 1
}
puts "reset_paths: pass"
