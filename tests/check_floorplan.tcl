# ============================================================================
# check_floorplan.tcl
# Floorplan, keep-out, pin, scan and layer targets
# ============================================================================
#
# Run in openroad from the repository root:
#   openroad -no_init -exit tests/check_floorplan.tcl
# CHECK_DB names the database (default build/yalu_seg/gpl.odb). Any fault,
# or any error that stops a check from running, exits with status 1.

set faults {}
set passes 0

proc pass {text} {
    incr ::passes
    puts "PASS  $text"
}

proc fail {text} {
    lappend ::faults $text
    puts "FAIL  $text"
}

proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} { pass $text } else { fail $text }
}

if {[catch {

source flow/lib/common.tcl
source flow/lib/scan.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Starting utilization, outline, macro rows and port edges of the Yalu-SEG
# specification. A channel under the limit must hold no logic.
set target_utilization 0.52
set target_aspect      1.6
set channel_limit      40.0

set rows {
    u_tmap  R0  north
    u_lbl0  R0  north
    u_lbl1  R0  north
    u_attr2 MX  upper
    u_attr3 MX  upper
    u_attr0 R0  lower
    u_attr1 R0  lower
    u_fifo0 MX  south
    u_fifo1 MX  south
}

set edges {
    clk       west
    rst_n     west
    pix_*     west
    rec_*     east
    pclk      south
    presetn   south
    apb_*     south
    scan_*    south
}
set pixel_group {pix_valid pix_ready pix_data* pix_eol pix_eof}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
set path [env_or CHECK_DB [stage_odb gpl]]
if {![file exists $path]} { error "$path does not exist" }
read_db $path
puts "check_floorplan: $path"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc microns {value} { return [expr {$value / double($::dbu)}] }
proc outline {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
lassign [outline $core] core_x0 core_y0 core_x1 core_y1

set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
expect {$floorplan(utilization) == $target_utilization} \
    "setting: starting utilization $floorplan(utilization) is the specification's $target_utilization"
expect {$floorplan(aspect) == $target_aspect} \
    "setting: aspect ratio $floorplan(aspect) is the specification's $target_aspect"
expect {[lindex $tech(routing_layers) end] eq "TopMetal1" && "TopMetal2" ni $tech(routing_layers)} \
    "setting: routing layers $tech(routing_layers) end on TopMetal1"
expect {$route(top_layer) eq "TopMetal1"} "setting: top routing layer is $route(top_layer)"
foreach name {signal_layers clock_layers} {
    expect {[lindex [split $route($name) -] end] eq "TopMetal1"} "setting: $name $route($name) end on TopMetal1"
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
# The synthesized netlist is counted afresh, since scan, ties and repair have
# grown the database's own cells since the floorplan.
set master_area {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        dict set master_area [$master getName] [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set handle [open $flow(netlist)]
set cell_area  0.0
set macro_area 0.0
set cell_count 0
while {[gets $handle line] >= 0} {
    if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master]} continue
    if {![dict exists $master_area $master]} continue
    if {$master in $macro_masters} {
        set macro_area [expr {$macro_area + [dict get $master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [dict get $master_area $master]}]
        incr cell_count
    }
}
close $handle
if {$cell_count == 0} { error "no cells counted in $flow(netlist)" }

set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
expect {abs($utilization - $target_utilization) <= 0.01} \
    [format "utilization: %.1f%% at the floorplan (%d cells, %.0f um2 of cells, %.0f um2 of macros, core %.0f x %.0f um), target %.0f%% within 1 point" \
         [expr {100 * $utilization}] $cell_count $cell_area $macro_area $core_width $core_height [expr {100 * $target_utilization}]]
expect {abs($core_width / $core_height - $target_aspect) <= 0.02} \
    [format "outline: core aspect %.3f, target %.1f" [expr {$core_width / $core_height}] $target_aspect]

# ----------------------------------------------------------------------------
# Macro orientation and rows
# ----------------------------------------------------------------------------
set row_height 0.0
foreach row [$block getRows] {
    set row_height [microns [[$row getSite] getHeight]]
    break
}
if {$row_height == 0.0} { error "the database has no rows" }

foreach {name orientation row} $rows {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${name}\[./\]*u_macro" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        fail "macro: [llength $found] instances match $name"
        continue
    }
    set macro($name) [lindex $found 0]
    set box($name) [outline [$macro($name) getBBox]]
    expect {[$macro($name) getOrient] eq $orientation} \
        "macro: $name is [$macro($name) getOrient], $orientation in the $row row"
}
if {[array size macro] != [llength $rows] / 3} { error "not every macro was found" }

proc edge {name index} { return [lindex $::box($name) $index] }
set slack [expr {$row_height + 0.01}]

foreach name {u_tmap u_lbl0 u_lbl1} {
    expect {$core_y1 - [edge $name 3] < $slack} "row: $name is flush with the north edge"
}
expect {[edge u_tmap 0] - $core_x0 < $slack} "row: u_tmap stands at the west corner"
expect {[edge u_tmap 2] <= [edge u_lbl0 0] && [edge u_lbl0 2] <= [edge u_lbl1 0]} "row: north row runs u_tmap, u_lbl0, u_lbl1 from the west"
foreach name {u_fifo0 u_fifo1} {
    expect {[edge $name 1] - $core_y0 < $slack} "row: $name is flush with the south edge"
}
expect {$core_x1 - [edge u_fifo1 2] < $slack} "row: u_fifo1 is flush with the east edge"
foreach {upper lower} {u_attr2 u_attr0 u_attr3 u_attr1} {
    expect {abs([edge $upper 0] - [edge $lower 0]) < 0.01 && [edge $upper 1] >= [edge $lower 3]
            && [edge $upper 1] - [edge $lower 3] < 2 * $floorplan(macro_halo)} \
        "row: $upper stands back to back on $lower"
}
set spine_top    [expr {max([edge u_attr2 3], [edge u_attr3 3])}]
set spine_bottom [expr {min([edge u_attr0 1], [edge u_attr1 1])}]
set north_band   [expr {min([edge u_tmap 1], [edge u_lbl0 1], [edge u_lbl1 1]) - $spine_top}]
set south_band   [expr {$spine_bottom - max([edge u_fifo0 3], [edge u_fifo1 3])}]
expect {$north_band > 2 * $floorplan(macro_halo) + $channel_limit && $south_band > 2 * $floorplan(macro_halo) + $channel_limit} \
    [format "row: logic bands of %.0f um (north) and %.0f um (south) between the rows" $north_band $south_band]
set west_opening [expr {min([edge u_attr0 0], [edge u_attr2 0]) - $core_x0}]
set east_opening [expr {$core_x1 - max([edge u_attr1 2], [edge u_attr3 2])}]
expect {$west_opening > $floorplan(macro_halo) + $channel_limit && $east_opening > $floorplan(macro_halo) + $channel_limit} \
    [format "row: spine openings of %.0f um (west) and %.0f um (east)" $west_opening $east_opening]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo $floorplan(macro_halo)
set keepouts {}
foreach name [array names box] {
    lassign $box($name) x0 y0 x1 y1
    lappend keepouts [list [expr {max($x0 - $halo, $core_x0)}] [expr {max($y0 - $halo, $core_y0)}] \
                          [expr {min($x1 + $halo, $core_x1)}] [expr {min($y1 + $halo, $core_y1)}]]
}

proc overlap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 0.001 && min($ay1, $by1) - max($ay0, $by0) > 0.001}]
}

set bad_rows 0
foreach row [$block getRows] {
    foreach keepout $keepouts {
        if {[overlap [outline [$row getBBox]] $keepout]} { incr bad_rows; break }
    }
}
expect {$bad_rows == 0} "keep-out: no row within $halo um of a macro ($bad_rows found)"

# Cells are held to the keep-outs once legalized. Global placement still
# pulls tie cells and buffers onto the macro pins they serve, and the rows
# checked above are what keep legalization out of the keep-outs.
set sites {}
foreach row [$block getRows] {
    dict set sites [lindex [$row getOrigin] 1] [$row getSpacing]
}
set legal 1
set inside {}
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    incr cells
    lassign [$inst getLocation] x y
    if {![dict exists $sites $y]} { set legal 0 }
    lassign [outline [$inst getBBox]] x0 y0 x1 y1
    foreach keepout $keepouts {
        if {[overlap [list $x0 $y0 $x1 $y1] $keepout]} {
            lappend inside [$inst getName]
            break
        }
    }
}
if {$legal && $cells} {
    expect {[llength $inside] == 0} \
        "keep-out: no legalized cell inside a macro keep-out ([llength $inside] of $cells[expr {[llength $inside] ? ", first [lindex $inside 0]" : ""}])"
} else {
    puts "NOTE  keep-out: cells are not legalized yet, [llength $inside] of $cells still reach into a keep-out"
}

# Every gap under the channel limit between two keep-outs, or between a
# keep-out and the core edge, must lie under a placement blockage.
set walls [concat $keepouts [list \
    [list $core_x0 $core_y0 $core_x0 $core_y1] [list $core_x1 $core_y0 $core_x1 $core_y1] \
    [list $core_x0 $core_y0 $core_x1 $core_y0] [list $core_x0 $core_y1 $core_x1 $core_y1]]]
set channels {}
foreach first $keepouts {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $walls {
        lassign $second bx0 by0 bx1 by1
        set y_low [expr {max($ay0, $by0)}]; set y_high [expr {min($ay1, $by1)}]
        set x_low [expr {max($ax0, $bx0)}]; set x_high [expr {min($ax1, $bx1)}]
        if {$y_high > $y_low && $bx0 - $ax1 > 0.0 && $bx0 - $ax1 < $channel_limit} { lappend channels [list $ax1 $y_low $bx0 $y_high] }
        if {$x_high > $x_low && $by0 - $ay1 > 0.0 && $by0 - $ay1 < $channel_limit} { lappend channels [list $x_low $ay1 $x_high $by0] }
    }
}
set blockages [lmap blockage [$block getBlockages] { outline [$blockage getBBox] }]
set open_channels 0
foreach channel [lsort -unique $channels] {
    lassign $channel x0 y0 x1 y1
    set covered 0
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$bx0 <= $x0 + 0.01 && $by0 <= $y0 + 0.01 && $bx1 >= $x1 - 0.01 && $by1 >= $y1 - 0.01} { set covered 1 }
    }
    if {!$covered} { incr open_channels }
}
expect {$open_channels == 0} \
    "keep-out: [llength [lsort -unique $channels]] channels under $channel_limit um, $open_channels without a blockage"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
