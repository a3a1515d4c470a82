# ============================================================================
# rc_correlation.tcl
# Layer RC and setup slack, global route against sign-off
# ============================================================================
#
# Run in openroad from the repository root once sign-off has timed the
# routed block:
#   openroad -no_init -exit flow/reports/rc_correlation.tcl
# RC_GRT_DB, RC_ROUTED_DB, RC_REFERENCE_DB and RC_SIGNOFF name the
# global-routed database, the final routed database, the routed database
# before the ECO stage and the sign-off output folder (defaults
# build/yalu_seg/grt.odb, final.odb, route.odb, build/signoff/yalu_seg).
# RC_REPORTS names the report folder (default build/yalu_seg/reports/
# rc_correlation). RC_REFERENCE_TSV and RC_AGREEMENT_TSV may name slack
# tables that an earlier run wrote (reference.tsv, agreement.tsv), in place
# of timing the extractions again. Exits with status 1 on a missed limit and
# when a figure is missing.
#
# The setup slack at global route is compared with extraction of the routed
# database that global route led to, before the ECO stage changes its
# netlist: on r12 the ECO took the worst slack on extraction from -0.161 to
# +0.012 ns, so comparing global route with sign-off after the ECO measured
# the ECO, not the estimate. That extraction is sign-off's own (the same
# rules, each corner scaled through its SPEF units), and the same timing of
# the final database must reproduce sign-off's slack on its worst endpoints.

set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL  $text"
}

