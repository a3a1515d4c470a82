# ============================================================================
# clock.tcl
# Yalu-SEG clock trees and early SRAM branch
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Midway between early and late clk arrival at a pin, in ns, by the same
# measure that places the port budgets
proc pin_arrival {pin {corner slow}} {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    return [sta::time_sta_ui [dict get $arrival clk $corner]]
}

proc average {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------------
# The macro clock pins move to a branch of their own that starts at the clk
# pin. While the trees are built, the branch root is cut from clk and drives
# a clock of its own, so the tree builder does not balance the macros against
# the registers and the macro reads keep their early clock.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend sram_pins $iterm }
}
set sram_names [lmap iterm $sram_pins { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
foreach name $design(memories) {
    if {[lsearch -glob $sram_names "${name}\[./\]*"] < 0} {
        error "clock: no clock pin of $name on the clk net"
    }
}

set pin_box  [[$block findBTerm clk] getBBox]
set branch_x [expr {[[$block getCoreArea] xMin] + [$block micronsToDbu 10.0]}]
set branch_y [$pin_box yMin]

set sram_root [odb::dbInst_create $block [$db findMaster $tech(cts_root_buffer)] clock_sram_root]
set sram_net  [odb::dbNet_create $block clock_sram]
$sram_net setSigType CLOCK
[$sram_root findITerm X] connect $sram_net
foreach iterm $sram_pins {
    $iterm disconnect
    $iterm connect $sram_net
}
$sram_root setLocation $branch_x $branch_y
$sram_root setPlacementStatus PLACED

create_clock -name sram_branch -period [get_property [get_clocks clk] period] [get_pins clock_sram_root/X]

# ----------------------------------------------------------------------------
# Record branch
# ----------------------------------------------------------------------------
# The record port registers stand at the far corner from the clk pin, below
# the macro rows. On the register tree they hung 1.7 mm from their branch
# point and arrived 0.53 ns after the register mean (r11), against sign-off's
# 0.5 ns for port registers. The free ones move to a branch of their own from
# the clk pin, built as a clock of its own and later delayed to the mean.
set record_registers {}
foreach pin [concat [get_fanout -from [get_ports rec_tready] -endpoints_only -flat] \
                    [get_fanin -to [get_ports {rec_tvalid rec_tdata[*] rec_tlast}] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] ne $clock_net} continue
    dict set record_registers [$inst getName] $clock_pin
}
if {![dict size $record_registers]} { error "clock: no record port register on the clk net" }

set record_root [odb::dbInst_create $block [$db findMaster $tech(cts_root_buffer)] clock_record_root]
set record_net  [odb::dbNet_create $block clock_record]
$record_net setSigType CLOCK
[$record_root findITerm X] connect $record_net
foreach iterm [dict values $record_registers] {
    $iterm disconnect
    $iterm connect $record_net
}
$record_root setLocation [expr {$branch_x + [$block micronsToDbu 20.0]}] $branch_y
$record_root setPlacementStatus PLACED

create_clock -name record_branch -period [get_property [get_clocks clk] period] [get_pins clock_record_root/X]
puts "clock: [dict size $record_registers] record port registers on a branch of their own"

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------
# A gate whose registers spread over much of the core gets a subtree several
# stages deeper than its neighbours, and the tree builder matches only the
# gate outputs. Such a gate is copied, and its registers are split by
# position among the copies. A group is first cut at the widest empty
# stretch between its registers along either axis, where that is wider than
# the gate gap: in r12 one group held registers on both sides of the
# attribute macro row, and its subtree crossed the row with 500 um leaves
# (190 ps of clock slew). A group is then halved along its longer side
# until it spans at most the gate span. Each copy shares the clock, enable
# and test enable of the original.
proc widest_gap {sinks} {
    set best {0 0 0}
    foreach axis {1 2} {
        set ordered [lsort -integer -index $axis $sinks]
        for {set i 1} {$i < [llength $ordered]} {incr i} {
            set gap [expr {[lindex $ordered $i $axis] - [lindex $ordered [expr {$i - 1}] $axis]}]
            if {$gap > [lindex $best 0]} { set best [list $gap $axis $i] }
        }
    }
    return $best
}

proc sink_groups {sinks span limit gap} {
    if {[llength $sinks] < 2} { return [list $sinks] }
    lassign [widest_gap $sinks] widest axis cut
    if {$widest > $gap} {
        set ordered [lsort -integer -index $axis $sinks]
        return [concat [sink_groups [lrange $ordered 0 [expr {$cut - 1}]] $span $limit $gap] \
                       [sink_groups [lrange $ordered $cut end] $span $limit $gap]]
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span || [llength $sinks] < 2 * $limit} { return [list $sinks] }
    set ordered [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $ordered] / 2}]
    return [concat [sink_groups [lrange $ordered 0 [expr {$half - 1}]] $span $limit $gap] \
                   [sink_groups [lrange $ordered $half end] $span $limit $gap]]
}