set side_faults {}
set west_pins {}
set top_pin_layer [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
foreach term [$block getBTerms] {
    set name [string map {\\ {}} [$term getName]]
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
                    lappend side_faults "$name supply pin on [[$shape getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set shape [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    if {$shape eq ""} {
        lappend side_faults "$name is not placed"
        continue
    }
    set side [expr {[$shape xMin] <= [$die xMin] ? "west" : [$shape xMax] >= [$die xMax] ? "east" :
                    [$shape yMin] <= [$die yMin] ? "south" : [$shape yMax] >= [$die yMax] ? "north" : "inside"}]
    set wanted ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} { set wanted $edge; break }
    }
    if {$wanted eq ""} {
        lappend side_faults "$name has no edge in the targets"
    } elseif {$side ne $wanted} {
        lappend side_faults "$name is on the $side edge, not $wanted"
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $top_pin_layer} {
        lappend side_faults "$name is on [[$shape getTechLayer] getName]"
    }
    if {$side eq "west"} { lappend west_pins [list [microns [$shape yMin]] $name] }
}
expect {[llength $side_faults] == 0} "pins: every port on its edge[expr {[llength $side_faults] ? " ([lindex $side_faults 0], [llength $side_faults] faults)" : ""}]"

# The pixel and ready pins form one unbroken run along the west edge
set run {}
foreach item [lsort -real -index 0 $west_pins] {
    set member 0
    foreach pattern $pixel_group {
        if {[string match $pattern [lindex $item 1]]} { set member 1 }
    }
    lappend run $member
}
set members [llength [lsearch -all $run 1]]
set first [lsearch $run 1]
set last  [lindex [lsearch -all $run 1] end]
expect {$members == 36 && $last - $first + 1 == $members} \
    "pins: $members pixel and ready pins grouped on the west edge"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains exist from global placement on. Each one is walked from its scan_in
