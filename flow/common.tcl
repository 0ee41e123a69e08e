# Libraries, corners, parasitics and checkpoints shared by every OpenROAD stage

set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

proc read_physical_libraries {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach macro $::env(SRAM_MACROS) {
        read_lef $::env(SRAM_DIR)/lef/$macro.lef
    }
}

# Slow and fast corners, or one of them; the SRAMs' fast view is characterized at -55 C.
proc read_timing_libraries {{corners {slow fast}}} {
    define_corners {*}$corners
    set views {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
    foreach corner $corners {
        lassign [dict get $views $corner] cells memories
        read_liberty -corner $corner $::platform/lib/$cells.lib
        foreach macro $::env(SRAM_MACROS) {
            read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$memories.lib
        }
    }
}

# The flow is timed at the functional clocks with the test controls free.
proc read_constraints {} {
    set ::MODE flow
    read_sdc constraints/$::design.sdc
}

# Wire and via parasitics by corner, as sign-off extracts them. Sign-off scales the extracted
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, and counts the kit's via
# resistance, ten times that of the platform's file, so each corner reads that file again
# with those values.
proc read_parasitic_settings {} {
    source $::platform/setRC.tcl
    set handle [open $::platform/setRC.tcl]
    set lines [split [read $handle] \n]
    close $handle
    foreach {corner scale} [list slow $::env(SLOW_CAP_SCALE) fast $::env(FAST_CAP_SCALE)] {
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command words]} continue
            set words [regexp -all -inline {\S+} $words]
            set index [lsearch -exact $words -capacitance]
            if {$index >= 0} {
                incr index
                lset words $index [expr {[lindex $words $index] * $scale}]
            }
            set via [lsearch -exact $words -via]
            set index [lsearch -exact $words -resistance]
            if {$via >= 0 && $index >= 0} {
                lset words [expr {$index + 1}] \
                    [expr {[dict get $::env(VIA_RESISTANCE) [lindex $words [expr {$via + 1}]]] / 1000.0}]
            }
            $command {*}$words -corner $corner
        }
    }
}

proc read_checkpoint {} {
    read_db $::env(INPUT)
    read_timing_libraries
    read_parasitic_settings
    read_constraints
}

proc write_checkpoint {} {
    write_db $::stage_dir/$::design.odb
}

# fe_ west, dm_ and gc_ east, APB north, clock, reset and test south with clk at the middle
proc constrain_pins {} {
    set block [ord::get_db_block]
    set sides {west {} east {} north {} south {}}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        switch -glob -- $name {
            fe_* { dict lappend sides west $name }
            dm_* - gc_* { dict lappend sides east $name }
            apb_* - pclk - presetn { dict lappend sides north $name }
            clk - rst_n - scan_* - test_mode { dict lappend sides south $name }
            VDD - VSS { }
            default { error "port $name has no edge" }
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set middle [expr {0.48 * round([[$block getDieArea] dx] / 2.0 / $dbu / 0.48)}]
    place_pin -pin_name clk -layer $::env(PIN_LAYER_VERTICAL) -location [list $middle 0] \
        -pin_size {0.26 0.52} -force_to_die_boundary
    set_io_pin_constraint -region left:* -pin_names [dict get $sides west]
    set_io_pin_constraint -region right:* -pin_names [dict get $sides east]
    set_io_pin_constraint -region top:* -pin_names [dict get $sides north]
    set_io_pin_constraint -region bottom:* -pin_names [lsearch -all -inline -not -exact [dict get $sides south] clk]
}

# Each SRAM lies inside the core, on the manufacturing grid, fixed, and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} {
            puts "macro $name is not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "macro $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$faults > 0} {
        error "$faults macro placement faults"
    }
}

# Every supply pin of every instance must sit on a supply net.
proc check_supply_connections {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are not connected"
    }
}

