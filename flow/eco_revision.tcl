# Functional ECO: the revision's changed cones patched into the previous revision's final database
source flow/common.tcl
source flow/revision_code.tcl
set ::clock_tree_built 1
read_checkpoint
set_dont_use $::env(REPAIR_DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]

# Layout as it stands
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

set routed {}
set fill {}
set handle [open $stage_dir/layout.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    dict set routed [$inst getName] [list [$master getName] [list $x $y] [$inst getPlacementStatus]]
    if {[$master getType] eq "CORE_SPACER"} {
        lappend fill $inst
        continue
    }
    puts $handle [join [list inst [$inst getName] [$master getName] $x $y [$master getWidth] [$master getHeight] \
        [$inst getPlacementStatus]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            puts $handle [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]] \t]
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set box [$bterm getBBox]
    puts $handle [join [list port [$bterm getName] [$bterm getIoType] [$net getName] [$box xMin] [$box yMin]] \t]
}
close $handle
set connected {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connected [$net getName] [net_pins $net]
    }
}
puts "layout: [dict size $routed] cells, [llength $fill] of them fill"

# Patch from the two synthesized netlists
# New names take the first prefix ecoN_ that the layout does not use yet, so that a stacked
# revision never reuses a name of an earlier one.
set serial 1
while {[$block findInst eco${serial}_1] ne "NULL" || [$block findNet eco${serial}_1] ne "NULL"} {
    incr serial
}
set prefix eco${serial}_
set liberty [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $::env(SRAM_MACROS) {
    lappend liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
exec python3 scripts/eco_patch.py --base $::env(BASE_NETLIST) --new $::env(NETLIST) \
    --layout $stage_dir/layout.tsv --liberty {*}$liberty --prefix $prefix --out $stage_dir \
    --dont-use {*}$::env(DONT_USE_CELLS) --period $::env(CLOCK_PERIOD_PS) >@ stdout 2>@ stderr

# Edits, on a database whose global routing is kept for the incremental pass
global_route -start_incremental

set handle [open $stage_dir/edits.tsv]
set edits [split [string trim [read $handle]] \n]
close $handle
set added {}
set targets {}
set removed 0
set touched {}
foreach edit $edits {
    set fields [split $edit \t]
    lassign $fields kind first second third fourth
    switch $kind {
        inst {
            set master [$db findMaster $second]
            if {$master eq "NULL"} {
                error "no cell $second in the libraries"
            }
            set inst [odb::dbInst_create $block $master $first]
            $inst setLocation [expr {$third - [$master getWidth] / 2}] [expr {$fourth - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            dict set targets $first [$inst getLocation]
            lappend added $inst
        }
        net {
            odb::dbNet_create $block $first
        }
        connect {
            set net [$block findNet $third]
            set iterm [[$block findInst $first] findITerm $second]
            if {$net eq "NULL" || $iterm eq "NULL"} {
                error "edit $edit names a net or pin that the layout lacks"
            }
            $iterm connect $net
            dict set touched $third 1
        }
        disconnect {
            set iterm [[$block findInst $first] findITerm $second]
            dict set touched [[$iterm getNet] getName] 1
            $iterm disconnect
        }
        remove {
            set inst [$block findInst $first]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] 1
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        delnet {
            dict unset touched $first
            odb::dbNet_destroy [$block findNet $first]
        }
        default {
            error "unknown edit $edit"
        }
    }
}
global_connect
puts "patch: [llength $added] cells added, $removed removed"

# Revision code
# The patch treats both outputs of a pair as one signal, so the code bits that the revision
# changes are set here, by moving each bit's net to the other output of its pair.
set previous_code [revision_code_of_netlist $::env(BASE_NETLIST)]
if {[revision_code_of_block $block] != $previous_code} {
    error [format "the database reads revision code 0x%02X, its netlist 0x%02X" \
        [revision_code_of_block $block] $previous_code]
}
set code [revision_code_of_netlist $::env(NETLIST)]
set code_moves [llength [set_revision_code $block $code]]

# Room for the new cells
# Each new cell goes to the nearest run of fill that is wide enough for it, and only the fill
# under it is taken out, so that the detailed placer has legal sites to start from.
set dbu [$block getDbUnitsPerMicron]
set orients {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set orients $row_y [$row getOrient]
}
set rows {}
foreach inst $fill {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set runs {}
dict for {y cells} $rows {
    set row_runs {}
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
        if {[llength $run] > 0 && [lindex $run 1] == [lindex $cell 0]} {
            lset run 1 [lindex $cell 1]
            lset run 2 [concat [lindex $run 2] [list [lindex $cell 2]]]
        } else {
            if {[llength $run] > 0} {
                lappend row_runs $run
            }
            set run [list [lindex $cell 0] [lindex $cell 1] [list [lindex $cell 2]]]
        }
    }
    if {[llength $run] > 0} {
        lappend row_runs $run
    }
    dict set runs $y $row_runs
}

proc make_room {insts} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts] {
        set width [[$inst getMaster] getWidth]
        lassign [$inst getLocation] want_x want_y
        set best {}
        set by_distance [lmap y [dict keys $::runs] {list [expr {abs($y - $want_y)}] $y}]
        foreach entry [lsort -integer -index 0 $by_distance] {
            lassign $entry dy y
            if {[llength $best] > 0 && $dy >= [lindex $best 0]} break
            set index 0
            foreach run [dict get $::runs $y] {
                lassign $run x0 x1
                if {$x1 - $x0 >= $width} {
                    set x [expr {min(max($want_x, $x0), $x1 - $width)}]
                    set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
                    set cost [expr {$dy + abs($x - $want_x)}]
                    if {[llength $best] == 0 || $cost < [lindex $best 0]} {
                        set best [list $cost $y $index $x]
                    }
                }
                incr index
            }
        }
        if {[llength $best] == 0} {
            error "no room for [$inst getName]"
        }
        lassign $best cost y index x
        lassign [lindex [dict get $::runs $y] $index] x0 x1 cells
        set left {}
        set right {}
        foreach cell $cells {
            set box [$cell getBBox]
            if {[$box xMax] <= $x} {
                lappend left $cell
            } elseif {[$box xMin] >= $x + $width} {
                lappend right $cell
            } else {
                dict unset ::routed [$cell getName]
                odb::dbInst_destroy $cell
                incr ::cleared
            }
        }
        set pieces {}
        if {[llength $left] > 0} {
            lappend pieces [list $x0 [[[lindex $left end] getBBox] xMax] $left]
        }
        if {[llength $right] > 0} {
            lappend pieces [list [[[lindex $right 0] getBBox] xMin] $x1 $right]
        }
        dict set ::runs $y [lreplace [dict get $::runs $y] $index $index {*}$pieces]
        $inst setOrient [dict get $::orients $y]
        $inst setLocation $x $y
    }
}

set cleared 0
make_room $added
puts "fill cells taken out: $cleared"

# Placement with every other cell locked
proc lock_routed {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::routed $name] && [lindex [dict get $::routed $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_routed {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::routed $name]} {
            $inst setPlacementStatus [lindex [dict get $::routed $name] 2]
        }
    }
}

lock_routed
detailed_placement
unlock_routed
set displacements {}
foreach inst $added {
    lassign [dict get $targets [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    lappend displacements [list [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}] [$inst getName]]
}
set displacements [lsort -real -decreasing -index 0 $displacements]
puts "largest moves from the targets (um): [lrange $displacements 0 4]"

# Clock leaves seen from the placed registers
# The patch joins each new register to the qualifying leaf nearest its target, but the placer
# puts it in the nearest free run, which can lie far from the target where the rows are full (up
# to 144 um in run A18, whose leaf nets then grew to 195 um across and slowed the clock pins by
# 34 ps). Each new register therefore joins again the nearest of the patch's qualifying leaves of
# its clock, measured from where it stands to the leaf's buffer, among those with fewer than
# eight loads (Liberty's fanout limit), its own leaf included.
proc leaf_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "leaf net [$net getName] has no driver"
}
set handle [open $stage_dir/clock_leaves.tsv]
set leaf_lines [lrange [split [string trim [read $handle]] \n] 1 end]
close $handle
set leaf_candidates {}
foreach line $leaf_lines {
    lassign [split $line \t] register leaf
    dict lappend leaf_candidates $register $leaf
}
set leaf_changes 0
set handle [open $stage_dir/clock_leaves.rpt w]
puts $handle "register\tleaf\tbuffer\tcell\tdistance_um\tloads\tchanged"
foreach register [lsort [dict keys $leaf_candidates]] {
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        error "clock_leaves.tsv names $register, which the layout lacks"
    }
    set clock_pin [$inst findITerm CLK]
    set current [$clock_pin getNet]
    lassign [$inst getLocation] register_x register_y
    set best {}
    foreach name [dict get $leaf_candidates $register] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "clock_leaves.tsv names leaf $name, which the layout lacks"
        }
        if {$net ne $current && [leaf_loads $net] >= 8} continue
        lassign [[leaf_driver $net] getLocation] x y
        set reach [expr {abs($x - $register_x) + abs($y - $register_y)}]
        if {[llength $best] == 0 || $reach < [lindex $best 0]} {
            set best [list $reach $net]
        }
    }
    if {[llength $best] == 0} {
        error "no leaf of $register has spare fanout"
    }
    lassign $best reach net
    set changed no
    if {$net ne $current} {
        dict set touched [$current getName] 1
        $clock_pin disconnect
        $clock_pin connect $net
        dict set touched [$net getName] 1
        set changed yes
        incr leaf_changes
    }
    set buffer [leaf_driver $net]
    puts $handle [join [list $register [$net getName] [$buffer getName] [[$buffer getMaster] getName] \
        [format %.1f [expr {$reach / double($dbu)}]] [leaf_loads $net] $changed] \t]
}
close $handle
puts "clock leaves chosen again from the placed registers: $leaf_changes of [dict size $leaf_candidates]"

