# Placement: global placement, pins, scan stitching, repair and detailed placement
source flow/common.tcl
source flow/stitch.tcl
read_checkpoint

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global placement, with the pins placed again once the cells have found their places
set timing_driven [expr {$::env(TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -skip_io -density $::env(PLACE_DENSITY)
constrain_pins
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 2
global_placement -density $::env(PLACE_DENSITY) {*}$timing_driven

# Revision-code pairs
# Each bit's tie-high and tie-low cells stand side by side, the eight pairs in one row at the
# centre of the loads of the eight code nets, beside the register read multiplexer. They are
# fixed and kept, so that a metal revision can move a bit's net from one output to the other.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set code_pairs {}
foreach inst [$block getInsts] {
    if {[string match $::env(REVISION_CODE_CELLS) [$inst getName]] &&
        [regexp {bits\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} {
        dict set code_pairs $bit $side $inst
    }
}
if {[dict size $code_pairs] == 0} {
    puts "revision code: no cell matches $::env(REVISION_CODE_CELLS)"
} else {
    if {[lsort -integer [dict keys $code_pairs]] ne {0 1 2 3 4 5 6 7}} {
        error "revision code: bits [dict keys $code_pairs] found, not 0 to 7"
    }
    set load_x 0.0
    set load_y 0.0
    set load_count 0
    dict for {bit pair} $code_pairs {
        if {[dict size $pair] != 2} {
            error "revision code: bit $bit lacks its tie-high or tie-low cell"
        }
        foreach {side pin} {high L_HI low L_LO} {
            set net [[[dict get $pair $side] findITerm $pin] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] - x y
                set load_x [expr {$load_x + $x}]
                set load_y [expr {$load_y + $y}]
                incr load_count
            }
        }
    }
    if {$load_count == 0} {
        error "revision code: the code nets have no loads"
    }
    set centre_x [expr {$load_x / $load_count}]
    set centre_y [expr {$load_y / $load_count}]

    # The row nearest the centre that holds the whole run of sixteen cells clear of every blockage
    set run_width 0
    dict for {bit pair} $code_pairs {
        dict for {side inst} $pair {
            incr run_width [[$inst getMaster] getWidth]
        }
    }
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set x [expr {round(($centre_x - $run_width / 2.0 - [$box xMin]) / $site_width) * $site_width + [$box xMin]}]
        set x [expr {max([$box xMin], min($x, [$box xMax] - $run_width))}]
        if {$x + $run_width > [$box xMax]} continue
        set blocked 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {$x < [$area xMax] && [$area xMin] < $x + $run_width && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
                set blocked 1
                break
            }
        }
        if {$blocked} continue
        set cost [expr {abs([$box yMin] - $centre_y) + abs($x + $run_width / 2.0 - $centre_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $x]
        }
    }
    if {$best eq ""} {
        error "revision code: no row holds the pairs"
    }
    lassign $best - row x
    set y [[$row getBBox] yMin]
    foreach bit {0 1 2 3 4 5 6 7} {
        foreach side {high low} {
            set inst [dict get $code_pairs $bit $side]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            puts [format "revision code bit %d %s: %s at (%.2f, %.2f) um" $bit $side [$inst getName] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr x [[$inst getMaster] getWidth]
        }
    }
}

# Spare cells, before stitching so that the spare flops join the chains
source flow/spares.tcl

# Scan chains by location
stitch_scan_chains $stage_dir/scan_chains.tsv

# Tie cells
# Every IHP register has a reset pin, so one tie cell can hold hundreds of them high, and
# repair_tie_fanout reads its -max_fanout option but ignores it. The tied pins of each tie net are split by
# location into groups within the fanout limit, each with a tie cell of its own at its
# centre. Ports stay on the synthesized tie cell. Spare ties stay in their groups and the
# revision-code pairs stay side by side, so this step leaves both alone.
set block [ord::get_db_block]
set tie_count 0
foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    if {[string match spare_* [$tie getName]] || [string match $::env(REVISION_CODE_CELLS) [$tie getName]]} continue
    set output [lindex [lmap iterm [$tie getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        lappend loads [list $iterm $x $y]
    }
    set groups [split_by_location $loads $::env(TIE_FANOUT)]
    set keep [expr {[llength [$net getBTerms]] == 0}]
    foreach group $groups {
        if {$keep} {
            $tie setLocation {*}[group_centre $group]
            set keep 0
            continue
        }
        incr tie_count
        set name tie_${tie_count}
        set shared [odb::dbInst_create $block $master $name]
        set shared_net [odb::dbNet_create $block ${name}_net]
        [$shared findITerm [[$output getMTerm] getName]] connect $shared_net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $shared_net
        }
        $shared setLocation {*}[group_centre $group]
        $shared setPlacementStatus PLACED
    }
}
puts "tie cells added: $tie_count"

# Electrical repair
# Gain-based buffering sizes the fanout trees that the limit of 8 forces; the plain repair
# chains sg13g2_buf_1 cells and cost up to 2 ns on the worst paths.
estimate_parasitics -placement
buffer_ports
repair_design -buffer_gain $::env(BUFFER_GAIN)
global_connect

# Legal placement
# The detailed placer takes a partial blockage for a hard one and would push the SRAMs' read
# registers out of their strips. Global placement has already kept the strips' density, so
# the strips turn soft here.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setSoft
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply_connections

# Reports at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $stage_dir/hold_paths.rpt
report_tns -digits 3 > $stage_dir/summary.rpt
report_wns -digits 3 >> $stage_dir/summary.rpt
report_worst_slack -max -digits 3 >> $stage_dir/summary.rpt
report_worst_slack -min -digits 3 >> $stage_dir/summary.rpt
tee -file $stage_dir/summary.rpt -append -quiet {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
# Asynchronous reset inputs carry a maximum delay and no input delay, so that check is left out.
set constrained [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_output_delay \
    -loops -generated_clocks > $stage_dir/check_setup.rpt]
report_tns -digits 3
report_wns -digits 3
report_design_area

write_checkpoint
write_verilog $stage_dir/$design.v
write_spare_table $stage_dir/spares.tsv

# Picture of the placed block
save_image -width 1200 -display_option {Layers/TopMetal1 false} $stage_dir/$design.png

if {!$constrained} {
    error "check_setup found unconstrained or unclocked paths, see $stage_dir/check_setup.rpt"
}