if {[catch {

source flow/lib/common.tcl

set grt_db       [env_or RC_GRT_DB [stage_odb grt]]
set routed_db    [env_or RC_ROUTED_DB [stage_odb final]]
set reference_db [env_or RC_REFERENCE_DB [stage_odb route]]
set signoff   [env_or RC_SIGNOFF $flow(build)/signoff/$design(name)]
set rules     $env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set folder    [env_or RC_REPORTS [report_dir rc_correlation]]
file mkdir $folder
set corner    $timing(setup_corner)

# Limits of the specification
set cap_limit   0.05
set slack_limit 0.250
set endpoints   500

# The timing of an extraction here must give sign-off's slack within this
# on its worst endpoints, or it is no stand-in for sign-off
set agreement_limit 0.010

# ============================================================================
# Extraction on the routed block
# ============================================================================
# Runs in a session of its own, because a session holds one database. Each
# wire shape keeps a resistor of its own, so its R and C belong to one layer.
# The resistors give ohm and fF, and their total capacitance counts coupling
# as the SPEF's net totals do.
if {[env_or RC_PART ""] eq "extract"} {
    read_db $reference_db
    set block [ord::get_db_block]
    extract_parasitics -ext_model_file $rules -max_res 0 -no_merge_via_res

    set wires 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr wires
        foreach rseg [$net getRSegs] {
            set shape [$wire getShape [$rseg getShapeId]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [[[$via getTopLayer] getLowerLayer] getName]
                set length 1
            } else {
                set layer [[$shape getTechLayer] getName]
                set length [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
            }
            if {![info exists total_length($layer)]} {
                set total_length($layer)      0.0
                set total_resistance($layer)  0.0
                set total_capacitance($layer) 0.0
            }
            set total_length($layer)      [expr {$total_length($layer) + $length}]
            set total_resistance($layer)  [expr {$total_resistance($layer) + [$rseg getResistance 0]}]
            set total_capacitance($layer) [expr {$total_capacitance($layer) + 1e-3 * [$rseg getTotalCapacitance 0]}]
        }
    }
    if {$wires == 0} { error "$reference_db has no routed signal net" }

    # Layer, wire length in um (via count for a cut layer), ohm, pF
    set handle [open $folder/extracted.tsv w]
    foreach layer [array names total_length] {
        puts $handle [join [list $layer $total_length($layer) $total_resistance($layer) $total_capacitance($layer)] \t]
    }
    close $handle
    puts "rc_correlation: extracted $wires nets of $reference_db"
    exit 0
}


# ============================================================================
# Extracted setup slack of one routed database
# ============================================================================
# Runs in a session of its own. The extraction is sign-off's: the same
# rules and settings, and each corner's capacitance and resistance scaled as
# sign-off's SPEF units scale them (RC_C_SCALE, RC_R_SCALE).
if {[env_or RC_PART ""] eq "timing"} {
    read_libraries [list $corner]
    read_db $::env(RC_TIMING_DB)
    set ::clock_tree_built 1
    set ::scan_ports_free  0
    read_sdc $timing(sdc,func)
    set_operating_conditions -analysis_type on_chip_variation
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rules
    adjust_rc -res_factor $::env(RC_R_SCALE) -cc_factor $::env(RC_C_SCALE) -gndc_factor $::env(RC_C_SCALE)
    set table $::env(RC_TIMING_OUT)
    write_spef $table.spef
    read_spef $table.spef
    set count 0
    set handle [open $table.part w]
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
        if {[$end check_role] ni {setup {output setup}}} continue
        puts $handle [join [list [sta::get_full_name [$end pin]] [format %.6f [expr {[$end slack] * 1e9}]]] \t]
        incr count
    }
    close $handle
    if {$count == 0} { error "no setup endpoint in $::env(RC_TIMING_DB)" }
    file rename -force $table.part $table
    file delete $table.spef
    puts "rc_correlation: timed $count setup endpoints of $::env(RC_TIMING_DB)"
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach path [list $grt_db $routed_db $reference_db $rules $flow(layer_rc)] {
    if {![file exists $path]} { error "$path is missing" }
}
set tables [glob -nocomplain $signoff/timing/func/${corner}_*/sta.tsv]
if {[llength $tables] != 1} {
    error "expected one $corner timing table under $signoff/timing/func, found [llength $tables]"
}
set signoff_table [lindex $tables 0]

# ----------------------------------------------------------------------------
# Sign-off parasitic corners
# ----------------------------------------------------------------------------
# Sign-off extracts once and scales each corner's SPEF through its units
# (*C_UNIT 1.12 PF at the slow corner). The scales against the typical SPEF
# carry over to the comparison and to the RC file.
foreach {flow_corner pattern} {slow slow_* fast fast_* typical typ_*} {
    set files [glob -nocomplain $signoff/parasitics/$pattern.spef]
    if {[llength $files] != 1} { error "expected one $pattern.spef under $signoff/parasitics, found [llength $files]" }
    set spef($flow_corner) [lindex $files 0]
    set handle [open $spef($flow_corner)]
    set header [read $handle 2000]
    close $handle
    if {![regexp -line {^\*C_UNIT +(\S+) +(PF|FF)} $header -> c_value c_name]
        || ![regexp -line {^\*R_UNIT +(\S+) +(OHM|KOHM)} $header -> r_value r_name]} {
        error "cannot read the units of $spef($flow_corner)"
    }
    set c_unit($flow_corner) [expr {$c_name eq "PF" ? $c_value : $c_value * 1e-3}]
    set r_unit($flow_corner) [expr {$r_name eq "OHM" ? $r_value : $r_value * 1e3}]
}
foreach flow_corner {slow fast typical} {
    set c_scale($flow_corner) [expr {$c_unit($flow_corner) / $c_unit(typical)}]
    set r_scale($flow_corner) [expr {$r_unit($flow_corner) / $r_unit(typical)}]
}

# Net capacitance in the setup corner's SPEF (pF)
set spef_total 0.0
set handle [open $spef($corner)]
while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        set spef_total [expr {$spef_total + [lindex [regexp -all -inline {\S+} $line] 2]}]
    }
}
close $handle
set spef_total [expr {$spef_total * $c_unit($corner)}]
if {$spef_total <= 0} { error "$spef($corner) holds no net capacitance" }

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
file delete $folder/extracted.tsv
set ::env(RC_PART) extract
set status [catch {exec timeout 3600 openroad -no_init -no_splash -threads [env_or THREADS 4] -exit \
                       [info script] >& $folder/extract.log}]
unset ::env(RC_PART)
if {$status} {
    set handle [open $folder/extract.log]
    set reason [lindex [lsearch -all -inline [split [read $handle] \n] "FAIL*"] 0]
    close $handle
    if {$reason eq ""} { set reason "it stopped without a verdict, after an hour at most" }
    error "extraction of $reference_db failed: [regsub {^FAIL +} $reason {}] (see $folder/extract.log)"
}

set handle [open $folder/extracted.tsv]
foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] layer length resistance capacitance
    if {![string is double -strict $capacitance]} { error "cannot read extracted.tsv line: $line" }
    set extraction($layer) [list $length $resistance $capacitance]
}
close $handle