# Repair of the touched logic alone
# Every cell and net that the patch did not touch is dont_touch while the repairs run, so
# that they size and buffer only the new cones and the nets that they join. The cells on
# those nets stay free too, because a buffer can't go in front of a dont_touch pin. Each of
# them that is sized is listed in resized.txt for the frozen comparison.
estimate_parasitics -placement
set kept_cells [lmap inst [$block getInsts] {if {![$inst isDoNotTouch]} continue; $inst getName}]
set kept_nets [lmap net [$block getNets] {if {![$net isDoNotTouch]} continue; $net getName}]
set free {}
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        dict set free [[$iterm getInst] getName] 1
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $routed [$inst getName]] && ![dict exists $free [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# The database keeps a register's brackets escaped, which get_cells reads as a pattern, so new
# cells are looked up by their exact names.
proc timer_instances {names} {
    set instances {}
    foreach name $names {
        set instance [sta::find_instance $name]
        if {$instance eq "NULL" || $instance eq ""} {
            error "the timer has no instance $name"
        }
        lappend instances $instance
    }
    return $instances
}

# Worst slack of the paths through the patch
proc worst_through {points corner delay} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -through $points -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "no $delay path through the patch at the $corner corner"
    }
    return [get_property [lindex $paths 0] slack]
}

