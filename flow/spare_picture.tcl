# Picture of the spare cells over a placed or final database: gate groups and their ties in one
# colour, spare flops in another, revision-code pairs in a third
read_db $::env(DATABASE)

select -type Inst -name spare_*_flop_* -highlight 1
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match spare_*_flop_* $name]} {
        select -type Inst -name $name -highlight 0
    } elseif {[string match $::env(REVISION_CODE_CELLS) $name]} {
        select -type Inst -name $name -highlight 2
    }
}

foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Layers/TopMetal1 Layers/TopMetal2} {
    gui::set_display_controls $control visible false
}
set block [ord::get_db_block]
set die [$block getDieArea]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {$value / double([$block getDbUnitsPerMicron])}
}]
save_image -area $outline -width 1200 $::env(OUTPUT)
exit