# Worst setup and hold slack and the setup TNS at each corner, with the area
proc report_slack_summary {file} {
    set handle [open $file w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set line [format "%s: setup worst %.3f ns, tns %.3f ns, hold worst %.3f ns" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        puts $line
        puts $handle $line
    }
    close $handle
    tee -file $file -append {report_design_area}
}

# Loads split by location into groups of at most limit, each load a list {object x y}.
# Each cut runs across the longer side of the group's box and keeps whole groups on
# either side, so the groups come out nearly equal in size.
proc split_by_location {loads limit} {
    set count [llength $loads]
    if {$count <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set groups [expr {($count + $limit - 1) / $limit}]
    set cut [expr {round($count * ($groups / 2) / double($groups))}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
        [split_by_location [lrange $sorted $cut end] $limit]]
}

# Centre of a group of loads
proc group_centre {group} {
    set x 0
    set y 0
    foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
    }
    return [list [expr {round($x / double([llength $group]))}] [expr {round($y / double([llength $group]))}]]
}

# Rebuffer cells driven by another rebuffer cell, and their drivers. remove_buffers with an
# empty or unmatched list strips every buffer, clock tree included, so callers pass only
# a list that is not empty.
proc rebuffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            dict set chained [$inst getName] 1
            dict set chained [[$driver getInst] getName] 1
        }
    }
    return [dict keys $chained]
}

# The timer counts antenna diodes into a pin's fanout, which the fanout limit leaves out.
# Each pin that it lists is counted again without them, because its own count crashes here.
proc fanout_misses {file} {
    set block [ord::get_db_block]
    set handle [open $file]
    set misses 0
    foreach line [split [read $handle] \n] {
        if {![regexp {\(VIOLATED\)\s*$} $line]} continue
        if {![regexp {^(\S+)\s+(\d+)\s+\d+\s+(-?\d+)?\s*\(VIOLATED\)} $line -> pin limit]} {
            error "unparsed line in $file: $line"
        }
        set slash [string last / $pin]
        set name [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            # the database keeps the brackets of a register's name escaped
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL"} {
                error "fanout miss on $pin, which names no instance pin or port"
            }
            set net [$bterm getNet]
        } else {
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        }
        set loads [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                incr loads
            }
        }
        if {$loads > $limit} {
            puts "fanout $pin: $loads loads without antenna diodes"
            incr misses
        }
    }
    close $handle
    return $misses
}

# Diodes beside the SRAMs
# check_antennas sees neither an SRAM's own wires and gates nor the layer on which a diode or a
# driver joins a net, so a net across an SRAM's edge can pass it and still break the kit's rule
# in the GDS. Each SRAM input, and each cell input that an SRAM output drives, gets a diode of its
# own within MACRO_DIODE_DISTANCE um, whatever route its net takes.
proc macro_diode_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm isInputSignal]} {
                dict set pins [$inst getName]/[[$iterm getMTerm] getName] $iterm
                continue
            }
            if {![$iterm isOutputSignal]} continue
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {[$load isInputSignal] && [[$cell getMaster] getName] ne "sg13g2_antennanp"} {
                    dict set pins [$cell getName]/[[$load getMTerm] getName] $load
                }
            }
        }
    }
    return $pins
}

# Each protected pin needs a diode on its net within reach that serves no other pin. Pins and
# diodes are matched net by net, each pin trying its nearest diodes first and taking one from
# another pin only where that pin can move to a further one. Returns for each pin the distance to
# its diode in um, or -1 without one.
proc match_macro_diode {name edges_name owners_name visited_name} {
    upvar $edges_name edges $owners_name owners $visited_name visited
    foreach edge [dict get $edges $name] {
        set diode [lindex $edge 1]
        if {[dict exists $visited $diode]} continue
        dict set visited $diode 1
        if {![dict exists $owners $diode] || [match_macro_diode [dict get $owners $diode] edges owners visited]} {
            dict set owners $diode $name
            return 1
        }
    }
    return 0
}

