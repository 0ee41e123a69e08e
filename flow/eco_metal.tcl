# Metal-only ECO: the revision's patch on the spare cells of the previous revision's final database
source flow/common.tcl
source flow/revision_code.tcl
set ::clock_tree_built 1
read_checkpoint
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# Layout as it stands
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

set start_cells {}
set handle [open $stage_dir/layout.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    dict set start_cells [$inst getName] [list [$master getName] [list $x $y] [$inst getOrient]]
    if {[$master getType] eq "CORE_SPACER"} continue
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
set wired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connected [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
set routed [expr {$wired > 0}]
puts "layout: [dict size $start_cells] cells, [expr {$routed ? "routed" : "not routed"}]"

# Patch, mapped onto the spares
set serial 1
while {[$block findNet eco${serial}_1] ne "NULL"} {
    incr serial
}
set liberty [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $::env(SRAM_MACROS) {
    lappend liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
exec python3 scripts/eco_spares.py --base $::env(BASE_NETLIST) --new $::env(NETLIST) \
    --layout $stage_dir/layout.tsv --liberty {*}$liberty --prefix eco${serial}_ --out $stage_dir \
    --dont-use {*}$::env(DONT_USE_CELLS) --period $::env(CLOCK_PERIOD_PS) --dbu $dbu >@ stdout 2>@ stderr

# Edits, on a database whose global routing is kept for the incremental pass
if {$routed} {
    global_route -start_incremental
}

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}

# The database refuses to connect a pin of a dont_touch cell or net (ODB-0369), so the spares and
# their tie nets drop the attribute for the edit and take it back after.
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::released $object
    }
    return $object
}

set handle [open $stage_dir/edits.tsv]
set edits [split [string trim [read $handle]] \n]
close $handle
set touched {}
set released {}
foreach edit $edits {
    lassign [split $edit \t] kind first second third
    switch $kind {
        net {
            odb::dbNet_create $block $first
        }
        connect {
            set net [$block findNet $third]
            set iterm [[release [find_instance $first]] findITerm $second]
            if {$net eq "NULL" || $iterm eq "NULL"} {
                error "edit $edit names a net or pin that the layout lacks"
            }
            $iterm connect [release $net]
            dict set touched $third 1
        }
        disconnect {
            set iterm [[release [find_instance $first]] findITerm $second]
            dict set touched [[release [$iterm getNet]] getName] 1
            $iterm disconnect
        }
        default {
            error "edit $edit has no metal-only form"
        }
    }
}
foreach object $released {
    $object setDoNotTouch 1
}
puts "patch: [llength $edits] edits, [dict size $touched] nets touched, dont_touch released and set again on [llength $released]"

# Revision code
# The patch treats both outputs of a pair as one signal, so the bits that the revision changes
# are set here, by moving each bit's net to the other output of its pair. A database without
# the pairs fails the stage, which still runs to the end for its figures.
set code_faults {}
if {[catch {
    set previous_code [revision_code_of_netlist $::env(BASE_NETLIST)]
    if {[revision_code_of_block $block] != $previous_code} {
        error [format "the database reads revision code 0x%02X, its netlist 0x%02X" \
            [revision_code_of_block $block] $previous_code]
    }
    set code [revision_code_of_netlist $::env(NETLIST)]
    set code_nets [set_revision_code $block $code]
    foreach net $code_nets {
        dict set touched [$net getName] 1
    }
    set code_line [format "revision code: 0x%02X from 0x%02X, %d bits moved" $code $previous_code [llength $code_nets]]
} message]} {
    set code_line "revision code: not set ($message)"
    lappend code_faults "revision code not set"
}
puts $code_line

# Wires of every net whose pins changed
set reroute {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
        dict set reroute $name $net
    }
}
foreach name [dict keys $connected] {
    if {[$block findNet $name] eq "NULL"} {
        error "net $name of the start database is gone"
    }
}
puts "nets to route again: [dict size $reroute]"

# Unused spares of one master, for the repairs
proc unused_spares {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                set free 0
            }
        }
        if {$free} {
            lappend found $inst
        }
    }
    return $found
}

proc nearest {instances x y} {
    set best {}
    foreach inst $instances {
        lassign [$inst getLocation] inst_x inst_y
        set rank [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq {} || $rank < [lindex $best 0]} {
            set best [list $rank $inst]
        }
    }
    return [lindex $best 1]
}

proc take_spare {inst} {
    set ::released {}
    release $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set ::reroute [[$iterm getNet] getName] [release [$iterm getNet]]
            $iterm disconnect
        }
    }
}

