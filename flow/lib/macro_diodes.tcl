# ============================================================================
# macro_diodes.tcl
# Antenna diodes at the SRAM pins
# ============================================================================
#
# The SRAM abstracts give the router and check_antennas only part of what
# the layout holds: each input's own wire inside the macro takes up to 41%
# of the ratio limit of 200 (ANTENNAMAXAREACAR up to 82.4 in the kit's SRAM
# LEFs), and the strict antenna check on the GDS (make gds-antenna) counts
# a driver or diode only from the metal that joins it.
# So every signal input of a macro gets a diode of its own beside it, and
# so does every cell input that a macro output drives. Repair can split or
# add nets after the diodes are in, so the procedures are idempotent: each
# protected pin is matched with the nearest unmatched diode on its net
# within reach, and only the pins left over get new diodes.
#
# Sourced by the stages after flow/lib/common.tcl.

# A macro pin lies on the macro's edge and the rows stop at the halo, so
# its diode stands a halo and a few rows away; a cell's diode stands beside
# the cell. The last pins of the FIFO macro by the record corner find their
# nearest site clear of the fixed pin registers about 105 um away, so the
# reach of a macro pin is the halo and 80 um.
set macro_diode(reach,macro) [expr {$floorplan(macro_halo) + 80.0}]
set macro_diode(reach,cell)  20.0
set macro_diode(prefix)      macro_diode_

# Before the clock tree a macro clock pin still hangs on the clock port's
# net, which the tree builder then splits, and a diode left on the root net
# would pull it to the macro. The place stage sets this to 0, so the clock
# pins get their diodes on the tree's own nets from the clock tree stage on.
set macro_diode(clocks)      1

proc macro_diode_master {} {
    set master [[ord::get_db] findMaster [lindex $::tech(antenna_cell) 0]]
    if {$master eq "NULL"} { error "macro diodes: no master [lindex $::tech(antenna_cell) 0]" }
    return $master
}

# Protected pins: {iterm kind x y tx ty}, where x y is the pin and tx ty the
# place where a new diode goes before legalization
proc macro_diode_pins {block} {
    set halo [$block micronsToDbu $::floorplan(macro_halo)]
    set step [$block micronsToDbu 2.0]
    set core [$block getCoreArea]
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set io [[$iterm getMTerm] getIoType]
            if {$io eq "INPUT" && !$::macro_diode(clocks)
                && [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] is_clock]} continue
            if {$io eq "INPUT"} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} { error "macro diodes: [$inst getName]/[[$iterm getMTerm] getName] has no shape" }
                # Out from the nearest macro edge, past the halo
                set edges [list [expr {$x - [$box xMin]}] W [expr {[$box xMax] - $x}] E \
                               [expr {$y - [$box yMin]}] S [expr {[$box yMax] - $y}] N]
                set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
                set tx $x
                set ty $y
                switch $edge {
                    W { set tx [expr {[$box xMin] - $halo - $step}] }
                    E { set tx [expr {[$box xMax] + $halo + $step}] }
                    S { set ty [expr {[$box yMin] - $halo - $step}] }
                    N { set ty [expr {[$box yMax] + $halo + $step}] }
                }
                set tx [expr {max([$core xMin], min([$core xMax] - 2 * $step, $tx))}]
                set ty [expr {max([$core yMin], min([$core yMax] - 2 * $step, $ty))}]
                lappend pins [list $iterm macro $x $y $tx $ty]
            } elseif {$io eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || $master eq [macro_diode_master]} continue
                    lassign [$load getAvgXY] found x y
                    if {!$found} { lassign [[$load getInst] getLocation] x y }
                    lappend pins [list $load cell $x $y $x $y]
                }
            }
        }
    }
    return $pins
}