# Length (um or vias), resistance (ohm) and capacitance (pF) of a layer
proc extracted {layer} {
    if {[info exists ::extraction($layer)]} { return $::extraction($layer) }
    return {0.0 0.0 0.0}
}

# ----------------------------------------------------------------------------
# Sign-off setup slack
# ----------------------------------------------------------------------------
# Rows: slack, max, check role, port flag, slack (ns), endpoint, startpoint
set signoff_slack {}
set handle [open $signoff_table]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} continue
    lassign $fields - - role port slack endpoint
    if {$role ni {setup {output setup}}} continue
    if {![string is double -strict $slack]} { error "cannot read the slack in $signoff_table: $line" }
    lappend signoff_slack [list $endpoint $slack]
}
close $handle
if {[llength $signoff_slack] < $endpoints} {
    error "$signoff_table holds [llength $signoff_slack] setup endpoints, fewer than $endpoints"
}
set signoff_worst_list [lrange [lsort -real -index 1 $signoff_slack] 0 [expr {$endpoints - 1}]]

# ----------------------------------------------------------------------------
# Extracted setup slack before and after the ECO
# ----------------------------------------------------------------------------
# Times the extraction of a database in a session of its own, and returns
# its slack table
proc timed_extraction {database table} {
    set ::env(RC_PART)       timing
    set ::env(RC_TIMING_DB)  $database
    set ::env(RC_TIMING_OUT) $table
    set ::env(RC_C_SCALE)    $::c_scale($::corner)
    set ::env(RC_R_SCALE)    $::r_scale($::corner)
    file delete $table
    set log [file rootname $table].log
    set status [catch {exec timeout 3600 openroad -no_init -no_splash -threads [env_or THREADS 4] -exit \
                           [info script] >& $log}]
    unset ::env(RC_PART) ::env(RC_TIMING_DB) ::env(RC_TIMING_OUT) ::env(RC_C_SCALE) ::env(RC_R_SCALE)
    if {$status || ![file exists $table]} {
        error "timing the extraction of $database failed, after an hour at most (see $log)"
    }
    return $table
}

# Endpoint and slack (ns) a line
proc read_slack_table {table} {
    set slack {}
    set handle [open $table]
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split $line \t] endpoint value
        if {![string is double -strict $value]} { error "cannot read the slack in $table: $line" }
        dict set slack $endpoint $value
    }
    close $handle
    if {[dict size $slack] < $::endpoints} {
        error "$table holds [dict size $slack] setup endpoints, fewer than $::endpoints"
    }
    return $slack
}

set reference_table [env_or RC_REFERENCE_TSV ""]
if {$reference_table eq ""} { set reference_table [timed_extraction $reference_db $folder/reference.tsv] }
set reference_slack [read_slack_table $reference_table]
set agreement_table [env_or RC_AGREEMENT_TSV ""]
if {$agreement_table eq ""} { set agreement_table [timed_extraction $routed_db $folder/agreement.tsv] }
set agreement_slack [read_slack_table $agreement_table]

# The same timing on the final database against sign-off's slack
set agreement {}
foreach item $signoff_worst_list {
    lassign $item endpoint slack
    if {![dict exists $agreement_slack $endpoint]} {
        error "sign-off endpoint $endpoint has no setup path in $agreement_table"
    }
    lappend agreement [expr {abs([dict get $agreement_slack $endpoint] - $slack)}]
}
set agreement_largest [tcl::mathfunc::max {*}$agreement]
set agreement_mean    [expr {[tcl::mathop::+ {*}$agreement] / [llength $agreement]}]
if {$agreement_largest > $agreement_limit} {
    fault [format "timing of the final database's extraction differs from sign-off by up to %.3f ns on its %d worst endpoints, limit %.3f ns" \
               $agreement_largest $endpoints $agreement_limit]
}

