# Clock tree: clk and pclk trees, the SRAM clock branch, timing repair at both corners
source flow/common.tcl
read_checkpoint

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)
set_dont_use $::env(REPAIR_DONT_USE_CELLS)

# SRAM clock pins off the tree
# The tree builder would balance the SRAMs against the flops on a macro tree of its own. They
# must be clocked early instead, so their clock pins come off before the tree is built and go
# back on a branch of their own afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# Trees
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold 8 sinks at most.
# The clock gates are sinks of the upper tree and roots of their own subtrees. Non-default
# rules stay off, because repair_timing stops with ODB-0445 on nets that carry them.
set tree_args [list -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -apply_ndr none -dont_use_dummy_load]

# Planned tree
# Buffers are sized by level, and the trunk runs on Metal4 and Metal5. The router keeps only
# the nets that drive no register on the clock layers, so the leaves stay on the signal layers,
# and the builder's wire estimate is set to the trunk layers.
if {$::env(CLOCK_TREE) eq "planned"} {
    foreach corner {slow fast} {
        set_wire_rc -clock -layers [split $::env(CLOCK_ROUTING_LAYERS) -] -corner $corner
    }
    lappend tree_args -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
        -tree_buf $::env(CTS_TREE_BUFFER) -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
        -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
        -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER)
}
clock_tree_synthesis {*}$tree_args
report_clock_properties

# Root at the pin
# The port would drive the long wires to the builder's roots itself, through the driving cell
# of the constraints, so a root buffer stands at the pin and drives them instead.
if {$::env(CLOCK_TREE) eq "planned"} {
    set port_net [[$block findBTerm clk] getNet]
    set root_loads [lmap iterm [$port_net getITerms] {
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set core_y [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $root_loads -buffer_name clkbuf_root \
        -net_name clknet_root -location [list $pin_x [expr {$core_y + 2.0}]]
    puts "root buffer at the clk pin drives [llength $root_loads] tree roots"
}

# Root delay cells of the register tree
# The builder delays the register tree's root by a chain of delay cells (delaybuf_*) to match the
# gated branches: three sg13g2_buf_16, 0.36 ns at the slow corner in run R15. A count in
# CTS_REGISTER_ROOT_DELAYS keeps that many of them and removes the rest (trials T18a to T18d in
# runs/README.rst). The flow's own setting, timed, removes them by the arrivals further below.
if {$::env(CLOCK_TREE) eq "planned" && $::env(CTS_REGISTER_ROOT_DELAYS) ni {all timed}} {
    set register_root ""
    foreach inst [$block getInsts] {
        if {[string match clkbuf_regs_* [$inst getName]]} {
            set register_root $inst
        }
    }
    if {$register_root eq ""} {
        error "no root buffer of the register tree (clkbuf_regs_*)"
    }
    set chain {}
    set driver [[[$register_root findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
        set chain [linsert $chain 0 [[$driver getInst] getName]]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set removed [lrange $chain $::env(CTS_REGISTER_ROOT_DELAYS) end]
    puts "register tree root delay cells: [llength $chain] ([join $chain {, }]), removing [llength $removed]"
    # remove_buffers with no names would strip every buffer, so it runs only on a list.
    if {[llength $removed] > 0} {
        remove_buffers {*}$removed
    }
}

# Long clock wires
# The builder hangs a few sinks on upper tree nets, up to 600 um from their driver, which
# took one clock pin past the slew limit. Wires beyond the limit below get a buffer. These
# buffers come after the builder's latency balancing, so such a sink is clocked late.
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE)

# Clock nets over the fanout limit
# Where the sinks of a tree lie close together, the builder's root can drive up to 16
# buffers (pclk), so the loads of such a net are split by location under buffers of the
# same drive.
foreach driver [$block getInsts] {
    if {![string match clkbuf* [$driver getName]]} continue
    set output [$driver findITerm X]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} continue
    set part 0
    foreach group [split_by_location $loads $::env(CTS_CLUSTER_SIZE)] {
        set name [$driver getName]_split$part
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        set branch [odb::dbNet_create $block ${name}_net]
        $branch setSigType CLOCK
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation {*}[group_centre $group]
        $buffer setPlacementStatus PLACED
        incr part
    }
    puts "clock net [$net getName]: [llength $loads] loads split under $part buffers"
}
global_connect

# Port budgets from here on count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Register tree root delay cells by timing
# The builder sizes that chain from its own estimate of the gated branches, and in run R19 it
# put four cells there where run R18 had three. Every ungated register then came 0.11 ns later,
# the latest register with them, and whole lag branches fell before the balance's window. With
# CTS_REGISTER_ROOT_DELAYS=timed the cell next to the register tree's root comes out while an
# ungated register is the latest one, so the register tree ends no later than the gated branches.
if {$::env(CLOCK_TREE) eq "planned" && $::env(CTS_REGISTER_ROOT_DELAYS) eq "timed"} {
    source flow/clock_balance.tcl
    while {1} {
        set register_root ""
        foreach inst [$block getInsts] {
            if {[string match clkbuf_regs_* [$inst getName]]} {
                set register_root $inst
            }
        }
        set driver [[[$register_root findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
        set ungated 0.0
        set gated 0.0
        dict for {name arrival} [clock_register_arrivals] {
            if {[gate_above [[[$block findInst $name] findITerm CLK] getNet]] eq ""} {
                set ungated [expr {max($ungated, $arrival)}]
            } else {
                set gated [expr {max($gated, $arrival)}]
            }
        }
        if {$ungated <= $gated + $::env(CLOCK_BALANCE_TOLERANCE)} break
        set cell [[$driver getInst] getName]
        puts [format "register tree ends at %.3f ns, gated branches at %.3f ns: %s removed" $ungated $gated $cell]
        remove_buffers $cell
        estimate_parasitics -placement
    }
}

# SRAM clock branch
# Each SRAM clock pin gets a buffer of its own at the pin, fed from the tree net near the SRAM
# whose arrival, with that buffer, comes closest to the flops' mean arrival less the lead.
proc clock_arrival {pin corner} {
    sta::worst_slack_cmd max
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> path_corner]} continue
        if {$path_corner ne $corner} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$arrival eq "" || $time > $arrival} {
            set arrival $time
        }
    }
    $paths finish
    return $arrival
}

# Nets of the clk tree above the clock gates, driven by its buffers
set tree_nets {}
set frontier [list $clock_net]
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend tree_nets $output
                lappend next $output
            }
        }
    }
    set frontier $next
}
puts "clk tree nets above the gates: [llength $tree_nets]"

