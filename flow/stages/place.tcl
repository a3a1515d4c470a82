# ============================================================================
# place.tcl
# Placement stage with scan stitching and timing repair
# ============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/layout_checks.tcl
source flow/lib/macro_diodes.tcl
set macro_diode(clocks) 0

load_stage floorplan
read_constraints
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The target density is the row utilization plus 0.20, so that the placer
# spreads the logic over the bands instead of packing it at the macro pins.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set outline [$row getBBox]
    set row_area [expr {$row_area + double([$outline dx]) * [$outline dy]}]
}
set density [expr {min(0.80, $cell_area / $row_area + 0.20)}]
puts [format "place: row utilization %.1f%%, target density %.2f" [expr {100.0 * $cell_area / $row_area}] $density]

source flow/yalu_seg/pin_registers.tcl
global_placement -timing_driven -density $density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
scan_stitch

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Each data port gets a buffer at its pin, so that no port drives or is
# driven by logic across the die. The clock ports are left to the trees.
buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)

# Diodes beside the inputs that SRAM outputs drive through cells placed
# only now; legalization below moves them beside their cells
place_macro_diodes
global_connect

check_layout gpl 0
save_stage gpl

# Continuous integration stops at the globally placed database
if {[env_or FLOW_STOP_AFTER ""] eq "gpl"} {
    exit
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Slew is held to 0.5 ns (80% under Liberty's 2.5 ns), here and after the
# tree and on global routes. On the 500 worst paths of r14's routed block,
# stages that switched slower than that on global routes took 0.06 to
# 0.17 ns more on extraction on average, because a weak driver turns each
# percent of a long net's capacitance error into delay, and their nets,
# where the wiring is densest, extracted 9 to 21% over the estimate.
estimate_parasitics -placement
repair_design -slew_margin 80

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Repair aims 50 ps past the stage margin, because legalization afterwards
# lengthens some wires.
repair_timing -setup -setup_margin [expr {$place(margin) + 0.05}]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
legalize_placement

# The first pass stops short on the attribute merge, whose select flops
# drive long nets before legalization. A second pass on the legal placement
# finishes it with a few resized cells.
estimate_parasitics -placement
repair_timing -setup -setup_margin [expr {$place(margin) + 0.05}]
legalize_placement
optimize_mirroring
protect_macro_pins place

set folder [report_dir place]
check_placement -verbose -report_file_name $folder/check_placement.rpt

check_layout place

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing place
report_checks -path_delay max -scenes $timing(setup_corner) -group_path_count $timing(paths) \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 3 > $folder/setup_$timing(setup_corner).rpt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
write_def $flow(block)/place.def
set lefs [join [concat [list $tech(tech_lef) $tech(cell_lef)] $tech(macro_lef)] ,]
exec klayout -b -r flow/lib/layout_image.py -rd placed=$flow(block)/place.def -rd lefs=$lefs \
    -rd png=$folder/place.png >& $folder/image.log
file delete $flow(block)/place.def

# ----------------------------------------------------------------------------
# Margin
# ----------------------------------------------------------------------------
check_stage_margin place $place(margin)
save_stage place
