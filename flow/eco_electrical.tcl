# Electrical ECO on the repaired database: slew and capacitance misses of its own extraction
source flow/common.tcl
set ::clock_tree_built 1

# The ECO stage's rerouted wires and the antenna diodes that follow them can take a few pins over
# their limits after that stage's own check (trial B12: two nets 2 and 8 fF over 0.3 pF). This stage
# reads the stage's extracted parasitics, sizes up or buffers each driver within the margin, and
# routes its nets again. With no such pin it writes the database unchanged.

# Libraries at three corners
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

proc read_parasitics {} {
    foreach corner {slow typ fast} {
        read_spef -corner $corner $::env(SPEF_DIR)/$::design.$corner.spef
    }
}
read_parasitics
read_constraints
read_parasitics

# Misses, with ELECTRICAL_MARGIN percent more capacitance on the slow corner's wires, because
# sign-off's own extraction reads a little more than the flow's (run R17: 64.21 fF on an SRAM output
# that the flow read within its 64 fF)
set block [ord::get_db_block]
set handle [open $::env(SPEF_DIR)/$::design.slow.spef]
set spef [read $handle]
close $handle
set unit [string first "*C_UNIT " $spef]
set unit_end [string first "\n" $spef $unit]
if {$unit < 0 || ![regexp {^\*C_UNIT ([0-9.]+) PF$} [string range $spef $unit [expr {$unit_end - 1}]] -> scale]} {
    error "the slow SPEF has no *C_UNIT line in PF"
}
set handle [open $stage_dir/margin.slow.spef w]
puts -nonewline $handle [string replace $spef $unit [expr {$unit_end - 1}] \
    "*C_UNIT [expr {$scale * (1 + $::env(ELECTRICAL_MARGIN) / 100.0)}] PF"]
close $handle
unset spef
read_spef -corner slow $stage_dir/margin.slow.spef
report_check_types -max_slew -max_capacitance -violators > $stage_dir/electrical_before.rpt
read_spef -corner slow $::env(SPEF_DIR)/$::design.slow.spef
set handle [open $stage_dir/electrical_before.rpt]
set drivers {}
foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> instance terminal]} continue
    set inst [$block findInst [string map {\\ {}} $instance]]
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
close $handle
puts "electrical misses: [dict size $drivers] drivers"
if {[dict size $drivers] == 0} {
    write_checkpoint
    exit
}

# Repair
remove_fillers
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
set sized 0
set buffered 0
set touched {}
dict for {name driver} $drivers {
    set inst [$driver getInst]
    set net [$driver getNet]
    dict set touched [$net getName] $net
    set master [[$inst getMaster] getName]
    set larger ""
    if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] && [regexp {^(.*)_(\d+)$} $master -> base drive]} {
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
        puts "$name: $master sized up to $larger"
    } else {
        lassign [$driver getAvgXY] - x y
        set buffer electrical_eco_buffer_$buffered
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name $buffer \
            -net_name ${buffer}_net -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] \
            [expr {$y / double([$block getDbUnitsPerMicron])}]]
        incr buffered
        puts "$name: buffered by $buffer"
    }
}

# Diodes beside the SRAMs, for new buffers on their outputs
puts "diodes added beside the SRAMs: [llength [add_macro_diodes electrical_macro_diode_]]"

# Only the resized and new cells move.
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
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
if {[report_macro_diodes $stage_dir/macro_diodes.rpt] > 0} {
    error "SRAM pins without a diode in reach, listed in $stage_dir/macro_diodes.rpt"
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "electrical ECO: $sized drivers sized up, $buffered buffered, [dict size $touched] nets to route again"
global_route -end_incremental
check_placement -verbose
global_connect

# Route, antennas and fill
set route_args [list -output_drc $stage_dir/route_drc.rpt -output_maze $stage_dir/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    global_connect
    detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $stage_dir/antennas.rpt]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set violations 0
if {[file exists $stage_dir/route_drc.rpt]} {
    set handle [open $stage_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "router violations: $violations, antenna nets: $antenna_nets"
if {$violations > 0 || $antenna_nets > 0} {
    write_db $stage_dir/${design}_markers.odb
    error "$violations router markers and $antenna_nets antenna nets are left"
}
write_checkpoint
