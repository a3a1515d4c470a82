# ============================================================================
# constraints.tcl
# Stand-alone SDC of one mode
# ============================================================================

source flow/lib/common.tcl

set mode [env_or HANDOFF_MODE ""]
if {$mode ni {func shift}} { error "handoff: HANDOFF_MODE must be func or shift" }
set handoff $flow(block)/handoff
set name    $design(name)

# The port budgets count from the register nearest the mean clock arrival
# at all three corners, so every corner and its parasitics are loaded.
set corners {slow typical fast}
read_libraries $corners
read_db [stage_odb final]
foreach corner $corners {
    read_spef -corner $corner $handoff/${name}_$corner.spef
}

# Read as sign-off reads it: built tree, scan_en and scan_mode held
set ::clock_tree_built 1
set timing(scan_ports_free) 0
read_constraints $mode

# write_sdc resolves every helper of the project SDC into plain commands.
# The last line counts the lines before it that are not comments, so that
# the read-back finds a copy cut anywhere, also at a command boundary.
set path $handoff/${name}_$mode.sdc
write_sdc -no_timestamp $path
set handle [open $path]
set commands [llength [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*(#|$)}]]
close $handle
set handle [open $path a]
puts $handle "# end of the $name $mode hand-off SDC: $commands command lines"
close $handle
puts "handoff: wrote $path ($commands command lines)"
