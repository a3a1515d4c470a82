# ============================================================================
# pin_registers.tcl
# SRAM and port registers fixed at their pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
# Buffers, inverters and delay cells leave a register at its pin, whatever
# synthesis or repair puts on the wire.
set repeater_cells {}
foreach lib_cell [get_lib_cells *] {
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set repeater_cells [get_name $lib_cell] 1
    }
}
set register_cells {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set register_cells [get_property $cell ref_name] 1
}

proc is_pin_repeater {inst} {
    return [dict exists $::repeater_cells [[$inst getMaster] getName]]
}

proc is_pin_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [dict exists $::register_cells [$master getName]]}]
}

# Input or output signal pins of an instance or a net
proc signal_pins {object direction} {
    set pins {}
    foreach iterm [$object getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Traversal
# ----------------------------------------------------------------------------
# Register whose Q drives the net through repeaters only, or ""
proc register_behind {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [lindex [signal_pins $net out] 0]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[is_pin_register $inst]} { return $inst }
        if {![is_pin_repeater $inst]} { return "" }
        set net [[lindex [signal_pins $inst in] 0] getNet]
    }
    return ""
}

# Registers whose D the net reaches through repeaters only
proc registers_ahead {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [signal_pins $net in] {
            set inst [$iterm getInst]
            if {[is_pin_repeater $inst]} {
                set output [[lindex [signal_pins $inst out] 0] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            } elseif {[is_pin_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Registers at the SRAM pins
# ----------------------------------------------------------------------------
# Each pin is kept with its target, the point just outside the keep-out in
# front of it where the register should stand. The BIST, delay and enable
# pins are tied and left out.
set halo       [expr {round($floorplan(macro_halo) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_flops  {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_corners [$inst getBBox]] x0 y0 x1 y1
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[regexp {^[AB]_(ADDR|DIN|BM|MEN|WEN|REN)(\[|$)} $pin]} {
            set kind "SRAM input"
            set flops [register_behind $net]
        } elseif {[regexp {^[AB]_DOUT\[} $pin]} {
            set kind "SRAM output"
            set flops [registers_ahead $net]
        } else {
            continue
        }
        if {![llength $flops]} continue

        lassign [box_center [$iterm getBBox]] x y
        set offset [expr {$halo + $row_height / 2}]
        set side [lindex [lsort -integer -index 0 [list \
            [list [expr {$y - $y0}] south] [list [expr {$y1 - $y}] north] \
            [list [expr {$x - $x0}] west] [list [expr {$x1 - $x}] east]]] 0 1]
        switch $side {
            south { set target [list $x [expr {$y0 - $offset}]] }
            north { set target [list $x [expr {$y1 + $offset}]] }
            west  { set target [list [expr {$x0 - $offset}] $y] }
            east  { set target [list [expr {$x1 + $offset}] $y] }
        }
        foreach flop $flops {
            dict lappend pin_flops $flop [list $kind "[$inst getName]/$pin" $x $y {*}$target]
        }
    }
}

# ----------------------------------------------------------------------------
# Registers at the ports
# ----------------------------------------------------------------------------
# Data ports only. Clocks, resets and scan ports have their own trees and
# chains.
set die  [$block getDieArea]
set core [$block getCoreArea]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![regexp {^(pix|rec|apb)_} $name] || [$term getNet] eq "NULL"} continue
    if {[$term getIoType] eq "INPUT"} {
        set kind "input port"
        set flops [registers_ahead [$term getNet]]
    } else {
        set kind "output port"
        set flops [register_behind [$term getNet]]
    }
    if {![llength $flops]} continue

    lassign [box_center [$term getBBox]] x y
    set side [lindex [lsort -integer -index 0 [list \
        [list [expr {$y - [$die yMin]}] south] [list [expr {[$die yMax] - $y}] north] \
        [list [expr {$x - [$die xMin]}] west] [list [expr {[$die xMax] - $x}] east]]] 0 1]
    switch $side {
        south { set target [list $x [expr {[$core yMin] + $row_height / 2}]] }
        north { set target [list $x [expr {[$core yMax] - $row_height / 2}]] }
        west  { set target [list [expr {[$core xMin] + $row_height / 2}] $y] }
        east  { set target [list [expr {[$core xMax] - $row_height / 2}] $y] }
    }
    foreach flop $flops {
        dict lappend pin_flops $flop [list $kind $name $x $y {*}$target]
    }
}

# ----------------------------------------------------------------------------
# Target of each register
# ----------------------------------------------------------------------------
# A register on several pins (one address register shared by four SRAMs)
# takes the target with the least total distance to all of its pins.
proc pin_distance {x0 y0 x1 y1} { return [expr {hypot($x1 - $x0, $y1 - $y0)}] }

set placements {}
dict for {flop pins} $pin_flops {
    set best ""
    foreach candidate $pins {
        lassign $candidate - - - - tx ty
        set total 0
        foreach pin $pins {
            lassign $pin - - px py
            set total [expr {$total + [pin_distance $tx $ty $px $py]}]
        }
        if {$best eq "" || $total < [lindex $best 0]} { set best [list $total $candidate] }
    }
    lassign [lindex $best 1] kind pin px py tx ty
    lappend placements [list $flop $kind $pin $tx $ty [llength $pins]]
}

# ----------------------------------------------------------------------------
# Legal slots
# ----------------------------------------------------------------------------
# The registers become fixed before any other cell is placed, so each takes
# the free site nearest its target, on the row's own orientation, and a bus
# spreads along the edge in front of its pins.
set slot_rows {}
foreach row [$block getRows] {
    lassign [box_corners [$row getBBox]] x0 y0 x1 y1
    lappend slot_rows [list [expr {($y0 + $y1) / 2}] $x0 $x1 $y0 [$row getSpacing] [$row getOrient]]
}
set row_used {}

# Cost, left edge and row index of the nearest free slot
proc free_slot {tx ty width} {
    set order {}
    set index 0
    foreach row $::slot_rows {
        lappend order [list [expr {abs([lindex $row 0] - $ty)}] $index]
        incr index
    }
    set best ""
    foreach item [lsort -integer -index 0 $order] {
        lassign $item dy index
        if {$best ne "" && $dy >= [lindex $best 0]} break
        lassign [lindex $::slot_rows $index] - row_x0 row_x1 - pitch
        set start $row_x0
        set gaps {}
        foreach used [lsort -integer -index 0 [expr {[dict exists $::row_used $index] ? [dict get $::row_used $index] : {}}]] {
            lappend gaps [list $start [lindex $used 0]]
            set start [lindex $used 1]
        }
        lappend gaps [list $start $row_x1]
        foreach gap $gaps {
            lassign $gap low high
            if {$high - $low < $width} continue
            set x [expr {min(max($tx - $width / 2, $low), $high - $width)}]
            set x [expr {$row_x0 + (($x - $row_x0) / $pitch) * $pitch}]
            if {$x < $low} { incr x $pitch }
            if {$x + $width > $high} continue
            set cost [expr {hypot($dy, $x + $width / 2 - $tx)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $index] }
        }
    }
    return $best
}

# Registers whose target falls in a keep-out or a corner take their slots
# first. Taken along the edge instead, the registers of a dense pin group
# fill the free rows beside them and push them out by over 100 um.
set ordered {}
foreach item $placements {
    lassign $item flop kind pin tx ty
    lappend ordered [list [lindex [free_slot $tx $ty [[$flop getMaster] getWidth]] 0] $item]
}

set fixed {}
foreach item [lmap entry [lsort -real -decreasing -index 0 $ordered] { lindex $entry 1 }] {
    lassign $item flop kind pin tx ty shared
    set width [[$flop getMaster] getWidth]
    set slot [free_slot $tx $ty $width]
    if {$slot eq ""} { error "pin registers: no free site for [$flop getName] near $pin" }
    lassign $slot cost x index
    dict lappend row_used $index [list $x [expr {$x + $width}]]
    lassign [lindex $slot_rows $index] - - - y - orient
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend fixed [list $flop $kind $pin $shared]
}

# ----------------------------------------------------------------------------
# Diodes at the SRAM pins
# ----------------------------------------------------------------------------
# Each SRAM input and each placed cell input that an SRAM output drives (the
# capture registers just fixed) gets its diode now, in the free slot nearest
# the pin, after the registers, so that the registers keep the slots in
# front of their pins (flow/lib/macro_diodes.tcl says why). Inputs of cells
# that global placement places get theirs after it.
set diode_master [macro_diode_master]
set diode_width  [$diode_master getWidth]
set diode_pins   {}
foreach pin [macro_diode_pins $block] {
    set inst [[lindex $pin 0] getInst]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} { lappend diode_pins $pin }
}
set diode_index 0
set diode_new   [lindex [macro_diode_match $block $diode_pins] 1]
foreach pin $diode_new {
    lassign $pin iterm kind px py tx ty
    set slot [free_slot $tx $ty $diode_width]
    if {$slot eq ""} { error "pin registers: no free site for a diode near [[$iterm getInst] getName]" }
    lassign $slot cost x index
    dict lappend row_used $index [list $x [expr {$x + $diode_width}]]
    lassign [lindex $slot_rows $index] - - - y - orient
    while {[$block findInst $macro_diode(prefix)$diode_index] ne "NULL"} { incr diode_index }
    set diode [odb::dbInst_create $block $diode_master $macro_diode(prefix)$diode_index]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus FIRM
    [$diode findITerm [lindex $tech(antenna_cell) 1]] connect [$iterm getNet]
}
puts "pin registers: [llength $diode_new] diodes fixed beside [llength $diode_pins] SRAM pins and register inputs"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Straight-line distance from the register's centre to the nearest of its
# pins, the measure the floorplan check holds to its limit
set handle [open [report_dir place]/pin_registers.rpt w]
puts $handle [format "%-56s %-12s %-40s %5s %14s" Register Class Pin Pins "Distance (um)"]
set counts {}
set distances {}
foreach item [lsort -index 2 -dictionary $fixed] {
    lassign $item flop kind pin shared
    lassign [box_center [$flop getBBox]] fx fy
    set nearest ""
    foreach candidate [dict get $pin_flops $flop] {
        lassign $candidate - name px py
        set length [pin_distance $fx $fy $px $py]
        if {$nearest eq "" || $length < [lindex $nearest 0]} { set nearest [list $length $name] }
    }
    lassign $nearest length name
    set microns [expr {$length / double($dbu)}]
    lappend distances $microns
    dict incr counts $kind
    puts $handle [format "%-56s %-12s %-40s %5d %14.1f" [$flop getName] $kind $name $shared $microns]
}
close $handle

dict for {kind count} $counts { puts [format "pin registers: %-12s %5d" $kind $count] }
puts [format "pin registers: %d fixed, distance to the pin %.1f um mean, %.1f um worst" [llength $fixed] \
          [expr {[tcl::mathop::+ {*}$distances] / max(1, [llength $distances])}] [tcl::mathfunc::max 0 {*}$distances]]
