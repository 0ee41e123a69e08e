# Planted fault for the clock report: every SRAM clock pin leaves its early branch for the leaf
# of the register that takes its read data, so the SRAMs lose their lead
read_db $::env(INPUT)
set block [ord::get_db_block]

set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    # The read data may reach its register through a repair buffer.
    set nets [list [[$inst findITerm "A_DOUT\[0\]"] getNet]]
    set register ""
    while {$register eq "" && [llength $nets] > 0} {
        set nets [lassign $nets data]
        foreach iterm [$data getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[$load findITerm CLK] ne "NULL"} {
                set register $load
                break
            }
            if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm X] getNet]
            }
        }
    }
    if {$register eq ""} {
        error "no register takes the read data of [$inst getName]"
    }
    set clock [$inst findITerm A_CLK]
    $clock disconnect
    $clock connect [[$register findITerm CLK] getNet]
    incr moved
}
if {$moved == 0} {
    error "no SRAM found"
}
puts "SRAM clock pins moved onto register leaves: $moved"

write_db $::env(OUTPUT)