# Long nets that new cells drive are buffered before timing repair. The patch's gates are mostly
# single-size cells that sit where their pins pull them, and the placement estimate reads their
# long wires too fast. The base's nets that the patch joined keep their length, because they are
# long by design, and in run A22 buffering them too took 164 cells.
set joined {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $routed [[$driver getInst] getName]]} continue
    $net setDoNotTouch 1
    lappend joined $net
}
repair_design -max_wire_length $::env(ECO_MAX_WIRE_LENGTH) -max_utilization $::env(MAX_UTILIZATION)
foreach net $joined {
    $net setDoNotTouch 0
}
repair_design -max_utilization $::env(MAX_UTILIZATION)

# Setup repair runs only when a path through the patch misses. The start cells on the joined
# nets are free, so that it would otherwise also size them for the start database's own misses.
set patch_points [concat [get_pins -quiet -of_objects [timer_instances [lmap inst $added {$inst getName}]] \
    -filter "direction == output"] [get_nets -quiet [dict keys $touched]]]
set patch_setup_slack [worst_through $patch_points slow max]
puts [format "worst setup slack through the patch at placement: %.3f ns" $patch_setup_slack]
if {$patch_setup_slack < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -skip_last_gasp
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# The base's own dont_touch cells and nets (revision code pairs and spares) keep it.
foreach name $kept_cells {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $kept_nets {
    [$block findNet $name] setDoNotTouch 1
}
puts "dont_touch kept: [llength $kept_cells] cells, [llength $kept_nets] nets"

# Diodes beside the SRAMs, for pins that the patch or the repair put on new nets
puts "diodes added beside the SRAMs: [llength [add_macro_diodes ${prefix}diode_]]"

# Room for the repair's buffers and for the cells that it sized up, which may no longer fit
# between their neighbours
set buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name] && [lsearch -exact $added $inst] < 0} {
        lappend buffers $inst
    } elseif {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
        lappend buffers $inst
    }
}
make_room $buffers
lock_routed
detailed_placement
unlock_routed
check_placement -verbose
if {[report_macro_diodes $stage_dir/macro_diodes.rpt] > 0} {
    error "SRAM pins without a diode in reach, listed in $stage_dir/macro_diodes.rpt"
}

