# Timing ECO on the routed database: repair at extracted parasitics, reroute of the changed nets, fill
source flow/common.tcl
set ::clock_tree_built 1

# Libraries at three corners
# The typical corner joins slow and fast, because the SRAM inputs' slew limit is tightest there
# against their slew (0.476 ns, and 0.595 ns at the slow corner).
read_db $::env(INPUT)
define_corners slow typ fast
foreach {corner cells memories} {
    slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
    typ sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
    read_liberty -corner $corner $platform/lib/$cells.lib
    foreach macro $::env(SRAM_MACROS) {
        read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$memories.lib
    }
}
source $platform/setRC.tcl
set_dont_use $::env(REPAIR_DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

# Constraints and extracted parasitics
# The SPEF is read before the SDC, so that the port budgets count from the extracted tree, and
# again after it, because a load that the SDC sets is timed wrongly until the SPEF is read again.
proc read_parasitics {} {
    foreach corner {slow typ fast} {
        read_spef -corner $corner $::env(SPEF_DIR)/$::design.$corner.spef
    }
}
read_parasitics
read_constraints
read_parasitics
remove_fillers

# Setup, hold and electrical misses at each corner
proc report_corners {file} {
    set handle [open $file w]
    foreach corner {slow typ fast} {
        set scene [sta::find_scene $corner]
        set line [format "%s: setup worst %.3f ns, tns %.3f ns, hold worst %.3f ns" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        puts $line
        puts $handle $line
    }
    set line [format "all corners: %d setup and %d hold endpoints, %d slew and %d capacitance pins over" \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts $line
    puts $handle $line
    close $handle
}

report_corners $stage_dir/before.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $stage_dir/before_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $stage_dir/before_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/before_electrical.rpt

# Cells and connections as routed
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set connected {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connected [$net getName] [net_pins $net]
    }
}

# Repair
# Setup repair sizes, swaps and clones without rebuffering, because remove_buffers crashed
# inside the incremental global route and rebuffering can leave chains that it alone removes.
global_route -start_incremental

# Clock balance
# The long-wire buffers that the clock tree stage adds after the builder's balancing leave a few
# leaves late, and the gated branches span the builder's coarse balance, so the routed tree's
# arrivals are evened out before hold repair sees them.
if {$::env(CLOCK_BALANCE)} {
    source flow/clock_balance.tcl
    # The planned tree's leaves drive fewer flops, so a shared delay cell is kept to two of them,
    # and its late leaves have no earlier net within reach (run R13), so the window ends at the
    # latest register.
    set planned [expr {$::env(CLOCK_TREE) eq "planned"}]
    balance_clock $::env(CLOCK_SKEW_TARGET) $::env(CLOCK_WIRE_DELAY) $planned 0 $planned
}

# The timer counts antenna diodes as fanout. On run F1 repair_design split such nets with
# sg13g2_buf_1 cells, sized without wires, which then drove up to 0.38 pF of routed wire and
# took setup from -1.11 to -3.10 ns. The limit is lifted while it runs and set back to the
# SDC's 8, and the stage's timing report counts fanout without the diodes.
set_max_fanout 1000 [current_design]
repair_design
set_max_fanout 8 [current_design]
repair_timing -setup -skip_buffering -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

# Hold repair can leave a few endpoints in each round (RSZ-0064). A second round takes most of
# them, and a delay cell in front of each remaining one the rest.
if {[sta::endpoint_violation_count min] > 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
}
set delay_cells 0
foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set name hold_delay_$delay_cells
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [$end pin]] -buffer_name $name -net_name ${name}_net
    incr delay_cells
}
puts "delay cells for leftover hold endpoints: $delay_cells"

