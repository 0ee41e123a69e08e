# Scan replacement, ahead of the power grid because scan_replace fails on a database with one
source flow/common.tcl
read_checkpoint

set_dft_config -clock_mixing no_mix
scan_replace

# Every register must now be a scan register; clock gates stay as they are.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
    if {[$inst findITerm SCE] eq "NULL"} {
        error "register [$inst getName] ([$master getName]) has no scan equivalent"
    }
    [$inst findITerm SCE] connect $scan_enable
    incr registers
}
puts "scan registers: $registers"

write_checkpoint
