# Plants a revision-code pair moved apart in a copy of a database, for the pair check's own test
read_db $::env(INPUT)
set block [ord::get_db_block]

# Bit 2's u_low moved 20 um east, away from its u_high
set low NULL
foreach inst [$block getInsts] {
    if {[regexp {u_revision_code\.bits\[2\]\.u_low$} [string map {\\ {}} [$inst getName]]]} {
        set low $inst
    }
}
if {$low eq "NULL"} {
    error "the database has no u_low cell of revision code bit 2"
}
set status [$low getPlacementStatus]
lassign [$low getLocation] x y
$low setPlacementStatus PLACED
$low setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
$low setPlacementStatus $status

write_db $::env(OUTPUT)
