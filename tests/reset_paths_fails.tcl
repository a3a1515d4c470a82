# ============================================================================
# reset_paths_fails.tcl
# Reset path check rejects an untimed map reset
# ============================================================================
#
# Run in openroad from the repository root, after the reset path check
# passes on the same database:
#   openroad -no_init -exit tests/reset_paths_fails.tcl
# RESET_DB names the database (default build/yalu_seg/place.odb).

source flow/lib/common.tcl

set source_db [env_or RESET_DB [stage_odb place]]
set folder    $flow(block)/reset_paths_fails
file mkdir $folder

# Runs the check on one database, and returns its status and FAIL lines
proc run_check {path} {
    set ::env(RESET_DB) $path
    set status [catch {exec openroad -no_init -no_splash -exit flow/reports/reset_paths.tcl 2>@1} output]
    set code [expr {$status ? [lindex $::errorCode 2] : 0}]
    set failures [lsearch -all -inline [split $output "\n"] "FAIL*"]
    return [list $code $failures]
}

set verdicts {}

# ----------------------------------------------------------------------------
# Reset cut from the synchronizer
# ----------------------------------------------------------------------------
# The clear pins are driven from the rst_n pin instead, as an asynchronously
# asserted reset would be, so no timed path reaches the map SRAM.
read_db $source_db
set block [ord::get_db_block]
set stage [$block findInst {u_clk_reset.second_stage$_DFF_P_}]
if {$stage eq "NULL"} { error "reset_paths_fails: no core reset synchronizer in $source_db" }
set reset_net [[$stage findITerm Q] getNet]
set pin_net   [[$block findBTerm rst_n] getNet]
foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $pin_net
}
write_db $folder/async_reset.odb

lassign [run_check $folder/async_reset.odb] code failures
set expected [lsearch -inline $failures "*no timed path*"]
lappend verdicts [expr {$code == 1 && $expected ne ""}] "reset from the pin: status $code, [lindex $failures 0]"

# ----------------------------------------------------------------------------
# Missing database
# ----------------------------------------------------------------------------
lassign [run_check $folder/missing.odb] code failures
lappend verdicts [expr {$code == 1 && [llength $failures] == 1}] "missing database: status $code, [lindex $failures 0]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set missed 0
foreach {caught text} $verdicts {
    puts [format "%-6s %s" [expr {$caught ? "PASS" : "FAIL"}] $text]
    if {!$caught} { incr missed }
}
puts "reset_paths_fails: [expr {[llength $verdicts] / 2 - $missed}] passed, $missed failed"
exit [expr {$missed ? 1 : 0}]
