# Timing ECO on the routed database: the last setup, hold and slew misses
source flow/common.tcl
set ::clock_tree_built 1
read_checkpoint
set_dont_use $::env(REPAIR_DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

# Extracted parasitics of the routed database, read again after the constraints so that the
# port budgets count from the extracted tree
proc read_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF_DIR)/$::design.$corner.spef
    }
}
read_parasitics
read_constraints
read_parasitics
report_slack_summary $stage_dir/before.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $stage_dir/before_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $stage_dir/before_hold_paths.rpt

# Cells and connections as routed
# Every routed cell is locked while the repaired ones are legalized, so that only new and
# resized cells move and the rest of the wiring stands.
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

# Repair, without rebuffering as at global route
global_route -start_incremental
repair_design
repair_timing -setup -skip_buffering -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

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

# Wires of every net whose pins changed, moved or were swapped are routed again, and so are
# the nets that removed buffers joined.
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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $routed]}]
puts "ECO: $added cells added, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
check_placement -verbose
global_connect

# Detailed route of the changed nets, and any antennas that they bring
set route_args [list -output_drc $stage_dir/route_drc.rpt -output_maze $stage_dir/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $stage_dir/antennas.rpt

# Reports
set violations 0
if {[file exists $stage_dir/route_drc.rpt]} {
    set handle [open $stage_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "router violations: $violations"
set handle [open $stage_dir/summary.rpt w]
puts $handle "router violations: $violations"
puts $handle "cells added: $added, nets routed again: [dict size $touched]"
close $handle
tee -file $stage_dir/summary.rpt -append {report_design_area}

write_checkpoint
