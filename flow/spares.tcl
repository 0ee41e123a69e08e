# Spare cells: gate groups on a fine grid over the ECO cones and a coarse grid elsewhere, and
# spare scan flops in the detector and register-bank cones
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Masters by function, and the gates of one group
set spare_masters $::env(SPARE_MASTERS)
set group_mix $::env(SPARE_GROUP)
foreach {function count} $group_mix {
    if {![dict exists $spare_masters $function]} {
        error "spare function $function has no master in SPARE_MASTERS"
    }
}
foreach function [dict keys $spare_masters] {
    set master [[ord::get_db] findMaster [dict get $spare_masters $function]]
    if {$master eq "NULL"} {
        error "spare master [dict get $spare_masters $function] is not in the library"
    }
    dict set spare_master_objects $function $master
}

proc micron {value} {
    return [expr {$value / double($::dbu)}]
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc box_overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Fine regions
# Each region is the box that holds the middle of the placed registers of its cone, from the
# SPARE_PERCENTILE-th to the opposite percentile in x and y, widened by SPARE_REGION_MARGIN.
set low_fraction [expr {$::env(SPARE_PERCENTILE) / 100.0}]
set high_fraction [expr {1.0 - $low_fraction}]
set region_margin $::env(SPARE_REGION_MARGIN)
set regions {}
foreach region $::env(SPARE_REGIONS) {
    set patterns $::env(SPARE_CONE_[string toupper $region])
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                lappend xs [micron $x]
                lappend ys [micron $y]
                break
            }
        }
    }
    if {[llength $xs] == 0} {
        error "spare region $region: no placed cell matches $patterns"
    }
    set box [list [expr {max([micron [$core xMin]], [percentile $xs $low_fraction] - $region_margin)}] \
        [expr {max([micron [$core yMin]], [percentile $ys $low_fraction] - $region_margin)}] \
        [expr {min([micron [$core xMax]], [percentile $xs $high_fraction] + $region_margin)}] \
        [expr {min([micron [$core yMax]], [percentile $ys $high_fraction] + $region_margin)}]]
    dict set regions $region $box
    lassign $box x1 y1 x2 y2
    puts [format "spare region %s: %d cells, x %.0f to %.0f um, y %.0f to %.0f um" $region [llength $xs] $x1 $x2 $y1 $y2]
}

# Keep-outs
# Every blockage, hard halo or partial strip and channel, and every SRAM, widened by
# SPARE_KEEP_OUT_MARGIN. The detailed placer takes the partial blockages as soft, so a group
# that started at a strip's edge could be pushed into it.
set keep_out_margin $::env(SPARE_KEEP_OUT_MARGIN)
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [expr {[micron [$box xMin]] - $keep_out_margin}] [expr {[micron [$box yMin]] - $keep_out_margin}] \
        [expr {[micron [$box xMax]] + $keep_out_margin}] [expr {[micron [$box yMax]] + $keep_out_margin}]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[micron [$box xMin]] - $keep_out_margin}] [expr {[micron [$box yMin]] - $keep_out_margin}] \
        [expr {[micron [$box xMax]] + $keep_out_margin}] [expr {[micron [$box yMax]] + $keep_out_margin}]]
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

# A footprint may stand where it is clear of every keep-out and its corners and centre lie on rows.
proc footprint_clear {box} {
    foreach keep_out $::keep_outs {
        if {[box_overlaps $box $keep_out]} {
            return 0
        }
    }
    lassign $box x1 y1 x2 y2
    foreach point [list [list $x1 $y1] [list $x2 $y1] [list $x1 $y2] [list $x2 $y2] \
            [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]] {
        lassign $point x y
        set on_row 0
        foreach row $::rows {
            lassign $row rx1 ry1 rx2 ry2
            if {$x >= $rx1 && $x <= $rx2 && $y >= $ry1 && $y <= $ry2} {
                set on_row 1
                break
            }
        }
        if {!$on_row} {
            return 0
        }
    }
    return 1
}

