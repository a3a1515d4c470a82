# ============================================================================
# sessions.tcl
# Timing and net data of one database for the estimate analysis of run r14
# ============================================================================
#
# Run in openroad from the repository root on a build that holds grt.odb and
# route.odb of one run (FLOW_BUILD, default build):
#   ANALYSIS=ext  extraction of route.odb as the RC correlation times it
#                 (slow corner, capacitance times 1.12): the 500 worst setup
#                 paths (ext500.rpt), its SPEF (route_ext.spef), its DEF
#   ANALYSIS=grt  estimate on the global routes of grt.odb with the layer
#                 table LAYER_RC: the same start and end points
#                 (grt500.rpt, from pairs.tcl that compare.py writes), the
#                 estimate's SPEF (grt_est.spef) and route_layer_lengths of
#                 every net (grt_layer.tsv)
# ANALYSIS_OUT names the output folder (default build/r14_estimate).

source flow/lib/common.tcl
set out [env_or ANALYSIS_OUT $flow(build)/r14_estimate]
file mkdir $out
set mode $::env(ANALYSIS)
if {$mode ni {ext grt}} { error "ANALYSIS must be ext or grt" }

read_libraries [list slow]
if {$mode eq "grt"} {
    read_db [stage_odb grt]
    read_layer_rc
} else {
    read_db [stage_odb route]
}
set ::clock_tree_built 1
set ::scan_ports_free  0
read_sdc $timing(sdc,func)
set_operating_conditions -analysis_type on_chip_variation

if {$mode eq "ext"} {
    # The DEF first: extraction orders the wires again, with vias inside
    # the paths, which compare.py does not read
    write_def $out/route.def
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
    write_spef $out/route_ext.spef
    read_spef $out/route_ext.spef
    report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -fields {slew capacitance} \
        -format full_clock_expanded -digits 4 > $out/ext500.rpt
} else {
    estimate_parasitics -global_routing -spef_file $out/grt_est.spef
    set handle [open $out/grt_layer.tsv w]
    set layers [[ord::get_db_tech] getLayers]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set row [list [$net getName] [$net getSigType] [llength [$net getITerms]]]
        array unset length
        set index 0
        foreach value [grt::route_layer_lengths $net] {
            set length([[lindex $layers $index] getName]) $value
            incr index
        }
        foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
            lappend row [expr {[info exists length($name)] ? [ord::dbu_to_microns $length($name)] : 0}]
        }
        puts $handle [join $row \t]
    }
    close $handle
    file delete $out/grt500.rpt
    if {![file exists $out/pairs.tcl]} { error "$out/pairs.tcl is missing: run compare.py pairs after ANALYSIS=ext" }
    source $out/pairs.tcl
}
puts "analysis: $mode written to $out"