# pin through the SCD pins to its scan_out pin.
set scan_masters [dict values $tech(scan_twins)]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { lappend scan_flops $inst }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict keys $tech(scan_twins)]} { incr plain_flops }
}
expect {$plain_flops == 0 && [llength $scan_flops] > 0} \
    "scan: [llength $scan_flops] scan flops, $plain_flops flops left unswapped"

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set source [driver $net]
        if {$source eq ""} { return "" }
        set cell [$source getInst]
        set input ""
        foreach pin {CLK A} {
            if {[$cell findITerm $pin] ne "NULL"} { set input [$cell findITerm $pin]; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Loads of a net, looking through the buffers that repair puts on long nets
# and the delay cells of hold repair (r14's final database has a
# sg13g2_dlygate4sd3_1 behind scan_in[0]). Inverters are not looked
# through, since a chain must not invert.
proc is_chain_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate4sd*_1 $master]}]
}
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_chain_repeater $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } else {
                lappend found $iterm
            }
        }
        foreach term [$current getBTerms] { lappend found $term }
    }
    return $found
}

if {[llength $scan_flops] && [[lindex $scan_flops 0] isPlaced]} {
    set enable [$block findNet $scan(enable)]
    set on_chain {}
    set chain_faults {}
    set lengths {}
    foreach clock {clk pclk} {
        foreach chain $scan(chains,$clock) {
            set term [$block findBTerm "$scan(input)\[$chain\]"]
            if {$term eq "NULL"} { lappend chain_faults "no port $scan(input)\[$chain\]"; continue }
            set net [$term getNet]
            set count 0
            set last ""
            set ending {}
            while {$net ne "NULL"} {
                set ending [loads_through_buffers $net]
                set next {}
                foreach load $ending {
                    if {[$load getObjectType] == $odb::dbITermObj && [[$load getMTerm] getName] eq "SCD"} { lappend next [$load getInst] }
                }
                if {[llength $next] > 1} { lappend chain_faults "chain $chain forks after [expr {$last eq "" ? "its input" : [$last getName]}]" }
                if {[llength $next] != 1} break
                set inst [lindex $next 0]
                if {[dict exists $on_chain $inst]} { lappend chain_faults "chain $chain meets [$inst getName] again"; break }
                dict set on_chain $inst $chain
                incr count
                set port [clock_port $inst]
                if {$port ne $clock} { lappend chain_faults "chain $chain ($clock) holds [$inst getName] clocked by '$port'" }
                if {[buffered_port [[$inst findITerm SCE] getNet]] ne $scan(enable)} { lappend chain_faults "[$inst getName] SCE is not on $scan(enable)" }
                set last $inst
                set net [[$inst findITerm Q] getNet]
            }
            dict set lengths $chain $count
            if {$count == 0} { lappend chain_faults "chain $chain is empty"; continue }
            if {[string match *first_stage* [$last getName]]} {
                lappend chain_faults "chain $chain ends on the synchronizer first stage [$last getName]"
            }

            # The last Q reaches scan_out through the AND gate with the enable
            set reaches 0
            foreach load $ending {
                if {[$load getObjectType] != $odb::dbITermObj} continue
                set gate [$load getInst]
                if {![string match sg13g2_and2_* [[$gate getMaster] getName]]} continue
                foreach end [loads_through_buffers [[$gate findITerm X] getNet]] {
                    if {[$end getObjectType] == $odb::dbBTermObj && [$end getName] eq "$scan(output)\[$chain\]"} { set reaches 1 }
                }
            }
            if {!$reaches} { lappend chain_faults "chain $chain does not reach $scan(output)\[$chain\] through an AND gate" }
        }
    }
    set chain_count [dict size $lengths]
    expect {$chain_count == 8} "scan: $chain_count chains, 8 expected"
    expect {[dict size $on_chain] == [llength $scan_flops]} \
        "scan: [dict size $on_chain] of [llength $scan_flops] scan flops on a chain"
    set clk_lengths [lmap chain $scan(chains,clk) { dict get $lengths $chain }]
    set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
    expect {$spread <= 0.1 * [tcl::mathfunc::max {*}$clk_lengths] + 1} \
        "scan: clk chains of [join $clk_lengths {, }] flops, pclk chain of [dict get $lengths [lindex $scan(chains,pclk) 0]]"
    expect {[llength $chain_faults] == 0} \
        "scan: chains keep one clock, start at $scan(input) and end at $scan(output)[expr {[llength $chain_faults] ? " ([lindex $chain_faults 0], [llength $chain_faults] faults)" : ""}]"
} else {
    puts "NOTE  scan: cells are not placed yet, so chains are not stitched"
}