# The resizer and the antenna repair name their cells by kind. They are renamed under the
# revision's prefix, so that one pattern covers every new cell but the new registers, which
# keep their RTL names.
proc rename_new_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[dict exists $::routed $name] || [string match $::prefix* $name]} continue
        if {[$master getType] eq "CORE_SPACER" || [$master isSequential]} continue
        $inst rename ${::prefix}repair_[incr ::renamed]
    }
}
set renamed 0
rename_new_cells

# Wires of every net whose pins changed or moved
set reroute {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $reroute $name]} continue
    if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
        dict set reroute $name $net
    }
}
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets to route again: [dict size $reroute]"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
global_connect

# Detailed route of the changed nets, and any antennas that they bring
# The router can stop on a pin without an access point (DRT-1231), also on a net that was not
# touched. That net's wires are destroyed and the route is started again.
set route_args [list -output_drc $stage_dir/route_drc.rpt -output_maze $stage_dir/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) -verbose 1]
set route_seconds {}
proc route_with_access_retry {arguments} {
    set start [clock seconds]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        # The Tcl error carries the message number alone, so the pin is read from a copy of the log.
        set copy $::stage_dir/detailed_route.log
        if {![catch {tee -file $copy [list detailed_route {*}$arguments]} message]} {
            lappend ::route_seconds [expr {[clock seconds] - $start}]
            return
        }
        set handle [open $copy]
        set text [read $handle]
        close $handle
        if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $text -> instance terminal]} {
            error $message
        }
        set inst [[ord::get_db_block] findInst [string map {\\ {}} $instance]]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst $instance]
        }
        set net [[$inst findITerm $terminal] getNet]
        puts "no access point at $instance/$terminal: net [$net getName] is routed again"
        dict set ::reroute [$net getName] $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    error "detailed route: pins without access point after $attempt attempts"
}
route_with_access_retry $route_args

# The diodes of antenna repair need free sites beside the gates, which the base's fill takes, so
# the fill goes before repair and is placed again below.
if {[check_antennas]} {
    remove_fillers
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    global_connect
    route_with_access_retry $route_args
}
set antenna_nets [check_antennas -report_file $stage_dir/antennas.rpt]
rename_new_cells
set markers 0
if {[file exists $stage_dir/route_drc.rpt]} {
    set handle [open $stage_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}

# Fill and final database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supply_connections
write_checkpoint
write_def $stage_dir/$design.def
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/$design.v

# Timing with extracted parasitics, by the flow's own extraction
exec env INPUT=$stage_dir/$design.odb STAGE_DIR=$stage_dir openroad -no_init -no_splash \
    -threads $::env(THREADS) -exit -log $stage_dir/extract.log flow/extract.tcl >@ stdout 2>@ stderr
proc read_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::stage_dir/$::design.$corner.spef
    }
}
read_parasitics
read_constraints
read_parasitics
report_slack_summary $stage_dir/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $stage_dir/hold_paths.rpt