# Matches pins with diodes net by net. Returns {matched unmatched farthest
# taken}, where unmatched lists the pins without a diode, farthest is the
# largest distance of a matched pair in microns and taken holds the names
# of the matched diodes.
proc macro_diode_match {block pins} {
    set master [macro_diode_master]
    set by_net {}
    foreach pin $pins {
        dict lappend by_net [[[lindex $pin 0] getNet] getId] $pin
    }
    set matched 0
    set unmatched {}
    set farthest 0.0
    set taken {}
    dict for {id group} $by_net {
        set net [[lindex $group 0 0] getNet]
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] ne $master} continue
            set box [[$iterm getInst] getBBox]
            lappend diodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                                [[$iterm getInst] getName]]
        }
        # Every pin-diode pair within reach, nearest first
        set pairs {}
        foreach pin $group p [lsearch -all $group *] {
            lassign $pin iterm kind x y
            set reach [$block micronsToDbu $::macro_diode(reach,$kind)]
            foreach diode $diodes d [lsearch -all $diodes *] {
                set distance [expr {abs([lindex $diode 0] - $x) + abs([lindex $diode 1] - $y)}]
                if {$distance <= $reach} { lappend pairs [list $distance $p $d] }
            }
        }
        set used_pins {}
        set used_diodes {}
        foreach pair [lsort -integer -index 0 $pairs] {
            lassign $pair distance p d
            if {[dict exists $used_pins $p] || [dict exists $used_diodes $d]} continue
            dict set used_pins $p 1
            dict set used_diodes $d 1
            dict set taken [lindex $diodes $d 2] 1
            incr matched
            set farthest [expr {max($farthest, [$block dbuToMicrons $distance])}]
        }
        foreach pin $group p [lsearch -all $group *] {
            if {![dict exists $used_pins $p]} { lappend unmatched $pin }
        }
    }
    return [list $matched $unmatched $farthest $taken]
}

# Occupied stretches of each row: {row index -> list of {x0 x1}}, from every
# placed cell and from the fixed cells alone, and the rows as {centre y, x0,
# x1, y0, site pitch, orient}
proc macro_diode_rows {block} {
    set rows {}
    set by_y {}
    set index 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax] [$box yMin] \
                          [$row getSpacing] [$row getOrient]]
        dict lappend by_y [$box yMin] $index
        incr index
    }
    set used {}
    set fixed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {![dict exists $by_y [$box yMin]]} continue
        foreach index [dict get $by_y [$box yMin]] {
            dict lappend used $index [list [$box xMin] [$box xMax]]
            if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
                dict lappend fixed $index [list [$box xMin] [$box xMax]]
            }
        }
    }
    return [list $rows $used $fixed]
}

# Left edge and row index of the free site nearest the target within reach
# (Manhattan, from the site's centre), or ""
proc macro_diode_site {rows used tx ty width height reach} {
    set best ""
    set index -1
    foreach row $rows {
        incr index
        lassign $row cy x0 x1 y0 pitch
        set dy [expr {abs($cy - $ty)}]
        if {$dy > $reach} continue
        set start $x0
        set gaps {}
        foreach stretch [lsort -integer -index 0 [expr {[dict exists $used $index] ? [dict get $used $index] : {}}]] {
            if {[lindex $stretch 0] > $start} { lappend gaps [list $start [lindex $stretch 0]] }
            set start [expr {max($start, [lindex $stretch 1])}]
        }
        lappend gaps [list $start $x1]
        foreach gap $gaps {
            lassign $gap low high
            if {$high - $low < $width} continue
            set x [expr {min(max($tx - $width / 2, $low), $high - $width)}]
            set x [expr {$x0 + (($x - $x0) / $pitch) * $pitch}]
            if {$x < $low} { incr x $pitch }
            if {$x + $width > $high} continue
            set cost [expr {$dy + abs($x + $width / 2 - $tx)}]
            if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} { set best [list $cost $x $index] }
        }
    }
    return $best
}