proc keep_spare {} {
    foreach object $::released {
        $object setDoNotTouch 1
    }
}

# Routing of the changed nets
# The router can stop on a pin without an access point (DRT-1231), also on a net that was not
# touched. That net's wires are destroyed and the route is started again.
proc route_changed {} {
    dict for {name net} $::reroute {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set start [clock seconds]
    set arguments [list -output_drc $::stage_dir/route_drc.rpt -output_maze $::stage_dir/maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) -verbose 1]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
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
            set inst [find_instance $instance]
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

set route_seconds {}
set diodes {}
set markers 0
set antenna_nets 0
if {$routed} {
    dict for {name net} $reroute {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
    route_changed

    # Antennas of the changed nets: a spare diode beside the gate that the net reaches furthest from
    # its driver, then the net is routed again
    for {set round 0} {$round < 3} {incr round} {
        set failing {}
        dict for {name net} $reroute {
            if {[check_antennas -net $name] > 0} {
                lappend failing $net
            }
        }
        if {[llength $failing] == 0} break
        set free [unused_spares sg13g2_antennanp]
        foreach net $failing {
            set driver [$net getFirstOutput]
            lassign [[$driver getInst] getLocation] x y
            set far {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [[$iterm getInst] getLocation] load_x load_y
                set reach [expr {abs($load_x - $x) + abs($load_y - $y)}]
                if {$far eq {} || $reach > [lindex $far 0]} {
                    set far [list $reach $load_x $load_y]
                }
            }
            set diode [nearest $free {*}[lrange $far 1 2]]
            if {$diode eq {}} {
                error "no spare diode left for net [$net getName]"
            }
            set free [lsearch -all -inline -not -exact $free $diode]
            take_spare $diode
            [$diode findITerm A] connect [release $net]
            keep_spare
            dict set reroute [$net getName] $net
            lappend diodes [$diode getName]
        }
        puts "antenna round [expr {$round + 1}]: [llength $failing] nets, spare diodes used so far [llength $diodes]"
        route_changed
    }
}

# Parasitics: extracted on a routed database, estimated from placement on a placed one (trial)
proc read_parasitics {} {
    if {$::routed} {
        foreach corner {slow fast} {
            read_spef -corner $corner $::stage_dir/$::design.$corner.spef
        }
    } else {
        estimate_parasitics -placement
    }
}

proc extract {} {
    write_checkpoint
    if {$::routed} {
        exec env INPUT=$::stage_dir/$::design.odb STAGE_DIR=$::stage_dir openroad -no_init -no_splash \
            -threads $::env(THREADS) -exit -log $::stage_dir/extract.log flow/extract.tcl >@ stdout 2>@ stderr
    }
    read_parasitics
}

# The database keeps a register's brackets escaped, which get_cells reads as a pattern, so
# instances are looked up by their exact names.
proc timer_pins {names direction} {
    set pins {}
    foreach name $names {
        set instance [sta::find_instance $name]
        if {$instance eq "NULL" || $instance eq ""} {
            error "the timer has no instance $name"
        }
        lappend pins {*}[get_pins -quiet -of_objects $instance -filter "direction == $direction"]
    }
    return $pins
}

proc read_names {file} {
    set handle [open $file]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}

proc worst_through {points corner delay} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -through $points -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "no $delay path through the patch at the $corner corner"
    }
    return [get_property [lindex $paths 0] slack]
}

extract
read_constraints
read_parasitics

# Paths through the used spares and the nets that the patch joined
set spares [read_names $stage_dir/spares.txt]
proc patch_points {} {
    concat [timer_pins $::spares output] [get_nets -quiet [dict keys $::reroute]]
}

