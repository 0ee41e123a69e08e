# Clock balance of the routed tree: late leaf buffers are moved up to an earlier net of their own
# gated branch, early registers get a buffer in front, and early SRAM clock pins one too
proc clock_register_arrivals {} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$inst findITerm GCLK] ne "NULL"} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} continue
        dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc pin_arrival {inst terminal} {
    get_property [get_pins -quiet "[$inst getName]/$terminal"] arrival_max_rise
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Window of the given width that holds the most arrivals
proc best_window {arrivals width} {
    set values [lsort -real [dict values $arrivals]]
    set count [llength $values]
    set best 0
    set low [lindex $values 0]
    set last 0
    for {set first 0} {$first < $count} {incr first} {
        set top [expr {[lindex $values $first] + $width}]
        while {$last + 1 < $count && [lindex $values [expr {$last + 1}]] <= $top} {
            incr last
        }
        if {$last - $first + 1 > $best} {
            set best [expr {$last - $first + 1}]
            set low [lindex $values $first]
        }
    }
    return [list $low [expr {$low + $width}] $best $count]
}

# Leaf driver of each register, with its sinks' arrivals
proc leaves_of {arrivals} {
    set block [ord::get_db_block]
    set leaves {}
    dict for {name arrival} $arrivals {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        dict lappend leaves [[$driver getInst] getName] $arrival
    }
    return $leaves
}

# Clock gate at the head of the branch that drives a net, or "" for a net of the register tree
proc gate_above {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# A gated branch whose registers arrive after the window, with no earlier net within reach of its
# leaves, is brought forward above its gate instead: the cell that follows each of the tree
# builder's delay cells (delaybuf_*) or the clock-tree stage's own (clock_delay*) on the gate's path
# from the root moves up to that cell's input net. The saving counted is the cell's delay less CLOCK_WIRE_DELAY over the extra distance, which
# overstates the wire, so that the window set from it still holds the branch once it is routed.
# Returns the latest arrival after the moves, so estimated.
proc shorten_gated_branches {arrivals high wire_delay_per_um} {
    set block [ord::get_db_block]
    set latest {}
    set registers {}
    dict for {name arrival} $arrivals {
        set gate [gate_above [[[$block findInst $name] findITerm CLK] getNet]]
        if {$gate eq ""} continue
        dict lappend registers $gate $name
        if {![dict exists $latest $gate] || $arrival > [dict get $latest $gate]} {
            dict set latest $gate $arrival
        }
    }
    set others [lmap {name arrival} $arrivals {
        if {[gate_above [[[$block findInst $name] findITerm CLK] getNet]] ne "" \
            && [dict get $latest [gate_above [[[$block findInst $name] findITerm CLK] getNet]]] > $high} continue
        set arrival
    }]
    set result [tcl::mathfunc::max {*}$others]
    # Gates can share the cells above them, so each gate's latest register is timed again after the
    # moves made for the gates before it. In run R19 two gates that shared a leaf buffer each moved
    # it by their first need, and their registers came out 0.2 ns before the window.
    dict for {gate first_arrival} $latest {
        set arrival [tcl::mathfunc::max {*}[lmap name [dict get $registers $gate] {pin_arrival [$block findInst $name] CLK}]]
        if {$arrival <= $high + $::env(CLOCK_BALANCE_TOLERANCE)} continue
        set need [expr {$arrival - $high}]
        set saving 0.0
        set inst [$block findInst $gate]
        set terminal CLK
        while {$need - $saving > $::env(CLOCK_BALANCE_TOLERANCE)} {
            set net [[$inst findITerm $terminal] getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            set input [$cell findITerm A]
            if {$input eq "NULL"} break
            set upper [$input getNet]
            set loads 0
            foreach iterm [$upper getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {[regexp {^(delaybuf_|clock_delay)} [$cell getName]] && $loads < 8 && [$upper getFirstOutput] ne "NULL"} {
                # The upper net already reaches the delay cell, so the extra wire runs from the
                # nearest cell on that net.
                set extra [tcl::mathfunc::min {*}[lmap iterm [$upper getITerms] {distance [$iterm getInst] $inst}]]
                set gain [expr {[pin_arrival $cell X] - [pin_arrival $cell A] - $wire_delay_per_um * $extra}]
                if {$gain > 0} {
                    set iterm [$inst findITerm $terminal]
                    set old_net [$iterm getNet]
                    $iterm disconnect
                    $iterm connect $upper
                    set saving [expr {$saving + $gain}]
                    puts [format "  %s: %.3f ns late, %s moved past %s, %.3f ns earlier" $gate $need \
                        [$inst getName] [$cell getName] $gain]
                    set left 0
                    foreach load [$old_net getITerms] {
                        if {[$load isInputSignal]} {
                            incr left
                        }
                    }
                    if {$left == 0} {
                        puts "  [$cell getName] has no load left and is removed"
                        odb::dbInst_destroy $cell
                        odb::dbNet_destroy $old_net
                    }
                    continue
                }
            }
            set inst $cell
            set terminal A
        }
        if {$need - $saving > $::env(CLOCK_BALANCE_TOLERANCE)} {
            puts [format "  %s: %.3f ns late, %.3f ns found above the gate" $gate $need $saving]
        }
        set result [expr {max($result, $arrival - $saving)}]
    }
    return $result
}

# Early gated branches and leaves
# A clock gate or a leaf buffer whose registers come before the window gets delay cells in front
# of its own input, so that one cell moves up to 256 registers. In run R20 whole lag branches lay
# before the window, and one cell a register took 3,136 cells and 6.8 mW of clock power. The
# cells go in while the group's earliest register is early and its latest stays in the window.
proc delay_early_groups {arrivals low high} {
    set block [ord::get_db_block]
    set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
    set gates {}
    set leaves {}
    dict for {name arrival} $arrivals {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        set gate [gate_above $net]
        if {$gate ne ""} {
            dict lappend gates $gate $name
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            dict lappend leaves [[$driver getInst] getName] $name
        }
    }
    # A tree buffer that drives other buffers beside a register is no leaf, since a cell in front
    # of it would move its whole subtree.
    dict for {head names} $leaves {
        set loads 0
        foreach iterm [[[[$block findInst $head] findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads != [llength $names]} {
            dict unset leaves $head
        }
    }

    set delayed 0
    foreach {groups terminal} [list $gates CLK $leaves A] {
        dict for {head names} $groups {
            set inst [$block findInst $head]
            set registers [lmap name $names {$block findInst $name}]
            set times [lmap register $registers {pin_arrival $register CLK}]
            set earliest [tcl::mathfunc::min {*}$times]
            set latest [tcl::mathfunc::max {*}$times]
            set probe [lindex $registers [lsearch -exact -real $times $latest]]
            set added 0.0
            set cells 0
            while {$earliest + $added < $low - $tolerance} {
                set before [pin_arrival $probe CLK]
                lassign [[$inst findITerm $terminal] getAvgXY] - x y
                set units [$block getDbUnitsPerMicron]
                insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [list [get_pins $head/$terminal]] \
                    -buffer_name clock_delay -net_name clock_delay_net \
                    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
                set step [expr {[pin_arrival $probe CLK] - $before}]
                if {$latest + $added + $step > $high + $tolerance} {
                    set iterm [$inst findITerm $terminal]
                    set buffer_net [$iterm getNet]
                    set buffer [[$buffer_net getFirstOutput] getInst]
                    set upper [[$buffer findITerm A] getNet]
                    $iterm disconnect
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $buffer_net
                    $iterm connect $upper
                    break
                }
                set added [expr {$added + $step}]
                incr cells
            }
            if {$cells > 0} {
                incr delayed $cells
                puts [format "  %s: %d registers from %.3f ns, %d cells in front add %.3f ns" $head \
                    [llength $names] $earliest $cells $added]
            }
        }
    }
    return $delayed
}

# The arrivals carry the constraints' late derate of 1.05, so the limits are scaled by it.
proc balance_clock {width wire_delay_per_um {split 0} {placed 0} {from_latest 0} {lead_max ""}} {
    set block [ord::get_db_block]
    set arrivals [clock_register_arrivals]
    lassign [best_window $arrivals [expr {1.05 * $width}]] low high inside count
    # With from_latest set, the window ends at the latest register, for a tree whose late leaves
    # have no earlier net within reach, so that every early register is brought up to it. Gated
    # branches later than the best window are first brought forward above their gates.
    if {$from_latest} {
        set high [shorten_gated_branches $arrivals $high $wire_delay_per_um]
        set low [expr {$high - 1.05 * $width}]
        set arrivals [clock_register_arrivals]
        set inside [llength [lmap value [dict values $arrivals] {if {$value >= $low} {set value} else continue}]]
    }
    puts [format "clock balance: window %.3f to %.3f ns holds %d of %d registers" $low $high $inside $count]
    set moved 0
    set delayed 0
    set removed 0
    dict for {leaf sinks} [leaves_of $arrivals] {
        set inst [$block findInst $leaf]
        set latest [tcl::mathfunc::max {*}$sinks]
        set earliest [tcl::mathfunc::min {*}$sinks]
        set input [$inst findITerm A]
        if {$input eq "NULL"} continue
        if {$latest > $high + $::env(CLOCK_BALANCE_TOLERANCE)} {
            # Move the leaf's input up its branch, never across a clock gate
            set need [expr {$latest - $high + 0.01}]
            set here [pin_arrival $inst A]
            set net [$input getNet]
            set driver [[$net getFirstOutput] getInst]
            set chosen ""
            while {1} {
                set up [$driver findITerm A]
                if {$up eq "NULL"} break
                set upper_net [$up getNet]
                if {[$upper_net getFirstOutput] eq "NULL"} break
                set upper [[$upper_net getFirstOutput] getInst]
                set loads 0
                foreach iterm [$upper_net getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    }
                }
                set span [distance $upper $inst]
                set estimate [expr {[pin_arrival $driver A] + $wire_delay_per_um * $span}]
                set saving [expr {$here - $estimate}]
                # Only a buffer's net takes the leaf: on a clock gate's output net the weak gate would
                # drive it (trial T18a).
                if {[string match sg13g2_buf_* [[$upper getMaster] getName]] && $loads < 8 && $saving >= $need \
                    && $earliest - $saving >= $low - $::env(CLOCK_BALANCE_TOLERANCE) && $span <= 400} {
                    set chosen $upper_net
                    break
                }
                set driver $upper
            }
            if {$chosen ne ""} {
                set old_net [$input getNet]
                $input disconnect
                $input connect $chosen
                incr moved

                # Buffers left without a load go, up to the branch that now feeds the leaf
                while {$old_net ne $chosen} {
                    set loads 0
                    foreach iterm [$old_net getITerms] {
                        if {[$iterm isInputSignal]} {
                            incr loads
                        }
                    }
                    if {$loads > 0} break
                    set orphan [[$old_net getFirstOutput] getInst]
                    set next_net [[$orphan findITerm A] getNet]
                    puts "  [$orphan getName] has no load left and is removed"
                    odb::dbInst_destroy $orphan
                    odb::dbNet_destroy $old_net
                    incr removed
                    set old_net $next_net
                }
                puts [format "  %s: %.3f ns late, input moved to %s" $leaf [expr {$latest - $high}] [$chosen getName]]
            } else {
                puts [format "  %s: %.3f ns late, no earlier net in reach" $leaf [expr {$latest - $high}]]
            }
        }
    }

    # In the clock-tree stage the placement parasitics are estimated again after the moves, since
    # the buffers inserted below found them stale (EST-0104).
    if {$placed && $moved > 0} {
        estimate_parasitics -placement
    }

    set grouped [delay_early_groups $arrivals $low $high]
    if {$grouped > 0} {
        set arrivals [clock_register_arrivals]
    }

    # Early registers get a buffer of their own in front, shared by the early loads of one clock
    # net, kept only if none of them is taken past the window
    set groups {}
    dict for {name arrival} $arrivals {
        if {$arrival >= $low - $::env(CLOCK_BALANCE_TOLERANCE)} continue
        set iterm [[$block findInst $name] findITerm CLK]
        dict lappend groups [[$iterm getNet] getName] [list $iterm $arrival]
    }
    # With split set, a buffer is shared by two registers at most, because one sg13g2_buf_2 on
    # more of a leaf's registers took their clock pins past 0.15 ns of slew.
    set work {}
    dict for {net_name group} $groups {
        if {$split && [llength $group] > 2} {
            foreach item $group {
                lappend work [list $net_name [list $item]]
            }
        } else {
            lappend work [list $net_name $group]
        }
    }
    while {[llength $work] > 0} {
        set work [lassign $work entry]
        lassign $entry net_name group
        set net [$block findNet $net_name]
        set pins [lmap item $group {get_pins "[[[lindex $item 0] getInst] getName]/CLK"}]
        set latest [tcl::mathfunc::max {*}[lmap item $group {lindex $item 1}]]
        set centre [group_centre [lmap item $group {list [lindex $item 0] {*}[lrange [[lindex $item 0] getAvgXY] 1 2]}]]
        set units [$block getDbUnitsPerMicron]
        set before [pin_arrival [[lindex $group 0 0] getInst] CLK]
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $pins -buffer_name clock_delay \
            -net_name clock_delay_net -location [lmap value $centre {expr {$value / double($units)}}]
        set first [lindex $group 0 0]
        set buffer [[[$first getNet] getFirstOutput] getInst]
        set added [expr {[pin_arrival [$first getInst] CLK] - $before}]
        if {$latest + $added > $high + $::env(CLOCK_BALANCE_TOLERANCE)} {
            set buffer_net [[$buffer findITerm X] getNet]
            foreach item $group {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
            # With split set, a group whose shared buffer overshoots tries one buffer a register,
            # since one far register can make the shared net long.
            if {$split && [llength $group] > 1} {
                foreach item $group {
                    lappend work [list $net_name [list $item]]
                }
                puts [format "  %s: %d registers, a shared buffer's %.3f ns would take one past the window, one each" \
                    $net_name [llength $group] $added]
                continue
            }
            puts [format "  %s: %d registers up to %.3f ns early, but a buffer's %.3f ns would take one past the window" \
                $net_name [llength $group] [expr {$low - [tcl::mathfunc::min {*}[lmap item $group {lindex $item 1}]]}] $added]
            continue
        }
        incr delayed
        puts [format "  %s: %d registers up to %.3f ns early, %s in front adds %.3f ns" $net_name [llength $group] \
            [expr {$low - [tcl::mathfunc::min {*}[lmap item $group {lindex $item 1}]]}] [$buffer getName] $added]
    }

    # SRAM clock pins that lead the registers' mean by more than the limit, SRAM_CLOCK_LEAD_MAX
    # unless the caller gives another
    if {$lead_max eq ""} {
        set lead_max $::env(SRAM_CLOCK_LEAD_MAX)
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set lead [expr {$mean - [pin_arrival $inst A_CLK]}]
        if {$lead <= 1.05 * $lead_max} continue
        set iterm [$inst findITerm A_CLK]
        lassign [$iterm getAvgXY] - x y
        set units [$block getDbUnitsPerMicron]
        set name clock_delay_$delayed
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [list [get_pins "[$inst getName]/A_CLK"]] \
            -buffer_name $name -net_name ${name}_net -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
        incr delayed
        puts [format "  %s: lead %.3f ns, %s in front" [$inst getName] $lead $name]
    }
    puts "clock balance: $moved leaf inputs moved, $removed buffers removed, $grouped delay buffers in front of gates and leaves, $delayed in front of registers and SRAMs"
}