proc macro_diode_distances {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set by_net {}
    dict for {name iterm} $pins {
        dict lappend by_net [[$iterm getNet] getId] $name
    }
    set distances {}
    dict for {id names} $by_net {
        set edges {}
        foreach name $names {
            set iterm [dict get $pins $name]
            lassign [$iterm getAvgXY] - x y
            set reach {}
            foreach other [[$iterm getNet] getITerms] {
                set diode [$other getInst]
                if {[[$diode getMaster] getName] ne "sg13g2_antennanp"} continue
                set box [$diode getBBox]
                set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
                set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
                set distance [expr {double($dx + $dy) / $dbu}]
                if {$distance <= $::env(MACRO_DIODE_DISTANCE)} {
                    lappend reach [list $distance [$diode getName]]
                }
            }
            dict set edges $name [lsort -real -index 0 $reach]
            dict set distances $name -1
        }
        set order {}
        foreach name $names {
            set nearest [lindex [dict get $edges $name] 0 0]
            lappend order [list [expr {$nearest eq "" ? 1e9 : $nearest}] $name]
        }
        set owners {}
        foreach entry [lsort -real -index 0 $order] {
            set visited {}
            match_macro_diode [lindex $entry 1] edges owners visited
        }
        dict for {diode name} $owners {
            foreach edge [dict get $edges $name] {
                if {[lindex $edge 1] eq $diode} {
                    dict set distances $name [lindex $edge 0]
                }
            }
        }
    }
    return $distances
}

# A new diode stands at its pin, or for an SRAM pin just across the SRAM's nearest edge, for the
# caller to legalize.
proc add_macro_diodes {prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set height [$master getHeight]
    set clearance [expr {round($::env(ROW_HALO_Y) * [$block getDbUnitsPerMicron])}]
    set added {}
    set serial 0
    set pins [macro_diode_pins]
    dict for {name distance} [macro_diode_distances $pins] {
        if {$distance >= 0} continue
        set iterm [dict get $pins $name]
        while {[$block findInst $prefix[incr serial]] ne "NULL"} {}
        set diode [odb::dbInst_create $block $master $prefix$serial]
        [$diode findITerm A] connect [$iterm getNet]
        lassign [$iterm getAvgXY] - pin_x pin_y
        set x [expr {$pin_x - $width / 2}]
        set y [expr {$pin_y - $height / 2}]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set sides [list \
                [list [expr {$pin_x - [$box xMin]}] x [expr {[$box xMin] - $clearance - $width}]] \
                [list [expr {[$box xMax] - $pin_x}] x [expr {[$box xMax] + $clearance}]] \
                [list [expr {$pin_y - [$box yMin]}] y [expr {[$box yMin] - $clearance - $height}]] \
                [list [expr {[$box yMax] - $pin_y}] y [expr {[$box yMax] + $clearance}]]]
            lassign [lindex [lsort -integer -index 0 $sides] 0] - axis position
            set $axis $position
        }
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend added $diode
    }
    return $added
}

# Every protected pin with the distance to its diode; returns the number without one in reach
proc report_macro_diodes {file} {
    set handle [open $file w]
    set misses 0
    set farthest 0
    set pins [macro_diode_pins]
    dict for {name distance} [macro_diode_distances $pins] {
        set iterm [dict get $pins $name]
        if {$distance < 0} {
            incr misses
            puts $handle [format "%s\t%s\tnone\tmissed" $name [[$iterm getNet] getName]]
        } else {
            set farthest [expr {max($farthest, $distance)}]
            puts $handle [format "%s\t%s\t%.2f" $name [[$iterm getNet] getName] $distance]
        }
    }
    puts $handle [format "pins: %d, without a diode within %s um: %d, farthest diode: %.2f um" \
        [dict size $pins] $::env(MACRO_DIODE_DISTANCE) $misses $farthest]
    close $handle
    puts [format "diodes beside the SRAMs: %d pins, %d missed, farthest %.2f um" [dict size $pins] $misses $farthest]
    return $misses
}