set dbu [$block getDbUnitsPerMicron]
set flop_arrival [mean_clock_arrival clk slow]
set target [expr {$flop_arrival - $::env(SRAM_CLOCK_LEAD)}]
set radius [expr {$::env(SRAM_TAP_RADIUS) * $dbu}]
puts [format "flop mean arrival %.3f ns, SRAM target %.3f ns" $flop_arrival $target]

# Buffers at the pins, first on the nearest tree net
proc tree_loads {net} {
    lmap load [$net getITerms] {
        if {[[$load getMTerm] getIoType] ne "INPUT" || [string match *_clock [[$load getInst] getName]]} continue
        set load
    }
}

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set branch {}
foreach iterm $sram_clock_pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set nearest ""
    foreach net $tree_nets {
        if {[llength [tree_loads $net]] >= 8} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $reach < [lindex $nearest 0]} {
            set nearest [list $reach $net]
        }
    }
    set tap [lindex $nearest 1]
    set name [string map {. _} [$inst getName]]_clock
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    [$buffer findITerm A] connect $tap
    # The SRAM's pin edge faces its strip, so the buffer stands just outside that edge.
    set offset [expr {round(([$inst getOrient] eq "MX" ? 4.0 : -8.0) * $dbu)}]
    $buffer setLocation $pin_x [expr {$pin_y + $offset}]
    $buffer setPlacementStatus PLACED
    dict set branch $name [list $iterm $pin_x $pin_y]
}
global_connect
estimate_parasitics -placement

