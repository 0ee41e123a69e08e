# Clock arrival at every register and SRAM clock pin of a database, at one corner (CORNER)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

read_db $::env(DATABASE)

# Libraries of the corner
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells memories
define_corners $corner
read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/$cells.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$memories.lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# Without the corner's SPEF the routed wires are extracted here with the kit's nominal
# rules, which are the typical corner's. The SPEF is read again after the constraints,
# whose port loads would otherwise leave the parasitics stale.
set spef $::env(SPEF)
if {[file exists $spef]} {
    set parasitics "SPEF $spef"
} else {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file dirname $::env(OUTPUT)]/nominal.spef
    write_spef $spef
    set parasitics "nominal extraction"
}
read_spef $spef
set ::clock_tree_built 1
set ::MODE func
read_sdc constraints/$::env(DESIGN_NAME).sdc
read_spef $spef

# Arrivals of the rising clock edge without the OCV derates, as the tree builder balances them
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_worst_slack -max > /dev/null
set handle [open $::env(OUTPUT) w]
puts $handle "corner\t$corner"
puts $handle "parasitics\t$parasitics"
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin_name A_CLK
    } elseif {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} {
        set pin_name CLK
    } else {
        continue
    }
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {[llength $pin] != 1} {
        error "[$inst getName] has no pin $pin_name"
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set arrival [get_property $pin arrival_max_rise]
    puts $handle "pin\t[$master isBlock]\t[join $clocks ,]\t$arrival\t[get_property $pin slew_max]\t[$inst getName]"
}
close $handle
