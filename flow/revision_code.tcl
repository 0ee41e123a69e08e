# Revision code: the tie pairs of u_revision_code and the moves of their nets

set revision_code_bits 8
set revision_code_sides {u_high {sg13g2_tiehi L_HI 1} u_low {sg13g2_tielo L_LO 0}}

# Pairs of the database by bit, each a dict of its u_high and u_low cells
proc revision_code_pairs {block} {
    set pairs {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match *u_revision_code* $name]} continue
        if {![regexp {\.bits\[(\d+)\]\.(u_high|u_low)$} $name -> bit side]} {
            error "revision code cell [$inst getName] belongs to no pair"
        }
        set master [lindex [dict get $::revision_code_sides $side] 0]
        if {[[$inst getMaster] getName] ne $master} {
            error "revision code cell [$inst getName] is a [[$inst getMaster] getName], not a $master"
        }
        if {[dict exists $pairs $bit $side]} {
            error "revision code bit $bit has two $side cells"
        }
        dict set pairs $bit $side $inst
    }
    for {set bit 0} {$bit < $::revision_code_bits} {incr bit} {
        foreach side {u_high u_low} {
            if {![dict exists $pairs $bit $side]} {
                error "revision code bit $bit has no $side cell in the database"
            }
        }
    }
    if {[dict size $pairs] != $::revision_code_bits} {
        error "the database holds [dict size $pairs] revision code pairs, not $::revision_code_bits"
    }
    return $pairs
}

# The output of a pair that drives its bit, as {side net}. A net counts only when it reaches
# another pin or a port, since a netlist can leave a dangling net on the free output.
proc revision_code_output {cells bit} {
    set found {}
    foreach side {u_high u_low} {
        set terminal [lindex [dict get $::revision_code_sides $side] 1]
        set iterm [[dict get $cells $side] findITerm $terminal]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            lappend found [list $side $net]
        }
    }
    if {[llength $found] == 0} {
        error "revision code bit $bit: no net on either output of its pair"
    }
    if {[llength $found] > 1} {
        error "revision code bit $bit: both outputs of its pair drive nets"
    }
    return [lindex $found 0]
}

# Code that the outputs in use give
proc revision_code_of_block {block} {
    set pairs [revision_code_pairs $block]
    set code 0
    dict for {bit cells} $pairs {
        set side [lindex [revision_code_output $cells $bit] 0]
        set code [expr {$code | ([lindex [dict get $::revision_code_sides $side] 2] << $bit)}]
    }
    return $code
}

# Moves each bit that differs from code to the other output of its pair, and returns the moved
# nets. The caller routes them again.
proc set_revision_code {block code} {
    if {![string is integer -strict $code] || $code < 0 || $code >= (1 << $::revision_code_bits)} {
        error "revision code $code does not fit in $::revision_code_bits bits"
    }
    set pairs [revision_code_pairs $block]
    set moved {}
    foreach bit [lsort -integer [dict keys $pairs]] {
        set cells [dict get $pairs $bit]
        lassign [revision_code_output $cells $bit] side net
        set value [lindex [dict get $::revision_code_sides $side] 2]
        set wanted [expr {($code >> $bit) & 1}]
        set from "$side/[lindex [dict get $::revision_code_sides $side] 1]"
        if {$value == $wanted} {
            puts "revision code bit $bit: $value, net [$net getName] stays on $from"
            continue
        }
        set other [expr {$side eq "u_high" ? "u_low" : "u_high"}]
        set terminal [lindex [dict get $::revision_code_sides $other] 1]
        set target [[dict get $cells $other] findITerm $terminal]

        # The database refuses to connect a pin of a dont_touch cell, so the pair and the net
        # drop the attribute for the move and take it back after.
        set kept {}
        foreach object [list [dict get $cells u_high] [dict get $cells u_low] $net] {
            if {[$object isDoNotTouch]} {
                lappend kept $object
                $object setDoNotTouch 0
            }
        }

        # A dangling net on the free output goes, so that the bit's net can take the pin.
        set dangling [$target getNet]
        if {$dangling ne "NULL"} {
            $target disconnect
            if {[llength [$dangling getITerms]] == 0 && [llength [$dangling getBTerms]] == 0} {
                odb::dbNet_destroy $dangling
            }
        }
        [[dict get $cells $side] findITerm [lindex [dict get $::revision_code_sides $side] 1]] disconnect
        $target connect $net
        foreach object $kept {
            $object setDoNotTouch 1
        }
        puts "revision code bit $bit: $value to $wanted, net [$net getName] moves from $from to $other/$terminal"
        lappend moved $net
    }
    set result [revision_code_of_block $block]
    if {$result != $code} {
        error [format "revision code reads 0x%02X after the moves, not 0x%02X" $result $code]
    }
    puts [format "revision code: 0x%02X, %d bits moved" $code [llength $moved]]
    return $moved
}

# Code that a synthesized netlist gives: for each pair, the output whose net appears on another
# pin. Yosys writes every connection as .PIN(net), so a net is counted by those occurrences.
proc revision_code_of_netlist {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set pattern {(sg13g2_tie(?:hi|lo))\s+(\\\S+\s|\S+)\s*\(\s*(?:\.(L_HI|L_LO)\(([^)]*)\))?\s*\);}
    set outputs {}
    foreach {- master name terminal net} [regexp -all -inline $pattern $text] {
        set name [string trimleft [string trim $name] \\]
        if {![string match *u_revision_code* $name]} continue
        if {![regexp {\.bits\[(\d+)\]\.(u_high|u_low)$} $name -> bit side]} {
            error "$path: revision code cell $name belongs to no pair"
        }
        if {[dict exists $outputs $bit $side]} {
            error "$path: revision code bit $bit has two $side cells"
        }
        set uses 0
        if {[string trim $net] ne ""} {
            set connection "($net)"
            set start 0
            while {[set start [string first $connection $text $start]] >= 0} {
                incr uses
                incr start [string length $connection]
            }
        }
        dict set outputs $bit $side [expr {$uses > 1}]
    }
    set code 0
    for {set bit 0} {$bit < $::revision_code_bits} {incr bit} {
        foreach side {u_high u_low} {
            if {![dict exists $outputs $bit $side]} {
                error "$path: revision code bit $bit has no $side cell"
            }
        }
        set high [dict get $outputs $bit u_high]
        set low [dict get $outputs $bit u_low]
        if {$high == $low} {
            error "$path: revision code bit $bit is driven by [expr {$high ? {both outputs} : {neither output}}] of its pair"
        }
        set code [expr {$code | ($high << $bit)}]
    }
    if {[dict size $outputs] != $::revision_code_bits} {
        error "$path holds [dict size $outputs] revision code pairs, not $::revision_code_bits"
    }
    return $code
}