# Paths through the new cells and the nets that the patch joined, apart from the rest of the design
set new_names {}
foreach inst [$block getInsts] {
    if {![dict exists $routed [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend new_names [$inst getName]
    }
}
set eco_points [concat [get_pins -quiet -of_objects [timer_instances $new_names] -filter "direction == output"] \
    [get_nets -quiet [dict keys $reroute]]]
report_checks -path_delay max -corner slow -through $eco_points -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $stage_dir/setup_paths_eco.rpt
report_checks -path_delay min -corner fast -through $eco_points -group_path_count 5 -endpoint_path_count 1 \
    -digits 3 > $stage_dir/hold_paths_eco.rpt
set eco_setup_slack [worst_through $eco_points slow max]
set eco_hold_slack [worst_through $eco_points fast min]
report_check_types -max_slew -max_capacitance -violators > $stage_dir/electrical.rpt
report_check_types -max_fanout -violators -no_line_splits > $stage_dir/fanout.rpt

# Changed cells by kind, for the frozen comparison
foreach kind {removed resized moved} {
    set $kind {}
}
dict for {name record} $routed {
    set inst [$block findInst $name]
    if {[string match sg13g2_fill* [lindex $record 0]]} continue
    if {$inst eq "NULL"} {
        lappend removed $name
    } elseif {[[$inst getMaster] getName] ne [lindex $record 0]} {
        lappend resized $name
    } elseif {[$inst getLocation] ne [lindex $record 1]} {
        lappend moved $name
    }
}
foreach {kind names} [list added $new_names removed $removed resized $resized moved $moved] {
    set handle [open $stage_dir/$kind.txt w]
    foreach name [lsort $names] {
        puts $handle $name
    }
    close $handle
}

# Summary
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set handle [open $stage_dir/electrical.rpt]
set electrical [regexp -all -line {\(VIOLATED\)} [read $handle]]
close $handle
incr electrical [fanout_misses $stage_dir/fanout.rpt]
set handle [open $stage_dir/summary.rpt w]
puts $handle "cells added: [llength $new_names] (patch [llength $added], repair [expr {[llength $new_names] - [llength $added]}])"
puts $handle "cells moved: [llength $moved]"
puts $handle "cells resized: [llength $resized]"
puts $handle "cells removed: [llength $removed] (fill taken out: $cleared)"
puts $handle [format "revision code: 0x%02X from 0x%02X, bits moved: %d" $code $previous_code $code_moves]
puts $handle "clock leaves chosen again after placement: $leaf_changes of [dict size $leaf_candidates]"
puts $handle "nets routed again: [dict size $reroute]"
puts $handle "router markers: $markers"
puts $handle "antenna nets: $antenna_nets"
puts $handle [format "worst setup slack, slow: %.3f ns; worst hold slack, fast: %.3f ns" $setup_slack $hold_slack]
puts $handle [format "through the patch: setup %.3f ns, hold %.3f ns" $eco_setup_slack $eco_hold_slack]
puts $handle "electrical violations: $electrical"
puts $handle "detailed route: [join $route_seconds { s, }] s"
puts $handle "time: [expr {[clock seconds] - $started}] s"
close $handle
tee -file $stage_dir/summary.rpt -append {report_design_area}
puts [exec cat $stage_dir/summary.rpt]

# Exit conditions
# Sign-off takes this database as it stands, so the stage fails on any violation of the whole
# design, inherited ones too. A failed database is kept under another name, so that make never
# takes it for the stage's result.
set faults {}
if {$markers > 0} {
    lappend faults "$markers router markers"
}
if {$antenna_nets > 0} {
    lappend faults "$antenna_nets antenna nets"
}
if {$setup_slack < 0 || $hold_slack < 0} {
    lappend faults "timing violations"
}
if {$electrical > 0} {
    lappend faults "$electrical electrical violations"
}
if {[llength $faults] > 0} {
    file rename -force $stage_dir/$design.odb $stage_dir/${design}_failed.odb
    error "ECO stage failed: [join $faults {, }]"
}