# Group footprint: the gates, diodes and ties in rows of at most SPARE_GROUP_WIDTH
set group_width $::env(SPARE_GROUP_WIDTH)
set input_count 0
set cell_widths 0.0
foreach {function count} $group_mix {
    set master [dict get $spare_master_objects $function]
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            incr inputs
        }
    }
    if {$function eq "diode"} {
        set inputs 0
    }
    incr input_count [expr {$inputs * $count}]
    set cell_widths [expr {$cell_widths + $count * [micron [$master getWidth]]}]
}
set ties_low [expr {($input_count + $::env(TIE_FANOUT) - 1) / $::env(TIE_FANOUT)}]
set cell_widths [expr {$cell_widths + ($ties_low + 1) * [micron [[dict get $spare_master_objects tielo] getWidth]]}]
set group_height [expr {$row_height * ceil($cell_widths / $group_width + 1)}]
puts [format "spare group: %d gate inputs on %d tie-low cells and one tie-high, footprint %.1f x %.1f um" \
    $input_count $ties_low $group_width $group_height]

proc group_box {x y} {
    return [list [expr {$x - $::group_width / 2.0}] [expr {$y - $::group_height / 2.0}] \
        [expr {$x + $::group_width / 2.0}] [expr {$y + $::group_height / 2.0}]]
}

# Grid points
# Each region gets a lattice at its own pitch or a little less, so that the lattice fits the
# region exactly. The coarse lattice covers the core and leaves out the fine regions.
set pitches $::env(SPARE_PITCH)

proc lattice {box pitch} {
    lassign $box x1 y1 x2 y2
    set columns [expr {max(1, int(ceil(($x2 - $x1) / $pitch)))}]
    set lines [expr {max(1, int(ceil(($y2 - $y1) / $pitch)))}]
    set points {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}] \
                [expr {$y1 + ($line + 0.5) * ($y2 - $y1) / $lines}]]
        }
    }
    return $points
}

set sites {}
dict for {region box} $regions {
    set pitch [dict get $pitches $region]
    foreach point [lattice $box $pitch] {
        lappend sites [list $region $pitch {*}$point]
    }
}
set coarse_pitch [dict get $pitches coarse]
set core_box [list [micron [$core xMin]] [micron [$core yMin]] [micron [$core xMax]] [micron [$core yMax]]]
foreach point [lattice $core_box $coarse_pitch] {
    lassign $point x y
    set inside 0
    dict for {region box} $regions {
        lassign $box x1 y1 x2 y2
        set half [expr {[dict get $pitches $region] / 2.0}]
        if {$x > $x1 - $half && $x < $x2 + $half && $y > $y1 - $half && $y < $y2 + $half} {
            set inside 1
        }
    }
    if {!$inside} {
        lappend sites [list coarse $coarse_pitch $x $y]
    }
}

# Spare flops by region, beside the groups nearest the region's centre that lie west of
# SPARE_FLOP_EAST_LIMIT, so that none joins the late east branch of the clock tree
set flop_master [dict get $spare_master_objects flop]
set flop_count $::env(SPARE_FLOPS)
set east_limit $::env(SPARE_FLOP_EAST_LIMIT)
set flop_width [micron [$flop_master getWidth]]

# Nets that every spare flop joins
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
    error "the clk or scan_en port has no net"
}