set worst {}
dict for {endpoint slack} $reference_slack { lappend worst [list $endpoint $slack] }
set worst [lrange [lsort -real -index 1 $worst] 0 [expr {$endpoints - 1}]]

# ============================================================================
# Global route
# ============================================================================
read_libraries [list $corner]
read_db $grt_db
read_layer_rc
set block [ord::get_db_block]
set technology [ord::get_db_tech]

set ::clock_tree_built 1
set ::scan_ports_free  0
read_sdc $timing(sdc,func)
set_operating_conditions -analysis_type on_chip_variation
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Wire capacitance by layer
# ----------------------------------------------------------------------------
# The estimate is the global-route length on each layer times that layer's
# capacitance in the technology set-up, as estimate_parasitics takes it. It
# is compared with the extraction at the setup corner's scale. Global
# routing uses only the signal layers, so Metal1 (pin access wires added by
# the detailed router) is listed and not judged.
set layers [$technology getLayers]
set routed_nets 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set index 0
    set any 0
    foreach length [grt::route_layer_lengths $net] {
        if {$length > 0} {
            set name [[lindex $layers $index] getName]
            if {![info exists grt_length($name)]} { set grt_length($name) 0 }
            if {![info exists class_length($type,$name)]} { set class_length($type,$name) 0 }
            incr grt_length($name) $length
            incr class_length($type,$name) $length
            set any 1
        }
        incr index
    }
    incr routed_nets $any
}
if {$routed_nets == 0} { error "$grt_db holds no global routes" }

# route_layer_lengths also counts, for every pin, the distance from the pin
# to the centre of its gcell on the lowest signal layer (about 3 um a pin on
# 7.2 um gcells), and the estimate on global routes gives that stub the
# layer's wire R and C, as it does the route segments: on r14's grt.odb the
# estimate's net capacitance equals these lengths times the table's
# capacitance to within 0.1 pF of 790 pF. The layers are therefore judged
# on the lengths that the estimate uses, and the route segments and the
# stubs are listed apart. Until r14 this check put a modelled pin access
# wire of 0.663 um a pin in place of the stubs, and so judged a figure that
# the estimate does not use (Metal2 +1.1% on r14's block, where the
# estimate gives +72%).
# The segment file writes most net names without the database's escapes
set net_types {}
foreach net [$block getNets] {
    dict set net_types [$net getName] [$net getSigType]
    dict set net_types [string map {\\ ""} [$net getName]] [$net getSigType]
}
grt::write_segments $folder/grt_segments.txt
set handle [open $folder/grt_segments.txt]
set type ""
while {[gets $handle line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 1 && [lindex $fields 0] ni {( )}} {
        set name [lindex $fields 0]
        if {![dict exists $net_types $name]} { error "the segment file names net $name, which the database lacks" }
        set type [dict get $net_types $name]
        continue
    }
    if {[llength $fields] != 6} continue
    lassign $fields x0 y0 bottom x1 y1 top
    if {$bottom ne $top || $type ni {SIGNAL CLOCK}} continue
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {![info exists wire_length($bottom)]} { set wire_length($bottom) 0 }
    if {![info exists segment_length($type,$bottom)]} { set segment_length($type,$bottom) 0 }
    incr wire_length($bottom) $length
    incr segment_length($type,$bottom) $length
}
close $handle
if {![array size wire_length]} { error "cannot read the global route segments in $folder/grt_segments.txt" }

# Pins that the detailed router reaches from the lowest signal layer
set cell_pins 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} { incr cell_pins }
    }
}

lassign [split $route(signal_layers) -] lowest highest
set first [lsearch $tech(routing_layers) $lowest]
set last  [lsearch $tech(routing_layers) $highest]
if {$first < 0 || $last < 0} { error "the signal layers $route(signal_layers) are not routing layers" }
set judged [lrange $tech(routing_layers) $first $last]

