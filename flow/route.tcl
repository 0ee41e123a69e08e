# Routing: global route and its checks, repair, antennas, detailed route
source flow/common.tcl
set ::clock_tree_built 1
read_checkpoint
set_dont_use $::env(REPAIR_DONT_USE_CELLS)

# Layers
# TopMetal1 carries the grid and TopMetal2 is left to the chip.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)

# Crowding Metal2, which carries the cell pins, slows the detailed router most, so global
# routing keeps most of its tracks free and uses Metal4 and Metal5 nearly in full.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

# Global route
# Layer assignment weighs resistance for the most critical nets, which puts them on Metal4
# and Metal5 on purpose: three times less resistive than Metal2, and the die-crossing nets
# run up to a millimetre.
# The router stops on any overflow that its congestion iterations leave, and the database
# is kept for the congestion map.
pin_access
set global_args [list -critical_nets_percentage $::env(GRT_CRITICAL_NETS) -resistance_aware]
if {[catch {global_route {*}$global_args -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -verbose} message]} {
    write_db $stage_dir/${design}_congested.odb
    error "global route: $message"
}
write_guides $stage_dir/$design.guide

# Timing at global route
estimate_parasitics -global_routing
report_slack_summary $stage_dir/global_route.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $stage_dir/global_route_setup_paths.rpt

# Repair with global route parasitics
# Setup repair buffers again here, but removes no buffer. Inside an incremental global
# route, remove_buffers crashed the router (signal 11 in removeNet) whether or not the
# session had made those buffers, and a repair pass that removed buffers once left it
# with negative edge usage (GRT-0229). Rebuffer chains left by this pass are counted.
global_route {*}$global_args -start_incremental
repair_design
repair_timing -setup -skip_buffer_removal -setup_margin $::env(SETUP_MARGIN) \
    -max_utilization $::env(MAX_UTILIZATION)
puts "rebuffer cells in chains: [llength [rebuffer_chains]]"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

# Diodes beside the SRAMs
# They follow the repair, which can put an SRAM pin on a new net. Where the rows are full, the
# placer can push a diode out of its pin's reach, and that pin gets another.
for {set round 0} {$round < 3} {incr round} {
    set diodes [add_macro_diodes macro_diode_]
    puts "diodes added beside the SRAMs: [llength $diodes]"
    if {[llength $diodes] == 0} break
    detailed_placement
}
if {[report_macro_diodes $stage_dir/macro_diodes.rpt] > 0} {
    error "SRAM pins without a diode in reach, listed in $stage_dir/macro_diodes.rpt"
}
global_route {*}$global_args -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_slack_summary $stage_dir/global_route_repaired.rpt

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
global_connect
write_db $stage_dir/${design}_global.odb

# Detailed route
set route_args [list -output_drc $stage_dir/route_drc.rpt -output_maze $stage_dir/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) -verbose 1]
detailed_route {*}$route_args -drc_report_iter_step 5

# Antennas that detailed routing made get diodes and a further detailed route.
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
estimate_parasitics -global_routing
report_slack_summary $stage_dir/summary.rpt
set handle [open $stage_dir/summary.rpt a]
puts $handle "router violations: $violations"
close $handle

write_checkpoint