set gate_span   [$block micronsToDbu $cts(gate_span)]
set gate_gap    [$block micronsToDbu $cts(gate_gap)]
set gate_master [$db findMaster $design(clock_gate)]
set gate_copies 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]] }
    }
    set groups [sink_groups $sinks $gate_span $cts(cluster_size) $gate_gap]
    if {[llength $groups] < 2} continue

    # The original keeps the first group, and each other group gets a copy
    set index 0
    foreach members $groups {
        set x [expr {round([average [lmap member $members { lindex $member 1 }]])}]
        set y [expr {round([average [lmap member $members { lindex $member 2 }]])}]
        if {$index == 0} {
            $gate setLocation $x $y
            incr index
            continue
        }
        set name [$gate getName]_copy$index
        set copy [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr gate_copies
        incr index
    }
}
puts "clock: $gate_copies clock gate copies for registers spread wider than $cts(gate_span) um or apart by more than $cts(gate_gap) um"
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the clock nets too, so a leaf cluster
# holds eight sinks at most and the trunks are repeated at the buffer
# distance. The tree builder gives every clock gate output its own subtree
# and delays the shallow branches until gated and free registers match.
clock_tree_synthesis \
    -root_buf                     $tech(cts_root_buffer) \
    -buf_list                     $tech(cts_buffers) \
    -sink_clustering_enable \
    -sink_clustering_size         $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -distance_between_buffers     $cts(buffer_distance) \
    -repair_clock_nets

delete_clock [get_clocks sram_branch]
[$sram_root findITerm A] connect $clock_net
delete_clock [get_clocks record_branch]
[$record_root findITerm A] connect $clock_net

# ----------------------------------------------------------------------------
# Fanout limit
# ----------------------------------------------------------------------------
# On small gated branches the tree builder can hang 16 buffers on the first
# one. Those loads are split by position into groups of eight at most, each
# behind a buffer of its own, so every load gets the same extra stage.
set fanout_limit  $cts(cluster_size)
set split_buffer  [lindex $tech(cts_buffers) end]
set split_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list {*}[$iterm getAvgXY] $iterm] }
    }
    set count [llength $loads]
    if {$count <= $fanout_limit} continue
    set groups [expr {($count + $fanout_limit - 1) / $fanout_limit}]
    if {$groups > $fanout_limit} { error "clock: [$net getName] has $count loads, too many to split once" }

    set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * $count / $groups}]
        set last  [expr {($group + 1) * $count / $groups - 1}]
        set members [lrange $loads $first $last]
        set x [average [lmap load $members { lindex $load 1 }]]
        set y [average [lmap load $members { lindex $load 2 }]]
        set pins [lmap load $members { string cat [[[lindex $load 3] getInst] getName] / [[[lindex $load 3] getMTerm] getName] }]
        insert_buffer -buffer_cell $split_buffer -net [$net getName] -load_pins $pins \
            -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] \
            -buffer_name clock_split
        incr split_buffers
    }
}
puts "clock: $split_buffers buffers split clock nets over the fanout limit"