# Buffer trees of the reset and scan enable
# Timing-driven global placement has already buffered both nets, so a spare flop joins the
# nearest net of the tree that drives registers and has room under the fanout limit.
proc tree_nets {root} {
    set nets [list $root]
    set leaves {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } else {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc nearest_leaf {leaves x y} {
    set best NULL
    set best_distance 0
    foreach net $leaves {
        if {[load_count $net] >= $::env(TIE_FANOUT)} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] - driver_x driver_y
        set distance [expr {hypot($driver_x / double($::dbu) - $x, $driver_y / double($::dbu) - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# The core's synchronized reset: of the synchronizer's output net and the nets one cell beyond
# it (the test-mode multiplexer), the one whose tree holds the most register resets
set source {}
foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_CORE_RESET) [$inst getName]]} {
        lappend source $inst
    }
}
if {[llength $source] != 1} {
    error "SPARE_CORE_RESET $::env(SPARE_CORE_RESET) matches [llength $source] cells"
}
set source_net [[[lindex $source 0] findITerm Q] getNet]
set candidates [list $source_net]
foreach iterm [$source_net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend candidates [$output getNet]
        }
    }
}
set reset_net NULL
set reset_loads 0
foreach net $candidates {
    set loads 0
    foreach leaf [tree_nets $net] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
                incr loads
            }
        }
    }
    if {$loads > $reset_loads} {
        set reset_net $net
        set reset_loads $loads
    }
}
if {$reset_net eq "NULL"} {
    error "no net beside [[lindex $source 0] getName] resets a register"
}
set reset_leaves [tree_nets $reset_net]
set scan_enable_leaves [tree_nets $scan_enable_net]
puts "spare flops reset from the tree of [$reset_net getName] ($reset_loads register resets, [llength $reset_leaves] nets),\
    clocked from [$clock_net getName]"

# Groups
# A lattice point in a keep-out or on another group moves to the nearest clear point within
# half its pitch, tried in steps of a row pair on eight bearings, or is dropped. The box kept
# for each group has a row more for a spare flop.
set placed_sites {}
set group_index {}
set group_boxes {}
foreach site $sites {
    lassign $site region pitch x y
    set found 0
    for {set radius 0.0} {$radius <= $pitch / 2.0 && !$found} {set radius [expr {$radius + 2 * $row_height}]} {
        foreach angle {0 180 90 270 45 135 225 315} {
            set try_x [expr {$x + $radius * cos($angle * acos(-1) / 180.0)}]
            set try_y [expr {$y + $radius * sin($angle * acos(-1) / 180.0)}]
            set box [group_box $try_x $try_y]
            if {![footprint_clear $box]} continue
            set clash 0
            foreach other $group_boxes {
                if {[box_overlaps $box $other]} {
                    set clash 1
                    break
                }
            }
            if {$clash} continue
            set found 1
            break
        }
    }
    if {!$found} {
        puts [format "spare site %s at (%.0f, %.0f) um dropped, no clear footprint within %.0f um" $region $x $y [expr {$pitch / 2.0}]]
        continue
    }
    dict incr group_index $region
    lappend placed_sites [list $region [dict get $group_index $region] $try_x $try_y]
    lassign $box x1 y1 x2 y2
    lappend group_boxes [list $x1 $y1 $x2 [expr {$y2 + $row_height}]]
}