set scene [sta::cmd_scene]
set rows {}
set total_estimate 0.0
set total_extracted 0.0
foreach name $tech(routing_layers) {
    set segments 0.0
    if {[info exists wire_length($name)]} { set segments [ord::dbu_to_microns $wire_length($name)] }
    set microns 0.0
    if {[info exists grt_length($name)]} { set microns [ord::dbu_to_microns $grt_length($name)] }
    set stubs [expr {$microns - $segments}]
    if {$stubs < -1.0} { error [format "%s: the estimate's length %.0f um is shorter than its route segments %.0f um" $name $microns $segments] }
    set estimate [expr {$microns * [est::layer_capacitance [$technology findLayer $name] $scene] * 1e6}]
    lassign [extracted $name] length - capacitance
    set capacitance [expr {$capacitance * $c_scale($corner)}]
    set total_estimate  [expr {$total_estimate + $estimate}]
    set total_extracted [expr {$total_extracted + $capacitance}]

    set difference -
    if {$capacitance > 0} { set difference [format %+.1f [expr {100.0 * ($estimate - $capacitance) / $capacitance}]] }
    set verdict -
    if {$name ni $judged} {
        set verdict "not judged"
    } elseif {$capacitance <= 0 && $estimate <= 0} {
        set verdict unused
    } elseif {$capacitance <= 0} {
        set verdict missed
        fault [format "%s carries %.0f um of global route and no extracted wire" $name $microns]
    } elseif {abs($estimate - $capacitance) <= $cap_limit * $capacitance} {
        set verdict met
    } else {
        set verdict missed
        fault [format "%s wire capacitance %.2f pF estimated against %.2f pF extracted (%s%%), limit %.0f%%" \
                   $name $estimate $capacitance $difference [expr {100 * $cap_limit}]]
    }
    lappend rows [list $name $segments $stubs $length $estimate $capacitance $difference $verdict]
}
if {$total_extracted <= 0} { error "the extraction holds no wire capacitance" }

# Both extractions must agree on the block's wire capacitance, or the layer
# figures above do not describe what sign-off timed.
set spef_difference [expr {100.0 * ($total_extracted - $spef_total) / $spef_total}]
if {abs($spef_difference) > 1.0} {
    fault [format "extraction gives %.2f pF of wire against %.2f pF in %s (%+.1f%%)" \
               $total_extracted $spef_total [file tail $spef($corner)] $spef_difference]
}

# ----------------------------------------------------------------------------
# Setup slack of the worst endpoints before the ECO
# ----------------------------------------------------------------------------
set grt_slack {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
    if {[$end check_role] ni {setup {output setup}}} continue
    dict set grt_slack [sta::get_full_name [$end pin]] [expr {[$end slack] * 1e9}]
}

set differences {}
set missing {}
set outside 0
foreach item $worst {
    lassign $item endpoint slack
    if {![dict exists $grt_slack $endpoint]} {
        lappend missing $endpoint
        continue
    }
    set estimate [dict get $grt_slack $endpoint]
    set difference [expr {$estimate - $slack}]
    if {abs($difference) > $slack_limit} { incr outside }
    lappend differences [list [expr {abs($difference)}] $endpoint $slack $estimate $difference]
}
if {[llength $missing]} {
    error "[llength $missing] endpoints of the reference have no setup path at global route, first [lindex $missing 0]"
}
set differences [lsort -real -decreasing -index 0 $differences]
set largest [lindex $differences 0 0]
set mean [expr {[tcl::mathop::+ {*}[lmap item $differences { lindex $item 4 }]] / [llength $differences]}]
set reference_worst [lindex $worst 0 1]
set grt_worst [tcl::mathfunc::min {*}[lmap item $differences { lindex $item 3 }]]
if {$outside} {
    fault [format "%d of the %d worst setup endpoints before the ECO differ from extraction by more than %.2f ns (largest %.3f ns)" \
               $outside $endpoints $slack_limit $largest]
}

