# ============================================================================
# readback.tcl
# Hand-off view read back by OpenROAD
# ============================================================================
#
# HANDOFF_VIEW is netlist, lef, liberty, spef or sdc and HANDOFF_FILE the
# view. readback.sh runs this and fails on any warning after the view is read.

set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL  $text"
}

# Marks the start of the view's own messages for readback.sh
proc reading {path} {
    if {![file exists $path]} { error "$path is missing" }
    puts "readback: reading $path"
}

proc link_netlist {netlist corner} {
    read_libraries [list $corner]
    read_technology
    read_verilog $netlist
    link_design $::design(name)
}

if {[catch {

source flow/lib/common.tcl

set view   [env_or HANDOFF_VIEW ""]
set path   [env_or HANDOFF_FILE ""]
set corner [env_or HANDOFF_CORNER typical]
set name   $design(name)
set work   $flow(block)/handoff/work

# ----------------------------------------------------------------------------
# Database figures
# ----------------------------------------------------------------------------
set handle [open $work/reference.tsv]
set pins {}
foreach line [split [string trim [read $handle]] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        die   { set die [lrange $fields 2 5] }
        pin   { dict lappend pins [lindex $fields 1] [lrange $fields 2 8] }
        count { set count([lindex $fields 1]) [lindex $fields 2] }
    }
}
close $handle
set signal_ports [llength [lsearch -all -inline -regexp [dict values $pins] {SIGNAL|CLOCK}]]
set supply_ports [expr {[dict size $pins] - $signal_ports}]

if {$view ni {netlist lef liberty spef sdc}} { error "HANDOFF_VIEW must be netlist, lef, liberty, spef or sdc" }

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
if {$view eq "netlist"} {
    # The supply netlist links to the LEF masters alone, because the
    # Liberty cells have no supply pins and the timer rejects every VDD.
    set power [string match *_pwr.v $path]
    if {$power} {
        suppress_message ORD 2011
    } else {
        read_libraries [list $corner]
    }
    read_technology
    reading $path
    read_verilog $path
    link_design $name
    set block [ord::get_db_block]

    set instances [llength [$block getInsts]]
    if {$instances != $count(instances)} { fault "$instances instances, the database has $count(instances) without fill" }
    # Verilog gives no net a supply type, so the supply nets go by the
    # names of the block's own supply pins
    dict for {pin entries} $pins {
        set type [lindex $entries 0 5]
        if {$type in {POWER GROUND}} { set supply($type) $pin }
    }
    set macros 0
    set unpowered 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $tech(fill_cells)} { fault "fill cell [$inst getName] is in the netlist" }
        if {[$master isBlock]} { incr macros }
        if {!$power} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $supply([$iterm getSigType])} { incr unpowered }
        }
    }
    if {$macros != $count(macros)} { fault "$macros macros, the database has $count(macros)" }
    if {$unpowered} { fault "$unpowered supply pins of instances are not on a supply net" }

    set ports [llength [$block getBTerms]]
    set expected [expr {$power ? $signal_ports + $supply_ports : $signal_ports}]
    if {$ports != $expected} { fault "$ports ports, expected $expected" }
    puts "readback: $instances instances, $macros macros, $ports ports"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
    read_lef $tech(tech_lef)
    reading $path
    read_lef $path
    set master ""
    foreach library [[ord::get_db] getLibs] {
        set found [$library findMaster $name]
        if {$found ne "NULL"} { set master $found }
    }
    if {$master eq ""} { error "$path has no macro $name" }

    lassign $die x0 y0 x1 y1
    if {[$master getWidth] != $x1 - $x0 || [$master getHeight] != $y1 - $y0} {
        fault "size [$master getWidth] x [$master getHeight], the outline is [expr {$x1 - $x0}] x [expr {$y1 - $y0}]"
    }
    if {[$master getType] ne "BLOCK"} { fault "class [$master getType], expected BLOCK" }

    # Pins: the database's shapes, on the outline for signals
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
            }
        }
        dict set shapes [$mterm getName] [lsort $boxes]
        if {![dict exists $pins [$mterm getName]]} { fault "pin [$mterm getName] is not in the database" }
    }
    dict for {pin entries} $pins {
        if {![dict exists $shapes $pin]} { fault "pin $pin is missing"; continue }
        set expected [lsort [lmap entry $entries { lrange $entry 0 4 }]]
        if {[dict get $shapes $pin] ne $expected} { fault "pin $pin has other shapes than the database" }
        lassign [lindex $entries 0] - - - - layer type
        if {$type in {SIGNAL CLOCK}} {
            foreach box $expected {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 != $x0 && $by0 != $y0 && $bx1 != $x1 && $by1 != $y1} { fault "pin $pin is not on the outline" }
            }
        } elseif {$layer ne $tech(top_layer)} {
            fault "supply pin $pin is on $layer, expected $tech(top_layer)"
        }
    }

    # Obstructions: every routing layer up to TopMetal1, clear of the pins
    set obstructed {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict lappend obstructed $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[lsort [dict keys $obstructed]] ne [lsort $tech(routing_layers)]} {
        fault "obstructions on [lsort [dict keys $obstructed]], expected [lsort $tech(routing_layers)]"
    }
    # Only the pins with a margin of 2 um, wider than any spacing of the
    # layers, may be left open
    set outline_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set margin [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    foreach layer $tech(routing_layers) { set open($layer) 0.0 }
    dict for {pin entries} $pins {
        foreach entry $entries {
            lassign $entry px0 py0 px1 py1 pin_layer
            if {[info exists open($pin_layer)]} {
                set open($pin_layer) [expr {$open($pin_layer) + double($px1 - $px0 + 2 * $margin) * ($py1 - $py0 + 2 * $margin)}]
            }
        }
    }
    dict for {layer boxes} $obstructed {
        set area 0.0
        foreach box $boxes {
            lassign $box ox0 oy0 ox1 oy1
            set area [expr {$area + double($ox1 - $ox0) * ($oy1 - $oy0)}]
            dict for {pin entries} $pins {
                foreach entry $entries {
                    lassign $entry px0 py0 px1 py1 pin_layer
                    if {$pin_layer eq $layer && $px0 < $ox1 && $ox0 < $px1 && $py0 < $oy1 && $oy0 < $py1} {
                        fault "the $layer obstruction covers pin $pin"
                    }
                }
            }
        }
        if {$area < $outline_area - $open($layer)} {
            fault [format "the %s obstruction covers %.1f%% of the outline" $layer [expr {100 * $area / $outline_area}]]
        }
    }
    puts "readback: [dict size $shapes] pins, obstructions on [join [dict keys $obstructed] {, }]"
}

