# Clock network of a database from its clock ports, with each net's capacitance
set_thread_count $::env(THREADS)

# Libraries of the power corner
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Load pins by kind
# A clock gate is told from a register by its clock pin, which Liberty marks as a clock but
# not as a register clock. The walk goes on below a gate as below a buffer.
proc load_kind {pin} {
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
        return unknown
    }
    if {[$cell is_buffer]} {
        return buffer
    }
    if {[$cell is_inverter]} {
        return inverter
    }
    if {[get_property $pin is_register_clock]} {
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            return macro
        }
        return register
    }
    if {[get_property $pin is_clock]} {
        return gate
    }
    # An antenna diode only adds its pin capacitance
    if {[llength [get_pins -quiet -of_objects $inst -filter "direction == output"]] == 0} {
        return diode
    }
    return other
}

# Names as the power table gives them, without escapes
proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

set scene [sta::cmd_scene]
set handle [open $::env(OUTPUT) w]
puts $handle "instances\t[llength [[ord::get_db_block] getInsts]]"

# Walk from each port
foreach port $::env(CLOCK_PORTS) {
    set nets [get_nets -quiet $port]
    if {[llength $nets] != 1} {
        error "no net on clock port $port"
    }
    puts $handle "port\t$port\t[plain $nets]"
    set frontier $nets
    set seen {}
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            set name [plain $net]
            if {[dict exists $seen $name]} {
                error "clock net $name is reached twice"
            }
            dict set seen $name 1
            set wire [$net wire_capacitance $scene max]
            set pins [$net pin_capacitance $scene max]
            puts $handle [format "net\t%s\t%.6e\t%.6e" $name $wire $pins]
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set inst [$pin instance]
                set kind [load_kind $pin]
                set output ""
                if {$kind in {buffer inverter gate}} {
                    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
                    if {[llength $outputs] != 1} {
                        error "[get_full_name $inst] has [llength $outputs] outputs"
                    }
                    set below [get_nets -quiet -of_objects $outputs]
                    if {[llength $below] == 1} {
                        set output [plain $below]
                        lappend next $below
                    }
                }
                puts $handle [join [list load $name [plain $inst] [get_property $inst ref_name] \
                    [get_property $pin lib_pin_name] $kind $output] \t]
            }
        }
        set frontier $next
    }
}
close $handle