# ----------------------------------------------------------------------------
# Registers on trunk nets
# ----------------------------------------------------------------------------
# A register that falls in no cluster is hung straight on a trunk net, at
# the far end of up to 2 mm of wire, which gave 315 ps of slew at its clock
# pin. Each one gets a leaf buffer beside it. Dummy loads have no output net
# and do not make a net a trunk.
set leaf_buffer  [lindex $tech(cts_buffers) 0]
set tree_buffers [concat $tech(cts_buffers) $tech(cts_root_buffer)]
set trunk_registers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers   0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getName] in $tree_buffers} {
            if {[[[$iterm getInst] findITerm X] getNet] ne "NULL"} { incr buffers }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master getName] ne $design(clock_gate)} {
            lappend registers $iterm
        }
    }
    if {!$buffers} continue
    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        set pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
        insert_buffer -buffer_cell $leaf_buffer -net [$net getName] -load_pins [list $pin] \
            -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] -buffer_name clock_trunk_leaf
        lappend trunk_registers $pin
    }
}
puts "clock: [llength $trunk_registers] registers on trunk nets given a leaf buffer"

# ----------------------------------------------------------------------------
# SRAM leaf buffers
# ----------------------------------------------------------------------------
# The builder hangs up to eight macro clock pins, a millimetre apart, on one
# leaf, which left 0.5 ns of slew at the pins. Every macro gets a buffer of
# its own in front of its clock pins.
foreach name $design(memories) {
    set pins [lsearch -all -inline -glob $sram_names "${name}\[./\]*"]
    set boxes [lmap pin $pins { [$block findITerm $pin] getBBox }]
    set x [average [lmap box $boxes { expr {([$box xMin] + [$box xMax]) / 2} }]]
    set y [average [lmap box $boxes { expr {([$box yMin] + [$box yMax]) / 2} }]]
    insert_buffer -buffer_cell $split_buffer -net [[[$block findITerm [lindex $pins 0]] getNet] getName] \
        -load_pins $pins -load_pins_on_diff_nets -buffer_name clock_sram_leaf \
        -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
}

# ----------------------------------------------------------------------------
# Legal tree
# ----------------------------------------------------------------------------
# The builder leaves its buffers off the legal sites, some nearly 200 um
# from the nearest free one, so they are legalized before any arrival is
# measured.
detailed_placement

# ----------------------------------------------------------------------------
# Long clock nets
# ----------------------------------------------------------------------------
# Leaves of small gated subtrees ran up to 700 um to their registers, which
# gave 369 ps of clock slew at the typical corner (r11). On a net that
# drives a register or a clock gate farther than the reach (r12 left gate
# copies' clock pins at 426 ps), the far loads are grouped by
# position, and each group gets a repeater within three quarters of a reach
# of every member, which leaves room for legalization. Trunk nets keep their
# length, because repeaters there only delay the far branches.
proc far_groups {loads reach} {
    set groups {}
    while {[llength $loads]} {
        lassign [lindex $loads 0] seed_x seed_y
        set group {}
        set rest  {}
        foreach load $loads {
            lassign $load x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach / 4} { lappend group $load } else { lappend rest $load }
        }
        lappend groups $group
        set loads $rest
    }
    return $groups
}

# A repeater set on a macro would be legalized far from its loads, so it
# slides towards the driver until it is clear of every macro, along the
# straight line or along either staircase of the same Manhattan length
# (first along x, or first along y). The staircases find a site round the
# corner of a macro that the straight line crosses (r12: a gated leaf ran
# 496 um round the corner of the attribute macro row, 190 ps of clock slew).
# A net whose far loads lie behind a macro on every path keeps the crossing
# without a repeater, because the macro rows are taller than the reach.
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set halo [$block micronsToDbu 5.0]
    lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc on_path {x y driver_x driver_y part path} {
    set dx [expr {$driver_x - $x}]
    set dy [expr {$driver_y - $y}]
    if {$path eq "line"} {
        return [list [expr {round($x + $dx * $part)}] [expr {round($y + $dy * $part)}]]
    }
    set travel [expr {$part * (abs($dx) + abs($dy))}]
    set sx [expr {$dx < 0 ? -1 : 1}]
    set sy [expr {$dy < 0 ? -1 : 1}]
    if {$path eq "x"} {
        if {$travel <= abs($dx)} { return [list [expr {round($x + $sx * $travel)}] $y] }
        return [list $driver_x [expr {round($y + $sy * ($travel - abs($dx)))}]]
    }
    if {$travel <= abs($dy)} { return [list $x [expr {round($y + $sy * $travel)}]] }
    return [list [expr {round($x + $sx * ($travel - abs($dy)))}] $driver_y]
}

