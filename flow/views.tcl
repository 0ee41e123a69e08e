# Hand-off views of the final database at one corner (CORNER), with the abstract, netlist and
# constraints at the slow one
source flow/common.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)

read_db $::env(INPUT)
read_timing_libraries [list $corner]
source $platform/setRC.tcl

# Constraints and parasitics
# The timing model is written from constraints without set_driving_cell, because
# write_timing_model counts the driver of the clock port into every arc. The port budgets
# are placed against the extracted tree, and the SPEF is read again after the SDC's loads.
read_spef $::env(SPEF_DIR)/$design.$corner.spef
set ::MODE func
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF_DIR)/$design.$corner.spef
write_sdc -no_timestamp $stage_dir/constraints_$corner.sdc
set handle [open $stage_dir/constraints_$corner.sdc]
set driven [regexp -all -line {^set_driving_cell} [read $handle]]
close $handle
if {$driven > 0} {
    error "the constraints of the timing model set $driven driving cells"
}

# Timing with extracted parasitics
set scene [sta::find_scene $corner]
set handle [open $stage_dir/summary_$corner.rpt w]
puts $handle [format "%s: setup worst %.3f ns, tns %.3f ns, hold worst %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
close $handle
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 3 > $stage_dir/setup_paths_$corner.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    > $stage_dir/hold_paths_$corner.rpt

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
    write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/$design.v
    write_sdc -no_timestamp $stage_dir/$design.sdc

    # The abstract must name every port and block every layer that the block uses.
    set handle [open $stage_dir/$design.lef]
    set abstract [read $handle]
    close $handle
    set pins [regexp -all -inline -line {^\s*PIN\s+(\S+)} $abstract]
    set named [dict create]
    foreach {- name} $pins {
        dict set named $name 1
    }
    set missing [list]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![dict exists $named [$bterm getName]]} {
            lappend missing [$bterm getName]
        }
    }
    set obstruction ""
    regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $abstract -> obstruction
    set unblocked [list]
    foreach layer [list {*}[lmap level {1 2 3 4 5} {string cat Metal $level}] TopMetal1] {
        if {![regexp "LAYER\\s+$layer\\s*;" $obstruction]} {
            lappend unblocked $layer
        }
    }
    puts "abstract: [dict size $named] pins for [llength [[ord::get_db_block] getBTerms]] ports"
    if {[llength $missing] > 0 || [llength $unblocked] > 0} {
        error "abstract: pins missing for [join $missing {, }]; no obstruction on [join $unblocked {, }]"
    }
}

# Timing model
# The model carries the tree's own latency, so the source latency is zero.
set_clock_latency -source 0 [all_clocks]

# write_timing_model sets the SDC's output loads aside, but after the reports above it still
# starts each clock-to-output table from arrivals timed with them, 10 fF of buffer delay too
# late. The loads are cleared and the SPEF is read again, because a port load changed after
# the SPEF is not seen on its net.
set_load 0 [all_outputs]
read_spef $::env(SPEF_DIR)/$design.$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/timing_model_$corner.lib