# ============================================================================
# Layer RC file
# ============================================================================
# Wires take R and C per micron of global route and vias R per via from the
# extraction: a layer's extracted R and C are divided by the length that the
# estimate on global routes gives it, so that the estimate gives each
# layer's extracted total. In r12 the detailed router ran 6.1% longer than
# the global routes on TopMetal1 and 4.0% on Metal3, and 1.8% and 2.1%
# shorter on Metal4 and Metal5, so a table per routed micron read
# TopMetal1 12.3% short. The ratios are the same in the next run only if
# this table is stable, which the stability rows below show. Metal1 carries
# no signal route, so it keeps the technology LEF's values. The lowest
# signal layer is divided by its routed length, the route segments and the
# detailed router's pin access wires, while the estimate gives that layer
# the route segments and a stub from each pin to its gcell centre: the
# estimate then reads that layer high by the stubs (Metal2 +72% on r14's
# block), which the layer half above judges.
# Each corner that sign-off scales gets the scaled wire RC of its own, in
# sessions that define that corner. The estimates before global routing
# weight each layer by the length that global routing gives it, separately
# for signal and clock nets.
proc extracted_rc {layer} {
    lassign [extracted $layer] length resistance capacitance
    set microns [estimated_length $layer]
    return [list [expr {$resistance / $microns / 1000.0}] [expr {$capacitance / $microns}]]
}

# Wire length that the estimate on global routes gives a layer: the route
# segments, and on the lowest layer the pin access wires, which the new
# table sets to the routed length less the segments
proc estimated_length {layer} {
    if {$layer eq [lindex $::judged 0]} { return [lindex [extracted $layer] 0] }
    if {![info exists ::wire_length($layer)] || $::wire_length($layer) <= 0} {
        error "$layer carries extracted wire and no global route"
    }
    return [ord::dbu_to_microns $::wire_length($layer)]
}

set source_run    [env_or RC_RUN "an unnamed run"]
set source_commit [env_or RC_COMMIT [exec git rev-parse --short HEAD]]
set wire_layers {}
foreach name $judged {
    if {[lindex [extracted $name] 0] > 0} { lappend wire_layers $name }
}
if {![llength $wire_layers]} { error "the extraction holds no wire on the signal layers $judged" }

# Layer mix of global routing by net class
foreach type {SIGNAL CLOCK} {
    set total 0.0
    set weighted_r 0.0
    set weighted_c 0.0
    foreach name $wire_layers {
        if {![info exists segment_length($type,$name)]} continue
        set microns [ord::dbu_to_microns $segment_length($type,$name)]
        lassign [extracted_rc $name] resistance capacitance
        set total      [expr {$total + $microns}]
        set weighted_r [expr {$weighted_r + $microns * $resistance}]
        set weighted_c [expr {$weighted_c + $microns * $capacitance}]
    }
    if {$total <= 0} { error "global routing holds no [string tolower $type] wire" }
    set wire_mix($type) [list [expr {$weighted_r / $total}] [expr {$weighted_c / $total}]]
}

set rc [open $folder/layer_rc.tcl w]
puts $rc "# ============================================================================"
puts $rc "# layer_rc.tcl"
puts $rc "# Layer RC extracted on the routed Yalu-SEG block"
puts $rc "# ============================================================================"
puts $rc "# Generated by flow/reports/rc_correlation.tcl from $source_run (commit"
puts $rc "# $source_commit), [file tail $reference_db] extracted with [file tail $rules], per micron"
puts $rc "# of the global routes of [file tail $grt_db]."
puts $rc "# Regenerate with make layer-rc; do not edit by hand."
puts $rc ""
puts $rc "# Wires (kohm/um, pF/um)"
foreach name $wire_layers {
    lassign [extracted_rc $name] resistance capacitance
    puts $rc [format "set_layer_rc -layer %-10s -resistance %.5e -capacitance %.5e" $name $resistance $capacitance]
}
# Pin access wire of the detailed router a cell pin, on the lowest layer
set lowest_layer [lindex $judged 0]
set access [expr {([lindex [extracted $lowest_layer] 0] - [ord::dbu_to_microns $wire_length($lowest_layer)]) / $cell_pins}]
puts $rc ""
puts $rc "# Pin access wire a cell pin (um), which global routing does not give"
puts $rc [format "set ::pin_access_wire {%s %.3f}" $lowest_layer $access]

