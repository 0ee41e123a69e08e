# Clock arrivals and clock-tree power of a database before routing, from placement parasitics
source flow/common.tcl
set corner $::env(CORNER)

# Clock-tree buffers, traced from the clock ports through buffers and clock gates
proc tree_buffers {} {
    set block [ord::get_db_block]
    set buffers {}
    foreach port {clk pclk} {
        set frontier [list [[$block findBTerm $port] getNet]]
        while {[llength $frontier] > 0} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match sg13g2_buf_* $master]} {
                        lappend buffers $inst
                        set output [$inst findITerm X]
                    } elseif {[$inst findITerm GCLK] ne "NULL"} {
                        set output [$inst findITerm GCLK]
                    } else {
                        continue
                    }
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
            set frontier $next
        }
    }
    return $buffers
}

# Power at the typical corner
# The flow reads only the slow and fast views, so this corner is read here, with the
# platform's wire estimate and the default activity.
if {$corner eq "typ"} {
    read_liberty $::platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    foreach macro $::env(SRAM_MACROS) {
        read_liberty $::env(SRAM_DIR)/lib/${macro}_typ_1p20V_25C.lib
    }
    read_db $::env(INPUT)
    source $::platform/setRC.tcl
    if {$::env(CLOCK_TREE) eq "planned"} {
        set_wire_rc -clock -layers [split $::env(CLOCK_ROUTING_LAYERS) -]
    }
    set ::clock_tree_built 1
    set ::MODE func
    read_sdc constraints/$::design.sdc
    estimate_parasitics -placement
    set buffers [tree_buffers]
    report_power -instances [lmap inst $buffers {get_cells [$inst getName]}] > $stage_dir/tree_power.rpt
    set total 0.0
    set handle [open $stage_dir/tree_power.rpt]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+$} $line -> internal switching leakage power]
            && [string is double -strict $power]} {
            set total [expr {$total + $power}]
        }
    }
    close $handle
    puts [format "clock-tree buffers: %d, %.2f mW at the typical corner" [llength $buffers] [expr {$total * 1000}]]
    exit
}

# Arrivals at the slow corner without derates
read_checkpoint
if {$::env(CLOCK_TREE) eq "planned"} {
    foreach each {slow fast} {
        set_wire_rc -clock -layers [split $::env(CLOCK_ROUTING_LAYERS) -] -corner $each
    }
}
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_worst_slack -max > /dev/null

set groups {clk {} sram {} pclk {}}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin [get_pins "[$inst getName]/A_CLK"]
        dict lappend groups sram [get_property $pin arrival_max_rise]
    } elseif {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} {
        set pin [get_pins "[$inst getName]/CLK"]
        dict lappend groups [get_name [lindex [get_property $pin clocks] 0]] [get_property $pin arrival_max_rise]
    }
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set registers [dict get $groups clk]
set registers_mean [mean $registers]
foreach group {clk pclk} {
    set values [dict get $groups $group]
    puts [format "%s registers: %d, insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
set leads [lmap value [dict get $groups sram] {expr {$registers_mean - $value}}]
puts [format "SRAM clock pins: %d, lead %.3f to %.3f ns" [llength $leads] [tcl::mathfunc::min {*}$leads] \
    [tcl::mathfunc::max {*}$leads]]
set worst 0.0
foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "clock pin slew: worst %.3f ns" $worst]
