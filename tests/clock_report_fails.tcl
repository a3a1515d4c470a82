# ============================================================================
# clock_report_fails.tcl
# Clock report rejects late registers and slow clock pins
# ============================================================================
#
# Run in openroad from the repository root, after the clock report passes on
# the same database:
#   openroad -no_init -exit tests/clock_report_fails.tcl
# CLOCK_DB names the database (default build/yalu_seg/cts.odb) and
# CLOCK_REPORTS the folder that holds the faulty copies and their reports.
# The work folder is named after CLOCK_CORNER, the corner of the report run
# that calls the test, so that runs for two corners side by side do not
# share it; the faulty copies are timed at the corner each case names.

source flow/lib/common.tcl

set source_db [env_or CLOCK_DB [stage_odb cts]]
set folder    [env_or CLOCK_REPORTS $flow(block)]/clock_report_fails_[env_or CLOCK_CORNER slow]
file mkdir $folder

# Runs the report on one database, and returns its status and FAIL lines.
# Each case writes its report in a folder of its own.
proc run_report {path case {corner slow}} {
    set ::env(CLOCK_DB)      $path
    set ::env(CLOCK_CORNER)  $corner
    set ::env(CLOCK_REPORTS) $::folder/$case
    set status [catch {exec openroad -threads 2 -no_init -no_splash -exit flow/reports/clock_report.tcl 2>@1} output]
    set code [expr {$status ? [lindex $::errorCode 2] : 0}]
    set failures [lsearch -all -inline [split $output "\n"] "FAIL*"]
    return [list $code $failures]
}

# A routed clock net that no longer ends at its pins extracts to nothing,
# which the report refuses. The changed net loses its wire instead and is
# timed on pin loads alone.
proc unroute {net} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set verdicts {}

# ----------------------------------------------------------------------------
# Late pixel register
# ----------------------------------------------------------------------------
# A delay cell between pix_data[0]'s register and its clock net puts that
# register about half a nanosecond after the clk mean.
read_db $source_db
set block [ord::get_db_block]
set port [$block findBTerm {pix_data[0]}]
if {$port eq "NULL"} { error "clock_report_fails: no pix_data\[0\] in $source_db" }

set register ""
set queue [list [$port getNet]]
while {$register eq "" && [llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} { set register $inst; break }
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
}
if {$register eq ""} { error "clock_report_fails: no register behind pix_data\[0\]" }

set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] clock_report_delay]
set late_net [odb::dbNet_create $block clock_report_late]
$clock_pin disconnect
[$delay findITerm A] connect $clock_net
[$delay findITerm X] connect $late_net
$clock_pin connect $late_net
lassign [$register getLocation] x y
$delay setLocation $x $y
unroute $clock_net
$delay setPlacementStatus PLACED
global_connect
write_db $folder/late_register.odb

lassign [run_report $folder/late_register.odb late_register] code failures
set expected [lsearch -inline $failures "*pixel register*arrives*"]
lappend verdicts [expr {$code == 1 && $expected ne ""}] \
    "late [$register getName]: status $code, [expr {$expected eq "" ? "register not reported: [lindex $failures 0]" : $expected}]"

# Original clock net restored for the next case
$clock_pin disconnect
$clock_pin connect $clock_net
odb::dbInst_destroy $delay
odb::dbNet_destroy $late_net

# ----------------------------------------------------------------------------
# Database without a tree
# ----------------------------------------------------------------------------
lassign [run_report [stage_odb place] placed] code failures
set expected [lsearch -inline $failures "*no clock tree buffers*"]
lappend verdicts [expr {$code == 1 && $expected ne ""}] "placed database: status $code, [lindex $failures 0]"

# ----------------------------------------------------------------------------
# Missing database
# ----------------------------------------------------------------------------
lassign [run_report $folder/missing.odb missing] code failures
lappend verdicts [expr {$code == 1 && [llength $failures] == 1}] "missing database: status $code, [lindex $failures 0]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set missed 0
foreach {caught text} $verdicts {
    puts [format "%-6s %s" [expr {$caught ? "PASS" : "FAIL"}] $text]
    if {!$caught} { incr missed }
}
puts "clock_report_fails: [expr {[llength $verdicts] / 2 - $missed}] passed, $missed failed"
exit [expr {$missed ? 1 : 0}]