puts $rc ""
puts $rc "# Estimates before global routing, by the layer mix of global routing"
foreach {type option} {SIGNAL -signal CLOCK -clock} {
    lassign $wire_mix($type) resistance capacitance
    puts $rc [format "set_wire_rc %-7s -resistance %.5e -capacitance %.5e" $option $resistance $capacitance]
}

foreach flow_corner {slow fast} {
    if {$c_scale($flow_corner) == 1.0 && $r_scale($flow_corner) == 1.0} continue
    puts $rc ""
    puts $rc [format "# %s corner, C times %.3f and R times %.3f as in sign-off's parasitics" \
                  [string totitle $flow_corner] $c_scale($flow_corner) $r_scale($flow_corner)]
    puts $rc "if \{\[sta::find_scene $flow_corner\] ne \"NULL\"\} \{"
    foreach name $wire_layers {
        lassign [extracted_rc $name] resistance capacitance
        puts $rc [format "    set_layer_rc -corner %-5s -layer %-10s -resistance %.5e -capacitance %.5e" $flow_corner \
                      $name [expr {$r_scale($flow_corner) * $resistance}] [expr {$c_scale($flow_corner) * $capacitance}]]
    }
    foreach {type option} {SIGNAL -signal CLOCK -clock} {
        lassign $wire_mix($type) resistance capacitance
        puts $rc [format "    set_wire_rc  -corner %-5s %-7s -resistance %.5e -capacitance %.5e" $flow_corner $option \
                      [expr {$r_scale($flow_corner) * $resistance}] [expr {$c_scale($flow_corner) * $capacitance}]]
    }
    puts $rc "\}"
}
puts $rc ""
puts $rc "# Vias (kohm per via)"
foreach name $tech(via_layers) {
    lassign [extracted $name] count resistance
    if {$count <= 0} { error "the extraction holds no $name via" }
    puts $rc [format "set_layer_rc -via   %-10s -resistance %.5e" $name [expr {$resistance / $count / 1000.0}]]
}

close $rc

# Nominal capacitance of the table that the flow read, against the new one
set handle [open $flow(layer_rc)]
set previous_table [read $handle]
close $handle
set stability {}
foreach name $wire_layers {
    lassign [extracted_rc $name] - capacitance
    set previous -
    regexp -line "^set_layer_rc -layer +$name +-resistance +\\S+ +-capacitance +(\\S+)" $previous_table -> previous
    set difference -
    if {[string is double -strict $previous]} {
        set difference [format %+.1f [expr {100.0 * ($capacitance - $previous) / $previous}]]
    }
    lappend stability [list $name $previous $capacitance $difference]
}

# ============================================================================
# Report and record
# ============================================================================
set total_difference [format %+.1f [expr {100.0 * ($total_estimate - $total_extracted) / $total_extracted}]]

