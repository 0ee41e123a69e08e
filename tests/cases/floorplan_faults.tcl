# Plants floorplan and scan faults in a copy of the placed database, for the floorplan check's own test
read_db $::env(INPUT)
set block [ord::get_db_block]

# Code memory turned over, so its pins face away from the azimuth coherent buffer
set sram [$block findInst u_code.u_mem.u_mem]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setLocation $x $y
$sram setPlacementStatus FIRM

# A row run up against the elevation coherent buffer's east edge
set sram [$block findInst u_coherent_el.u_mem.u_mem]
set site [[lindex [$block getRows] 0] getSite]
set edge [[$sram getBBox] xMax]
odb::dbRow_create $block ROW_PLANTED $site $edge [[$sram getBBox] yMin] R0 HORIZONTAL 10 [$site getWidth]

# fe_valid moved to the east edge
set pin [lindex [[$block findBTerm fe_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
set layer [$box getTechLayer]
set bottom [$box yMin]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] [expr {$bottom + $height}]

# Chain 3 cut at its first register
set first [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$first getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}

# A spare gate moved into the east halo of the sum pong capture SRAM
set sram [$block findInst u_capture.u_sum_pong.u_mem]
set spare NULL
foreach inst [$block getInsts] {
    if {[string match spare_*_nand2_0 [$inst getName]]} {
        set spare $inst
        break
    }
}
set dbu [$block getDbUnitsPerMicron]
$spare setLocation [expr {[[$sram getBBox] xMax] + 10 * $dbu}] [expr {[[$sram getBBox] yMin] + 50 * $dbu}]

# A spare flop with its reset tied high, as a flop whose reset was never wired
set flop NULL
set tie NULL
foreach inst [$block getInsts] {
    if {$flop eq "NULL" && [string match spare_*_flop_* [$inst getName]]} {
        set flop $inst
    }
    if {$tie eq "NULL" && [[$inst getMaster] getName] eq "sg13g2_tiehi" && [[$inst findITerm L_HI] getNet] ne "NULL"} {
        set tie $inst
    }
}
[$flop findITerm RESET_B] disconnect
[$flop findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]

write_db $::env(OUTPUT)
