# Pictures of the final layout: the whole block, and the lower left corner of one SRAM with the
# rows, rails and fill that stop short of it
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Whole block
foreach control {Layers/TopMetal1 Layers/TopMetal2} {
    gui::set_display_controls $control visible false
}
set die [$block getDieArea]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {$value / double($units)}
}]
file delete -force $::env(OUTPUT_BLOCK) $::env(OUTPUT_EDGE)
save_image -area $outline -width 900 $::env(OUTPUT_BLOCK)

# One SRAM edge
set macro [$block findInst $::env(MACRO)]
if {$macro eq "NULL"} {
    error "$::env(MACRO) is not in $::env(DATABASE)"
}
set box [$macro getBBox]
set left [expr {[$box xMin] / double($units)}]
set bottom [expr {[$box yMin] / double($units)}]
set area [list [expr {$left - 16}] [expr {$bottom - 12}] [expr {$left + 16}] [expr {$bottom + 12}]]
foreach control {Layers/Metal4 Layers/Metal5 Layers/TopVia1 Layers/TopVia2} {
    gui::set_display_controls $control visible false
}
save_image -area $area -width 800 $::env(OUTPUT_EDGE)

# The GUI only warns when it cannot write an image
foreach picture [list $::env(OUTPUT_BLOCK) $::env(OUTPUT_EDGE)] {
    if {![file exists $picture]} {
        error "$picture was not written"
    }
}
puts "SRAM edge: $::env(MACRO) lower left corner at $left $bottom um"
exit