proc clear_of_macros {x y driver_x driver_y share} {
    for {set step 0} {$step <= 20} {incr step} {
        set part [expr {$share * (1.0 - $step / 20.0)}]
        foreach path {line x y} {
            lassign [on_path $x $y $driver_x $driver_y $part $path] px py
            set clear 1
            foreach box $::macro_boxes {
                lassign $box x0 y0 x1 y1
                if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} { set clear 0; break }
            }
            if {$clear} { return [list $px $py] }
        }
    }
    return [list $x $y]
}

set reach     [$block micronsToDbu $cts(clock_reach)]
set repeater  [lindex $tech(cts_buffers) end]
set repeaters 0
set crossings {}
for {set round 1} {$round <= 20} {incr round} {
    set inserted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [lrange [$iterm getAvgXY] 1 2] }
        }
        if {$driver eq ""} continue
        lassign $driver driver_x driver_y

        set far {}
        set far_sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance <= $reach} continue
            lappend far [list $x $y $distance $iterm]
            if {[[$iterm getMTerm] getName] eq "CLK"} { incr far_sinks }
        }
        if {!$far_sinks} continue

        foreach group [far_groups [lsort -integer -decreasing -index 2 $far] $reach] {
            set x [average [lmap load $group { lindex $load 0 }]]
            set y [average [lmap load $group { lindex $load 1 }]]
            set radius   [tcl::mathfunc::max {*}[lmap load $group { expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)} }]]
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            set share    [expr {$distance > 0 ? min(1.0, (0.75 * $reach - $radius) / $distance) : 0.0}]
            lassign [clear_of_macros $x $y $driver_x $driver_y $share] x y
            if {$distance - abs($x - $driver_x) - abs($y - $driver_y) < 0.2 * $reach} {
                dict set crossings [$net getName] 1
                continue
            }
            set pins [lmap load $group { string cat [[[lindex $load 3] getInst] getName] / [[[lindex $load 3] getMTerm] getName] }]
            insert_buffer -buffer_cell $repeater -net [$net getName] -load_pins $pins \
                -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] -buffer_name clock_repeater
            incr inserted
        }
    }
    incr repeaters $inserted
    puts "clock: round $round, $inserted repeaters"
    if {!$inserted} break
    detailed_placement
}
if {$inserted} { error "clock: clock nets still reach beyond $cts(clock_reach) um after $repeaters repeaters" }
puts "clock: $repeaters repeaters on clock leaves longer than $cts(clock_reach) um,\
    [dict size $crossings] left longer where they cross a macro"

# ----------------------------------------------------------------------------
# SRAM lead
# ----------------------------------------------------------------------------
# The branch comes out shorter than the register tree. Buffers go in ahead
# of its root, one at a time, until the macros lead the mean register
# arrival by 0.5 ns within half a buffer delay.
set sram_lead    0.50
set delay_buffer [lindex $tech(cts_buffers) end]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_mean [mean_clock_arrival clk slow]
set sram_mean     [average [lmap name $sram_names { pin_arrival $name }]]
set lead          [expr {$register_mean - $sram_mean}]
puts [format "clock: SRAM branch leads the registers by %.3f ns at the slow corner as built" $lead]