# ----------------------------------------------------------------------------
# Pin registers
# ----------------------------------------------------------------------------
# Every register that drives an SRAM input or captures an SRAM output, or
# takes or drives a pix, rec or apb port, with only repeaters between, must
# stand within the limit of its nearest such pin. The rows begin just past
# the 40 um halo, and 50 um more holds the two registers a bit of the 64-bit
# FIFO macros needs, in the crowded corner by the record pins too. Port
# registers are held to the same limit, since the APB corner packs about 130
# of them in front of pins 2.4 um apart. Repeaters and registers are told by
# their pins here, so the check does not share the placement script's query.
set pin_limit [expr {$floorplan(macro_halo) + 50.0}]

proc signal_terms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}
proc is_repeater_cell {inst} {
    return [expr {![[$inst getMaster] isBlock] && [llength [signal_terms $inst in]] == 1 && [llength [signal_terms $inst out]] == 1}]
}
proc is_register_cell {inst} {
    return [expr {![[$inst getMaster] isBlock] && [$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL"}]
}

# Register driving the net through repeaters, or ""
proc source_register {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set source [driver $net]
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        if {[is_register_cell $inst]} { return $inst }
        if {![is_repeater_cell $inst]} { return "" }
        set net [[lindex [signal_terms $inst in] 0] getNet]
    }
    return ""
}

# Registers whose D the net reaches through repeaters
proc capture_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater_cell $inst]} {
                set output [[lindex [signal_terms $inst out] 0] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } elseif {[is_register_cell $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc center {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set pin_registers {}
set pin_classes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} continue
        if {[regexp {^[AB]_(ADDR|DIN|BM|MEN|WEN|REN)(\[|$)} $pin]} {
            set found [source_register [$iterm getNet]]
            set class "SRAM input"
        } elseif {[regexp {^[AB]_DOUT\[} $pin]} {
            set found [capture_registers [$iterm getNet]]
            set class "SRAM output"
        } else {
            continue
        }
        foreach register $found {
            dict lappend pin_registers $register [list "[$inst getName]/$pin" {*}[center [$iterm getBBox]]]
            dict set pin_classes $register $class
        }
    }
}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![regexp {^(pix|rec|apb)_} $name] || [$term getNet] eq "NULL"} continue
    if {[$term getIoType] eq "INPUT"} {
        set found [capture_registers [$term getNet]]
        set class "input port"
    } else {
        set found [source_register [$term getNet]]
        set class "output port"
    }
    foreach register $found {
        dict lappend pin_registers $register [list $name {*}[center [$term getBBox]]]
        dict set pin_classes $register $class
    }
}

set far {}
set lengths {}
set unplaced 0
dict for {register pins} $pin_registers {
    if {![$register isPlaced]} { incr unplaced; continue }
    lassign [center [$register getBBox]] x y
    set nearest [lindex [lsort -real -index 0 [lmap pin $pins {
        lassign $pin name px py
        list [expr {hypot($x - $px, $y - $py)}] $name
    }]] 0]
    lappend lengths [lindex $nearest 0]
    if {[lindex $nearest 0] > $pin_limit} {
        lappend far [list [lindex $nearest 0] [format "%s %.0f um from %s" [$register getName] {*}$nearest]]
    }
}
set class_counts {}
foreach class [dict values $pin_classes] { dict incr class_counts $class }
puts "NOTE  pin registers: [join [lmap {class count} $class_counts { string cat "$count at an " $class }] {, }]"

if {[dict size $pin_registers] == 0} {
    fail "pin registers: no register found at an SRAM or port pin"
} elseif {$unplaced == [dict size $pin_registers]} {
    puts "NOTE  pin registers: cells are not placed yet, [dict size $pin_registers] registers found"
} else {
    expect {[llength $far] == 0 && $unplaced == 0} \
        [format "pin registers: %d registers, limit %.0f um from the pin, mean %.1f um, worst %.1f um, %d unplaced%s" \
             [llength $lengths] $pin_limit [expr {[tcl::mathop::+ {*}$lengths] / max(1, [llength $lengths])}] \
             [tcl::mathfunc::max 0 {*}$lengths] $unplaced \
             [expr {[llength $far] ? " ([llength $far] beyond, worst [lindex [lsort -real -decreasing -index 0 $far] 0 1])" : ""}]]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_level [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend above [$net getName] }
        }
    }
}
set above [lsort -unique $above]
expect {[llength $above] == 0} "layers: no supply wire above TopMetal1 ([llength $above] nets)"
set tracks_above {}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getRoutingLevel] > $top_level} { lappend tracks_above [[$grid getTechLayer] getName] }
}
expect {[llength $tracks_above] == 0} "layers: no routing tracks above TopMetal1, so no signal can use them"

} message]} {
    fail "check could not run: $message"
}

puts "check_floorplan: $passes passed, [llength $faults] failed"
exit [expr {[llength $faults] ? 1 : 0}]