# Gives each protected pin without a diode one. A diode of this flow that
# no pin holds any more (repair put a buffer between it and its pin) is
# taken first where it stands within reach, and with reuse on, those left
# over are removed. A new diode takes the free site nearest its target;
# where none is free within reach and displace is on, it takes the nearest
# site clear of fixed cells and stands fixed there, and legalization moves
# the placed cells off it; otherwise it stands at the target for
# legalization. Returns the number of pins given a diode.
proc place_macro_diodes {{reuse 1} {displace 1}} {
    set block  [ord::get_db_block]
    set master [macro_diode_master]
    set pin    [lindex $::tech(antenna_cell) 1]
    lassign [macro_diode_match $block [macro_diode_pins $block]] matched unmatched - taken
    if {![llength $unmatched]} {
        puts "macro diodes: $matched pins had a diode, none added"
        return 0
    }
    set spares {}
    if {$reuse} {
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master || ![string match $::macro_diode(prefix)* [$inst getName]]} continue
            if {[dict exists $taken [$inst getName]]} continue
            set box [$inst getBBox]
            dict set spares [$inst getName] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                                 [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    lassign [macro_diode_rows $block] rows used fixed
    set width  [$master getWidth]
    set height [$master getHeight]
    set index 0
    set reused 0
    set displaced 0
    set crowded 0
    foreach entry $unmatched {
        lassign $entry iterm kind x y tx ty
        set reach [$block micronsToDbu $::macro_diode(reach,$kind)]
        set spare ""
        foreach {name item} $spares {
            lassign $item inst sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance <= $reach && ($spare eq "" || $distance < [lindex $spare 1])} {
                set spare [list $name $distance]
            }
        }
        if {$spare ne ""} {
            set inst [lindex [dict get $spares [lindex $spare 0]] 0]
            dict unset spares [lindex $spare 0]
            [$inst findITerm $pin] disconnect
            [$inst findITerm $pin] connect [$iterm getNet]
            incr reused
            continue
        }
        while {[$block findInst $::macro_diode(prefix)$index] ne "NULL"} { incr index }
        set inst [odb::dbInst_create $block $master $::macro_diode(prefix)$index]
        # The site's distance counts from the target, which for a macro pin
        # lies a halo and 2 um out from the pin
        set site_reach [$block micronsToDbu [expr {$::macro_diode(reach,$kind) - 3.0
                                                   - ($kind eq "macro" ? $::floorplan(macro_halo) + 2.0 : 0.0)}]]
        set status PLACED
        set site [macro_diode_site $rows $used $tx $ty $width $height $site_reach]
        if {$site eq "" && $displace} {
            set site [macro_diode_site $rows $fixed $tx $ty $width $height $site_reach]
            if {$site ne ""} {
                set status FIRM
                incr displaced
            }
        }
        if {$site ne ""} {
            lassign $site cost sx row
            lassign [lindex $rows $row] - - - sy - orient
            $inst setOrient $orient
            $inst setLocation $sx $sy
            dict lappend used $row [list $sx [expr {$sx + $width}]]
            if {$status eq "FIRM"} { dict lappend fixed $row [list $sx [expr {$sx + $width}]] }
        } else {
            $inst setLocation [expr {$tx - $width / 2}] [expr {$ty - $height / 2}]
            incr crowded
        }
        $inst setPlacementStatus $status
        [$inst findITerm $pin] connect [$iterm getNet]
    }
    set removed 0
    if {$reuse} {
        foreach {name item} $spares {
            odb::dbInst_destroy [lindex $item 0]
            incr removed
        }
    }
    puts [format "macro diodes: %d pins had a diode, %d got one: %d moved from a pin that lost it, %d new (%d fixed over placed cells, %d left to legalization); %d unused removed" \
              $matched [llength $unmatched] $reused [expr {[llength $unmatched] - $reused}] $displaced $crowded $removed]
    return [llength $unmatched]
}

# Writes the coverage to a report and returns the number of pins without a
# diode within reach
proc report_macro_diodes {file} {
    set block [ord::get_db_block]
    set pins  [macro_diode_pins $block]
    lassign [macro_diode_match $block $pins] matched unmatched farthest
    set kinds {macro 0 cell 0}
    foreach pin $pins { dict incr kinds [lindex $pin 1] }
    set handle [open $file w]
    puts $handle [format "%-40s %8d" "Macro signal inputs" [dict get $kinds macro]]
    puts $handle [format "%-40s %8d" "Cell inputs driven by macro outputs" [dict get $kinds cell]]
    puts $handle [format "%-40s %8d" "Pins with a diode within reach" $matched]
    puts $handle [format "%-40s %8d" "Pins without one" [llength $unmatched]]
    puts $handle [format "%-40s %8.1f" "Farthest matched diode (um)" $farthest]
    foreach entry [lrange $unmatched 0 19] {
        set iterm [lindex $entry 0]
        puts $handle "  no diode: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    close $handle
    puts [exec cat $file]
    return [llength $unmatched]
}

# Adds the missing diodes and legalizes them, up to three times, since a
# diode that legalization pushes out of reach is replaced by one nearer.
# Stops the stage if a pin is left without one. Inside incremental global
# routing, legalization leaves the reroute to its end.
proc protect_macro_pins {stage} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        if {![place_macro_diodes]} break
        legalize_placement
    }
    global_connect
    set gaps [report_macro_diodes [report_dir $stage]/macro_diodes.rpt]
    if {$gaps} {
        write_db [stage_odb $stage.failed]
        error "$stage: $gaps macro pins without a diode within reach"
    }
}