# Each buffer then moves to the tree net whose arrival, at its load nearest the SRAM, best
# matches the target with the buffer's own delay. A net that already drives 8 loads is left
# alone, because the fanout limit binds the clock too. A buffer already within 80 ps of the
# target stays, and three rounds settle the wire delays.
proc pin_of {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

for {set round 0} {$round < 3} {incr round} {
    set taps {}
    foreach net $tree_nets {
        set loads [tree_loads $net]
        if {[llength $loads] >= 8} continue
        foreach load $loads {
            lassign [$load getAvgXY] - x y
            lappend taps [list $net $x $y [clock_arrival [pin_of $load] slow] [llength $loads]]
        }
    }
    set moves {}
    set added {}
    dict for {name entry} $branch {
        lassign $entry iterm pin_x pin_y
        set buffer_input [[$block findInst $name] findITerm A]
        set arrival [clock_arrival [pin_of $iterm] slow]
        if {abs($arrival - $target) < 0.08} {
            dict incr added [$buffer_input getNet]
            continue
        }
        set stage [expr {$arrival - [clock_arrival [pin_of $buffer_input] slow]}]
        # The search widens where no net near the SRAM is early enough.
        foreach reach_limit [list $radius [expr {2 * $radius}] [expr {4 * $radius}]] {
            set best ""
            foreach tap $taps {
                lassign $tap net x y arrival loads
                set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$reach > $reach_limit || $arrival eq ""} continue
                if {$loads + [expr {[dict exists $added $net] ? [dict get $added $net] : 0}] >= 8} continue
                set miss [expr {abs($arrival + $stage - $target)}]
                set cost [expr {$miss + 0.0002 * $reach / $dbu}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $net $miss]
                }
            }
            if {$best ne "" && [lindex $best 2] < 0.1} break
        }
        if {$best eq ""} {
            error "no tree net within reach of [[$iterm getInst] getName]"
        }
        dict incr added [lindex $best 1]
        dict set moves $name [lindex $best 1]
    }
    set moved 0
    dict for {name net} $moves {
        set buffer_input [[$block findInst $name] findITerm A]
        if {[$buffer_input getNet] eq $net} continue
        $buffer_input disconnect
        $buffer_input connect $net
        incr moved
    }
    estimate_parasitics -placement
    puts "SRAM clock branch round $round: $moved buffers moved"
}
read_constraints

foreach iterm $sram_clock_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts [format "SRAM clock %s: slow %.3f ns, fast %.3f ns" [[$iterm getInst] getName] \
        [clock_arrival $pin slow] [clock_arrival $pin fast]]
}
puts [format "flop mean arrival: slow %.3f ns, fast %.3f ns" [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]

# Clock balance
# The builder balances the gated branches against the register tree only coarsely, so with the
# planned tree the leaves are evened out here rather than on the routed database. The tree is
# legalized first, because legalization moves leaf buffers in the dense lag arrays far enough
# to change their arrival.
# With CTS_BALANCE_ROUTED=1 the balance reads global-route parasitics instead of the placement
# estimate, because in run R12 the routed trunk nets around the SRAM columns carried up to 78% more
# capacitance than the estimate gave them, and their branches arrived 0.13 ns late.
if {$::env(CLOCK_TREE) eq "planned"} {
    detailed_placement
    source flow/clock_balance.tcl
    set routed $::env(CTS_BALANCE_ROUTED)
    if {$routed} {
        set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
        set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
        set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
        global_route -congestion_iterations 50 -allow_congestion
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }

    # A second pass puts another delay cell in front of registers that one cell left early.
    foreach pass {1 2} {
        if {$routed} {
            global_route -start_incremental
        }
        balance_clock $::env(CTS_SKEW_TARGET) $::env(CLOCK_WIRE_DELAY) 1 [expr {!$routed}] 0 \
            $::env(CTS_SRAM_CLOCK_LEAD_MAX)
        detailed_placement
        if {$routed} {
            global_route -end_incremental
            estimate_parasitics -global_routing
        } else {
            estimate_parasitics -placement
        }
    }
    puts [format "flop mean arrival after balance: slow %.3f ns" [mean_clock_arrival clk slow]]

    # Clock pin slew
    # A leaf or delay cell whose clock pins see more than the limit at the slow corner is sized up
    # one step. Legalization can put a delay cell some way from its register, and a few leaves
    # of the divider's tree spread their eight flops wide.
    set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set resized {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $::env(CTS_SLEW_LIMIT)} continue
        set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {[dict exists $resized [$driver getName]] || ![dict exists $larger $master]} continue
        $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        dict set resized [$driver getName] $master
    }
    puts "clock drivers sized up for slew: [dict size $resized]"
    detailed_placement
    estimate_parasitics -placement
}

# Timing repair at both corners
# Setup repair can string dozens of rebuffer cells along one net and then fail on that path.
# Those chains come out again before a second pass without buffering. remove_buffers with
# no names strips every buffer, clock tree included, so it runs only on a full list.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
set chained [rebuffer_chains]
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    repair_timing -setup -skip_buffering -setup_margin $::env(SETUP_MARGIN) \
        -max_utilization $::env(MAX_UTILIZATION)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose
global_connect
check_supply_connections

# Reports at both corners
estimate_parasitics -placement
report_slack_summary $stage_dir/summary.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $stage_dir/hold_paths.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 >> $stage_dir/hold_paths.rpt
report_clock_skew -digits 3 > $stage_dir/clock_skew.rpt
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
set handle [open $stage_dir/summary.rpt a]
puts $handle [format "clock pin slew: worst %.3f ns at %s" $worst_slew $worst_pin]
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

write_checkpoint