# Slew and capacitance misses at the extracted parasitics
# repair_design judges each net by its own wire estimate, under which a few routed nets pass
# that miss with their extracted wires (on the first run on the frozen outline, a 2.64 ns slew
# into a long net and 4 fF over the limit on two SRAM outputs). Each such net's driver is sized
# up, or, where it is an SRAM or already the largest size, gets a buffer beside it.
# The check reads the slow corner's wires with ELECTRICAL_MARGIN percent more capacitance, because
# the reroute and the antenna diodes that follow add some (run B12: two SRAM outputs 2 fF and two
# nets up to 7 fF over their limits after the stage).
set handle [open $::env(SPEF_DIR)/$::design.slow.spef]
set spef [read $handle]
close $handle
set unit [string first "*C_UNIT " $spef]
set unit_end [string first "\n" $spef $unit]
if {$unit < 0 || ![regexp {^\*C_UNIT ([0-9.]+) PF$} [string range $spef $unit [expr {$unit_end - 1}]] -> scale]} {
    error "the slow SPEF has no *C_UNIT line in PF"
}
set margin_scale [expr {$scale * (1 + $::env(ELECTRICAL_MARGIN) / 100.0)}]
set handle [open $stage_dir/margin.slow.spef w]
puts -nonewline $handle [string replace $spef $unit [expr {$unit_end - 1}] "*C_UNIT $margin_scale PF"]
close $handle
unset spef
read_spef -corner slow $stage_dir/margin.slow.spef
report_check_types -max_slew -max_capacitance -violators > $stage_dir/extracted_electrical.rpt
read_spef -corner slow $::env(SPEF_DIR)/$::design.slow.spef
set handle [open $stage_dir/extracted_electrical.rpt]
set missed {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> instance terminal]} {
        lappend missed [list [string map {\\ {}} $instance] $terminal]
    }
}
close $handle
set drivers {}
foreach item $missed {
    lassign $item instance terminal
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "electrical miss on an unknown instance $instance"
    }
    set iterm [$inst findITerm $terminal]
    set driver [expr {[$iterm isOutputSignal] ? $iterm : [[$iterm getNet] getFirstOutput]}]
    if {$driver eq "NULL"} {
        error "electrical miss on $instance/$terminal, whose net has no driving cell"
    }
    dict set drivers [[$driver getInst] getName]/[[$driver getMTerm] getName] $driver
}
set sized 0
set buffered 0
dict for {name driver} $drivers {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set larger ""
    if {![[$inst getMaster] isBlock] && [regexp {^(.*)_(\d+)$} $master -> base drive]} {
        foreach candidate [list ${base}_[expr {2 * $drive}] ${base}_[expr {4 * $drive}]] {
            if {[[ord::get_db] findMaster $candidate] ne "NULL" && $candidate ni $::env(REPAIR_DONT_USE_CELLS)} {
                set larger $candidate
                break
            }
        }
    }
    if {$larger ne ""} {
        replace_cell [$inst getName] $larger
        incr sized
    } else {
        lassign [$driver getAvgXY] - x y
        set buffer electrical_buffer_$buffered
        insert_buffer -buffer_cell sg13g2_buf_4 -net [[$driver getNet] getName] -buffer_name $buffer \
            -net_name ${buffer}_net -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] \
            [expr {$y / double([$block getDbUnitsPerMicron])}]]
        incr buffered
    }
}
puts "extracted electrical misses: [llength $missed] pins, $sized drivers sized up, $buffered buffered"

# Diodes beside the SRAMs, for pins that the repair put on new nets
puts "diodes added beside the SRAMs: [llength [add_macro_diodes eco_macro_diode_]]"

# Legalization
# Every routed cell that kept its master is locked, so that only new and resized cells move and
# the wiring of the rest stands.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]} {
        $inst setPlacementStatus [lindex [dict get $routed $name] 2]
    }
}
if {[report_macro_diodes $stage_dir/macro_diodes.rpt] > 0} {
    error "SRAM pins without a diode in reach, listed in $stage_dir/macro_diodes.rpt"
}

# Nets to route again
# Every net of a new, moved or resized cell, every net whose pins changed, and the nets that
# the previous detailed route left markers on, which get a fresh start.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} continue
    if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set marked 0
if {[info exists ::env(MARKERS)] && [file exists $::env(MARKERS)]} {
    set handle [open $::env(MARKERS)]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr marked
        }
    }
    close $handle
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $routed]}]
puts "ECO: $added cells added, [dict size $touched] nets to route again, $marked of them for old markers"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
check_placement -verbose
global_connect

# Detailed route
# The router can stop on a pin without an access point (DRT-1231) on a net that was not
# touched. That net's wires are destroyed and the route is started again.
set route_args [list -output_drc $stage_dir/route_drc.rpt -output_maze $stage_dir/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) -verbose 1]
proc route_with_access_retry {arguments} {
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        if {![catch {detailed_route {*}$arguments} message]} {
            return
        }
        if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $message -> instance terminal]} {
            error $message
        }
        set inst [[ord::get_db_block] findInst [string map {\\ {}} $instance]]
        set net [[$inst findITerm $terminal] getNet]
        puts "no access point at $instance/$terminal: net [$net getName] is routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    error "detailed route: pins without access point after $attempt attempts"
}
route_with_access_retry $route_args

# Rerouted long nets can break the antenna rules again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    global_connect
    route_with_access_retry $route_args
}
set antenna_nets [check_antennas -report_file $stage_dir/antennas.rpt]

# Fill
# Plain fill cells only, because the kit's decap cells can break the Metal1 spacing rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Reports
set violations 0
if {[file exists $stage_dir/route_drc.rpt]} {
    set handle [open $stage_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
set handle [open $stage_dir/summary.rpt w]
puts $handle "router violations: $violations"
puts $handle "antenna nets: $antenna_nets"
puts $handle "cells added: $added, delay cells: $delay_cells, nets routed again: [dict size $touched]"
close $handle
tee -file $stage_dir/summary.rpt -append {report_design_area}

# A database with router markers or antenna misses is kept under another name, so that make
# never takes it for the stage's result.
if {$violations > 0 || $antenna_nets > 0} {
    write_db $stage_dir/${design}_markers.odb
    error "$violations router markers and $antenna_nets antenna nets are left"
}
write_checkpoint