set step          0.0
set delay_buffers 0
while {$lead - $sram_lead > $step / 2.0} {
    insert_buffer -buffer_cell $delay_buffer -net [[[$sram_root findITerm A] getNet] getName] \
        -load_pins [list clock_sram_root/A] -buffer_name clock_sram_delay \
        -location [list [$block dbuToMicrons $branch_x] [$block dbuToMicrons $branch_y]]
    incr delay_buffers

    estimate_parasitics -placement
    set register_mean [mean_clock_arrival clk slow]
    set sram_mean     [average [lmap name $sram_names { pin_arrival $name }]]
    set step          [expr {$lead - ($register_mean - $sram_mean)}]
    set lead          [expr {$register_mean - $sram_mean}]
    if {$step < 0.01} { error "clock: a delay buffer on the SRAM branch added only [format %.3f $step] ns" }
}
puts [format "clock: SRAM branch leads the registers by %.3f ns at the slow corner with %d delay buffers" \
          $lead $delay_buffers]

# ----------------------------------------------------------------------------
# Record branch delay
# ----------------------------------------------------------------------------
# Buffers go in ahead of the record root until its registers' mean arrival
# meets the register mean within half a buffer delay.
set record_pins [lmap name [dict keys $record_registers] { string cat $name /CLK }]
set record_mean [average [lmap pin $record_pins { pin_arrival $pin }]]
set lag         [expr {$register_mean - $record_mean}]
puts [format "clock: record branch leads the registers by %.3f ns at the slow corner as built" $lag]

set step          0.0
set delay_buffers 0
while {$lag > $step / 2.0} {
    insert_buffer -buffer_cell $delay_buffer -net [[[$record_root findITerm A] getNet] getName] \
        -load_pins [list clock_record_root/A] -buffer_name clock_record_delay \
        -location [list [$block dbuToMicrons $branch_x] [$block dbuToMicrons $branch_y]]
    incr delay_buffers

    estimate_parasitics -placement
    set register_mean [mean_clock_arrival clk slow]
    set record_mean   [average [lmap pin $record_pins { pin_arrival $pin }]]
    set step          [expr {$lag - ($register_mean - $record_mean)}]
    set lag           [expr {$register_mean - $record_mean}]
    if {$step < 0.01} { error "clock: a delay buffer on the record branch added only [format %.3f $step] ns" }
}
puts [format "clock: record branch leads the registers by %.3f ns at the slow corner with %d delay buffers" \
          $lag $delay_buffers]

# ----------------------------------------------------------------------------
# Pixel port registers
# ----------------------------------------------------------------------------
# The pixel and ready budgets inside the block assume these registers are
# clocked close to the mean arrival, because the port delays count from it.
set port_window 0.15
set port_registers [lsort -unique [concat \
    [get_fanout -from [get_ports {pix_valid pix_data[*] pix_eol pix_eof}] -endpoints_only -flat -only_cells] \
    [get_fanin -to [get_ports pix_ready] -startpoints_only -flat -only_cells]]]

set port_offsets {}
foreach register $port_registers {
    set name [get_full_name $register]
    lappend port_offsets [list [expr {[pin_arrival $name/CLK] - $register_mean}] $name]
}
set port_offsets [lsort -real -index 0 $port_offsets]

set handle [open [report_dir cts]/port_registers.rpt w]
puts $handle [format "%-44s %10s" Register "Offset (ns)"]
foreach entry $port_offsets {
    puts $handle [format "%-44s %10.3f" [lindex $entry 1] [lindex $entry 0]]
}
close $handle

set outside {}
foreach entry $port_offsets {
    lassign $entry offset name
    if {abs($offset) > $port_window} { lappend outside [format "%s %+.3f" $name $offset] }
}
if {[llength $outside]} {
    error "clock: [llength $outside] pixel port registers lie outside +-$port_window ns of the mean: [join [lrange $outside 0 4] {, }]"
}
puts [format "clock: %d pixel port registers within %+.3f to %+.3f ns of the mean" \
          [llength $port_offsets] [lindex $port_offsets 0 0] [lindex $port_offsets end 0]]