set report [open $folder/rc_correlation.rpt w]
foreach channel [list stdout $report] {
    puts $channel "RC correlation of $grt_db against $routed_db, $reference_db and $signoff_table"
    puts $channel [format "Extraction at the %s corner: nominal capacitance times %.3f, as sign-off scales it" \
                       $corner $c_scale($corner)]
    puts $channel ""
    set stub_total [tcl::mathop::+ {*}[lmap row $rows { lindex $row 2 }]]
    puts $channel [format "Cell pins %d; the estimate's pin stubs, %.0f um in all, %.2f um a cell pin" \
                       $cell_pins $stub_total [expr {$stub_total / $cell_pins}]]
    puts $channel ""
    puts $channel [format "%-10s %12s %10s %12s %11s %11s %9s  %s" Layer "Segm. (um)" "Stubs (um)" "Routed (um)" \
                       "Est. (pF)" "Extr. (pF)" "Diff (%)" Verdict]
    foreach row $rows {
        lassign $row name segments stubs length estimate capacitance difference verdict
        puts $channel [format "%-10s %12.0f %10.0f %12.0f %11.2f %11.2f %9s  %s" $name $segments $stubs \
                           $length $estimate $capacitance $difference $verdict]
    }
    puts $channel [format "%-10s %12s %10s %12s %11.2f %11.2f %9s" Total "" "" "" $total_estimate $total_extracted \
                       $total_difference]
    puts $channel [format "%-10s %12s %10s %12s %11s %11.2f %9s  %s" SPEF "" "" "" "" $spef_total \
                       [format %+.1f $spef_difference] "sign-off's nets, against the extraction"]
    puts $channel ""
    puts $channel [format "%-52s %9s" "Setup endpoints at the $corner corner" Value]
    puts $channel [format "%-52s %9d" "Worst endpoints before the ECO compared" [llength $differences]]
    puts $channel [format "%-52s %9.3f" "Worst slack on extraction before the ECO (ns)" $reference_worst]
    puts $channel [format "%-52s %9.3f" "Worst of them at global route (ns)" $grt_worst]
    puts $channel [format "%-52s %+9.3f" "Mean difference, global route less extraction (ns)" $mean]
    puts $channel [format "%-52s %9.3f" "Largest difference (ns)" $largest]
    puts $channel [format "%-52s %9d" "Beyond [format %.2f $slack_limit] ns" $outside]
    puts $channel [format "%-52s %9.3f" "Final database: mean |extraction - sign-off| (ns)" $agreement_mean]
    puts $channel [format "%-52s %9.3f" "Final database: largest |extraction - sign-off| (ns)" $agreement_largest]
    puts $channel ""
    puts $channel "Nominal wire capacitance (pF/um), the flow's table against this extraction"
    puts $channel [format "%-10s %12s %12s %9s" Layer "Flow table" Extracted "Diff (%)"]
    foreach row $stability {
        lassign $row name previous capacitance difference
        puts $channel [format "%-10s %12s %12.5e %9s" $name $previous $capacitance $difference]
    }
}
puts $report ""
puts $report [format "%-64s %10s %10s %10s" "Endpoint, largest differences first" "Extracted" "GRT" "Diff"]
foreach item [lrange $differences 0 19] {
    lassign $item - endpoint slack estimate difference
    puts $report [format "%-64s %10.3f %10.3f %+10.3f" $endpoint $slack $estimate $difference]
}
close $report

# Record for runs/
set record [open $folder/correlation.rst w]
puts $record [format "The global-route estimate is compared by layer with extraction on the routed block at the %s corner, %s" \
                  $corner [format "whose capacitance sign-off scales by %.2f." $c_scale($corner)]]
puts $record ""
puts $record "==========  ==========  ==========  =========  ==========="
puts $record "Layer       Est. (pF)   Extr. (pF)  Diff (%)   Verdict"
puts $record "==========  ==========  ==========  =========  ==========="
foreach row $rows {
    lassign $row name segments stubs length estimate capacitance difference verdict
    puts $record [format "%-10s  %10.2f  %10.2f  %9s  %s" $name $estimate $capacitance $difference $verdict]
}
puts $record [format "%-10s  %10.2f  %10.2f  %9s" Total $total_estimate $total_extracted $total_difference]
puts $record "==========  ==========  ==========  =========  ==========="
puts $record ""
puts $record [format "Setup slack of the %d worst endpoints on extraction of the routed database before the ECO is compared at the %s corner. The same timing of the final database's extraction differs from sign-off by %.3f ns at most on sign-off's %d worst endpoints." $endpoints $corner $agreement_largest $endpoints]
puts $record ""
puts $record "============================================  ========"
puts $record "Figure                                        Value"
puts $record "============================================  ========"
puts $record [format "%-44s  %8.3f" "Worst slack on extraction (ns)" $reference_worst]
puts $record [format "%-44s  %8.3f" "Worst of them at global route (ns)" $grt_worst]
puts $record [format "%-44s  %+8.3f" "Mean difference (ns)" $mean]
puts $record [format "%-44s  %8.3f" "Largest difference (ns)" $largest]
puts $record [format "%-44s  %8d" "Beyond [format %.2f $slack_limit] ns" $outside]
puts $record "============================================  ========"
close $record
puts "rc_correlation: wrote $folder/layer_rc.tcl, rc_correlation.rpt and correlation.rst"

} message]} {
    fault "correlation could not run: $message"
}

if {[llength $faults]} {
    puts "rc_correlation: [llength $faults] faults"
    exit 1
}
puts "rc_correlation: pass"
exit 0
