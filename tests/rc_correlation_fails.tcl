# ============================================================================
# rc_correlation_fails.tcl
# RC correlation rejects skewed layer RC and slack
# ============================================================================
#
# Run in openroad from the repository root, after the correlation passes on
# the same inputs:
#   openroad -no_init -exit tests/rc_correlation_fails.tcl
# RC_GRT_DB, RC_ROUTED_DB, RC_REFERENCE_DB and RC_SIGNOFF are passed on to
# the correlation. The slack tables that the passing run timed on extraction
# (reference.tsv before the ECO, agreement.tsv on the final database) are
# given to each case, shifted where a case needs it, in place of timing the
# extractions again.

source flow/lib/common.tcl

set signoff [env_or RC_SIGNOFF $flow(build)/signoff/$design(name)]
set folder  $flow(block)/rc_correlation_fails
file delete -force $folder
file mkdir $folder

# Runs the correlation with the given environment, and returns its status
# and FAIL lines
proc run_correlation {settings} {
    lappend settings RC_REPORTS $::folder/reports
    set assignments [lmap {name value} $settings { string cat $name = $value }]
    set status [catch {exec env {*}$assignments openroad -no_init -no_splash -exit \
                           flow/reports/rc_correlation.tcl 2>@1} output]
    set code [expr {$status ? [lindex $::errorCode 2] : 0}]
    return [list $code [lsearch -all -inline [split $output "\n"] "FAIL*"]]
}

set verdicts {}

# ----------------------------------------------------------------------------
# Capacitance doubled, slack before the ECO and at sign-off 2 ns lower
# ----------------------------------------------------------------------------
# On inputs that meet every limit, the doubled capacitance is at least 90%
# high, each endpoint before the ECO at least 1.75 ns off global route, and
# the final database's timing at least 1.99 ns off sign-off, so every layer,
# the endpoints and the agreement must miss.
set passed $flow(block)/reports/rc_correlation
foreach table {reference.tsv agreement.tsv} {
    if {![file exists $passed/$table]} { error "rc_correlation_fails: $passed/$table is missing, run the correlation first" }
}
set handle [open $passed/reference.tsv]
set shifted [open $folder/reference.tsv w]
foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] endpoint value
    puts $shifted [join [list $endpoint [format %.6f [expr {$value - 2.0}]]] \t]
}
close $shifted
close $handle
file copy -force $passed/agreement.tsv $folder/agreement.tsv

set handle [open $flow(layer_rc)]
set scaled [open $folder/layer_rc.tcl w]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\s*set_layer_rc +(?:-corner +\S+ +)?-layer +\S+ +-resistance +\S+ +-capacitance +)(\S+)(.*)$} $line -> head value tail]} {
        set line "$head[format %.5e [expr {2.0 * $value}]]$tail"
    }
    puts $scaled $line
}
close $scaled
close $handle

set tables [glob -nocomplain $signoff/timing/func/$timing(setup_corner)_*/sta.tsv]
if {[llength $tables] != 1} { error "rc_correlation_fails: no $timing(setup_corner) timing table under $signoff" }
set corner_folder [file tail [file dirname [lindex $tables 0]]]
file mkdir $folder/signoff/timing/func/$corner_folder
set handle [open [lindex $tables 0]]
set shifted [open $folder/signoff/timing/func/$corner_folder/sta.tsv w]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "max"} {
        lset fields 4 [format %.6f [expr {[lindex $fields 4] - 2.0}]]
    }
    puts $shifted [join $fields \t]
}
close $shifted
close $handle
file link -symbolic $folder/signoff/parasitics [file normalize $signoff/parasitics]

lassign [run_correlation [list LAYER_RC $folder/layer_rc.tcl RC_SIGNOFF $folder/signoff \
                             RC_REFERENCE_TSV $folder/reference.tsv RC_AGREEMENT_TSV $folder/agreement.tsv]] code failures
set layers    [llength [lsearch -all $failures "*wire capacitance*limit 5%"]]
set slack     [lsearch -inline $failures "*of the 500 worst setup endpoints before the ECO differ*"]
set agreement [lsearch -inline $failures "*differs from sign-off by up to*"]
lappend verdicts [expr {$code == 1 && $layers > 0 && $slack ne "" && $agreement ne ""}] \
    "skewed RC and slack: status $code, $layers layers missed, [expr {$slack eq "" ? [lindex $failures 0] : $slack}];\
     [expr {$agreement eq "" ? "agreement not flagged" : $agreement}]"

# ----------------------------------------------------------------------------
# Sign-off not run
# ----------------------------------------------------------------------------
lassign [run_correlation [list RC_SIGNOFF $folder/empty \
                             RC_REFERENCE_TSV $passed/reference.tsv RC_AGREEMENT_TSV $passed/agreement.tsv]] code failures
lappend verdicts [expr {$code == 1 && [llength $failures] == 1}] "no sign-off tables: status $code, [lindex $failures 0]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set missed 0
foreach {caught text} $verdicts {
    puts [format "%-6s %s" [expr {$caught ? "PASS" : "FAIL"}] $text]
    if {!$caught} { incr missed }
}
puts "rc_correlation_fails: [expr {[llength $verdicts] / 2 - $missed}] passed, $missed failed"
exit [expr {$missed ? 1 : 0}]