proc place_cell {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

proc create_cell {function name} {
    set inst [odb::dbInst_create $::block [dict get $::spare_master_objects $function] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    return $inst
}

# Flops go beside the groups closest to their region's centre.
set flop_sites {}
foreach {region count} $flop_count {
    if {![dict exists $regions $region]} {
        error "SPARE_FLOPS names $region, which is no spare region"
    }
    lassign [dict get $regions $region] x1 y1 x2 y2
    set centre_x [expr {min(($x1 + $x2) / 2.0, $east_limit - $group_width)}]
    set centre_y [expr {($y1 + $y2) / 2.0}]
    set ranked {}
    foreach site $placed_sites {
        lassign $site site_region index x y
        if {$site_region ne $region || $x + $group_width / 2.0 + $flop_width > $east_limit} continue
        lappend ranked [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $index]
    }
    set ranked [lsort -real -index 0 $ranked]
    if {[llength $ranked] == 0} {
        error "spare region $region has no group west of x = $east_limit um for its flops"
    }
    for {set flop 0} {$flop < $count} {incr flop} {
        dict lappend flop_sites "$region [lindex $ranked [expr {$flop % [llength $ranked]}] 1]" $flop
    }
}

set tie_low_master [dict get $spare_master_objects tielo]
set tie_high_master [dict get $spare_master_objects tiehi]
set spare_cells {}
set kept {}
set group_count 0
set flop_total 0
foreach site $placed_sites {
    lassign $site region index x y
    set group ${region}_$index
    lassign [group_box $x $y] x1 y1 x2 y2
    set cursor_x $x1
    set cursor_y $y1
    set inputs {}
    set cells {}

    foreach {function count} $group_mix {
        for {set k 0} {$k < $count} {incr k} {
            set inst [create_cell $function spare_${group}_${function}_$k]
            lappend cells $inst
            if {$function eq "diode"} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
    }
    set flops {}
    if {[dict exists $flop_sites "$region $index"]} {
        foreach flop [dict get $flop_sites "$region $index"] {
            set inst [create_cell flop spare_${region}_flop_$flop]
            [$inst findITerm CLK] connect $clock_net
            foreach {pin leaves root} [list RESET_B $reset_leaves $reset_net SCE $scan_enable_leaves $scan_enable_net] {
                set net [nearest_leaf $leaves $x $y]
                if {$net eq "NULL"} {
                    set net $root
                }
                [$inst findITerm $pin] connect $net
            }
            lappend inputs [$inst findITerm D]
            lappend flops $inst
            incr flop_total
        }
    }

    # Tie cells, at most TIE_FANOUT inputs each, and one tie-high held for a change that needs it
    set tie 0
    for {set first 0} {$first < [llength $inputs]} {incr first $::env(TIE_FANOUT)} {
        set inst [create_cell tielo spare_${group}_tielo_$tie]
        set net [odb::dbNet_create $block spare_${group}_low_$tie]
        [$inst findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::env(TIE_FANOUT) - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $inst
        incr tie
    }
    lappend cells [create_cell tiehi spare_${group}_tiehi_0]

    # Footprint rows, flops last
    foreach inst [concat $cells $flops] {
        set width [micron [[$inst getMaster] getWidth]]
        if {$cursor_x + $width > $x1 + $group_width && $cursor_x > $x1} {
            set cursor_x $x1
            set cursor_y [expr {$cursor_y + $::row_height}]
        }
        place_cell $inst $cursor_x $cursor_y
        set cursor_x [expr {$cursor_x + $width}]
    }
    lappend kept {*}$cells
    lappend spare_cells {*}$cells {*}$flops
    incr group_count
}

# Supplies first, because global_connect skips cells marked dont_touch
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
if {$flop_total != [tcl::mathop::+ 0 {*}[dict values $flop_count]]} {
    error "placed $flop_total spare flops of [tcl::mathop::+ 0 {*}[dict values $flop_count]]"
}
puts "spare groups: [dict get $group_index] ($group_count), spare flops: $flop_total, spare cells: [llength $spare_cells]"

# Table of the spares, written once the detailed placement has put them on legal sites
proc write_spare_table {file} {
    set functions {}
    dict for {function master} $::spare_masters {
        dict set functions $master $function
    }
    set handle [open $file w]
    puts $handle "name\tmaster\tfunction\tgroup\tregion\tx_um\ty_um"
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set master [[$inst getMaster] getName]
        set function [dict get $functions $master]
        if {$function eq "flop"} {
            regexp {^spare_(.+)_flop_\d+$} $name -> region
            set group -
        } else {
            regexp {^spare_(.+)_[a-z0-9]+_\d+$} $name -> group
            regexp {^(.+)_\d+$} $group -> region
        }
        lassign [$inst getLocation] x y
        puts $handle [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $name $master $function $group $region [micron $x] [micron $y]]
    }
    close $handle
}