# ----------------------------------------------------------------------------
# Liberty model
# ----------------------------------------------------------------------------
if {$view eq "liberty"} {
    reading $path
    read_liberty $path
    set cell [sta::find_liberty_cell $name]
    if {$cell eq "NULL" || $cell eq ""} { error "$path has no cell $name" }
    set missing 0
    dict for {pin entries} $pins {
        if {[lindex $entries 0 5] ni {SIGNAL CLOCK}} continue
        if {[$cell find_liberty_port $pin] eq "NULL"} { incr missing }
    }
    if {$missing} { fault "$missing signal ports of the block are not in the model" }
    set arcs [llength [$cell timing_arc_sets]]
    if {$arcs == 0} { fault "the model has no timing arc" }
    puts "readback: cell $name with $arcs arc sets"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$view eq "spef"} {
    link_netlist [env_or HANDOFF_NETLIST $flow(block)/handoff/$name.v] $corner
    reading $path
    read_spef $path
    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "cannot read report_parasitic_annotation"
    }

    # A driver without parasitics is allowed only on a net that reaches no
    # load (dummy clock loads, unused SRAM outputs, unread ports)
    set block [ord::get_db_block]
    set loaded 0
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> driver]} continue
        if {[regexp {^(.*)/([^/]+)$} $driver -> instance terminal]} {
            set net [[[$block findInst $instance] findITerm $terminal] getNet]
        } else {
            set net [[$block findBTerm $driver] getNet]
        }
        if {$net eq "NULL"} continue
        set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]
        incr loads [llength [lsearch -all -inline [lmap bterm [$net getBTerms] { $bterm getIoType }] OUTPUT]]
        if {$loads} {
            incr loaded
            if {$loaded <= 10} { puts "readback: no parasitics on $driver, which drives [$net getName]" }
        }
    }
    puts "readback: $unannotated drivers without parasitics, $loaded of them with loads; $partial partially annotated"
    if {$loaded || $partial} { fault "$loaded loaded drivers without parasitics and $partial partially annotated" }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
if {$view eq "sdc"} {
    link_netlist [env_or HANDOFF_NETLIST $flow(block)/handoff/$name.v] $corner
    reading $path
    # The last line must be the end line that the hand-off writes, with the
    # count of the command lines before it.
    set handle [open $path]
    set lines [split [string trimright [read $handle]] \n]
    close $handle
    set commands [llength [lsearch -all -inline -not -regexp [lrange $lines 0 end-1] {^\s*(#|$)}]]
    if {![regexp {^# end of the \S+ \S+ hand-off SDC: (\d+) command lines$} [lindex $lines end] -> expected]} {
        fault "$path does not end with the hand-off end line"
    } elseif {$commands != $expected} {
        fault "$path holds $commands command lines, its end line counts $expected"
    }
    read_sdc $path
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    if {$clocks ne {clk pclk}} { fault "clocks $clocks, expected clk and pclk" }
    puts "readback: clocks $clocks"
}

} message]} {
    fault "read-back could not run: $message"
}

if {[llength $faults]} {
    puts "readback: [llength $faults] faults"
    exit 1
}
puts "readback: pass"
exit 0