# Hold misses through the patch: a spare delay cell goes in front of each failing endpoint, and
# the nets are routed and extracted again.
set delays {}
for {set round 0} {$round < 2} {incr round} {
    set failing [find_timing_paths -path_delay min -corner fast -through [patch_points] -slack_max 0 \
        -group_path_count 100 -endpoint_path_count 1]
    if {[llength $failing] == 0} break
    if {$routed} {
        global_route -start_incremental
    }
    set free [unused_spares sg13g2_dlygate4sd3_1]
    foreach path $failing {
        set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
        set net [$iterm getNet]
        lassign [[$iterm getInst] getLocation] x y
        set delay [nearest $free $x $y]
        if {$delay eq {}} {
            error "no spare delay cell left for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set free [lsearch -all -inline -not -exact $free $delay]
        take_spare $delay
        set delayed [odb::dbNet_create $block [$delay getName]_out]
        release [$iterm getInst]
        release $net
        $iterm disconnect
        [$delay findITerm A] connect $net
        [$delay findITerm X] connect $delayed
        $iterm connect $delayed
        keep_spare
        dict set reroute [$net getName] $net
        dict set reroute [$delayed getName] $delayed
        lappend delays [$delay getName]
        lappend spares [$delay getName]
    }
    puts "hold round [expr {$round + 1}]: [llength $failing] endpoints, spare delay cells used so far [llength $delays]"
    if {$routed} {
        dict for {name net} $reroute {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        route_changed
    }
    extract
}
if {$routed} {
    set antenna_nets [check_antennas -report_file $stage_dir/antennas.rpt]
    if {[file exists $stage_dir/route_drc.rpt]} {
        set handle [open $stage_dir/route_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $handle]]
        close $handle
    }
}
write_def $stage_dir/$design.def
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/$design.v

set points [patch_points]
report_checks -path_delay max -corner slow -through $points -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $stage_dir/setup_paths_patch.rpt
report_checks -path_delay min -corner fast -through $points -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $stage_dir/hold_paths_patch.rpt
set patch_setup_slack [worst_through $points slow max]
set patch_hold_slack [worst_through $points fast min]
puts [format "through the patch: setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
    $patch_setup_slack $patch_hold_slack]
report_slack_summary $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -violators > $stage_dir/electrical.rpt
report_check_types -max_fanout -violators -no_line_splits > $stage_dir/fanout.rpt

# Fanout of every net that the stage touched, antenna diodes aside, against the limit of the constraints
set fanout_limit 8
set fanout_over {}
dict for {name net} $reroute {
    set loads [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    if {$loads > $fanout_limit} {
        puts "fanout over $fanout_limit: net $name drives $loads loads"
        lappend fanout_over $name
    }
}

# Cells against the start: a metal-only change adds, removes, moves and resizes none
set changes {}
dict for {name record} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend changes "$name removed"
    } elseif {[[$inst getMaster] getName] ne [lindex $record 0]} {
        lappend changes "$name resized"
    } elseif {[$inst getLocation] ne [lindex $record 1] || [$inst getOrient] ne [lindex $record 2]} {
        lappend changes "$name moved"
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend changes "[$inst getName] added"
    }
}

# Summary
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set handle [open $stage_dir/electrical.rpt]
set electrical [regexp -all -line {\(VIOLATED\)} [read $handle]]
close $handle
incr electrical [fanout_misses $stage_dir/fanout.rpt]
set handle [open $stage_dir/summary.rpt w]
puts $handle "start: $::env(INPUT) ([expr {$routed ? "routed" : "placed"}])"
puts $handle "spares used: [llength $spares] (delay cells for hold: [llength $delays], diodes for antennas: [llength $diodes])"
puts $handle "cells added, removed, moved or resized: [llength $changes]"
puts $handle $code_line
puts $handle "nets routed again: [dict size $reroute]"
puts $handle "router markers: $markers"
puts $handle "antenna nets: $antenna_nets"
puts $handle [format "worst setup slack, slow: %.3f ns; worst hold slack, fast: %.3f ns" $setup_slack $hold_slack]
puts $handle [format "through the patch: setup %.3f ns (slow), hold %.3f ns (fast)" $patch_setup_slack $patch_hold_slack]
puts $handle "electrical violations: $electrical"
puts $handle "touched nets over the fanout limit: [llength $fanout_over]"
puts $handle "detailed route: [join $route_seconds { s, }] s"
puts $handle "time: [expr {[clock seconds] - $started}] s"
close $handle
puts [exec cat $stage_dir/summary.rpt]

# Exit conditions
# A failed database is kept under another name, so that make never takes it for the stage's result.
set faults $code_faults
if {[llength $changes] > 0} {
    lappend faults "[llength $changes] cells changed ([lrange $changes 0 4])"
}
if {!$routed} {
    lappend faults "the start database is not routed"
}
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
if {[llength $fanout_over] > 0} {
    lappend faults "[llength $fanout_over] touched nets over the fanout limit ([lrange $fanout_over 0 4])"
}
if {[llength $faults] > 0} {
    file rename -force $stage_dir/$design.odb $stage_dir/${design}_failed.odb
    error "metal-only ECO stage failed: [join $faults {, }]"
}
