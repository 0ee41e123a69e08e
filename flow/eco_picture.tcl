# Pictures of a revision's ECO region, on its own layout (PICTURE=after, added cells highlighted) and
# on the previous revision's (PICTURE=before, over the region that the first session wrote to REGION)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Region: where most added cells are, from the 10th to the 90th percentile of their places in x and
# in y, with a margin of 30 um, because new flops join clock leaves and chains across the block
if {$::env(PICTURE) eq "after"} {
    set handle [open $::env(ADDED)]
    set added [split [string trim [read $handle]] \n]
    close $handle
    set xs {}
    set ys {}
    foreach name $added {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "added cell $name is not in $::env(DATABASE)"
        }
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        select -type Inst -name $name -highlight 0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $added] / 10}]
    set high [expr {[llength $added] - 1 - $low}]
    set margin [expr {30 * $units}]
    set area [lmap value [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]] sign {-1 -1 1 1} {
        format %.2f [expr {($value + $sign * $margin) / double($units)}]
    }]
    set handle [open $::env(REGION) w]
    puts $handle $area
    close $handle
    puts "ECO region: $area um, [llength $added] added cells"
} else {
    set handle [open $::env(REGION)]
    set area [string trim [read $handle]]
    close $handle
}

# Cells and pins only, so that the added cells show through the wiring
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Layers/TopMetal1 Layers/TopMetal2} {
    gui::set_display_controls $control visible false
}
save_image -area $area -width 700 $::env(OUTPUT)
exit
