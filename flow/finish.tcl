# Finish: fill, final database, DEF and netlist
source flow/common.tcl
set ::clock_tree_built 1
read_checkpoint

# Fill
# Plain fill cells only, because the kit's decap cells can break the Metal1 spacing rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supply_connections

# Final database and DEF, written before any extraction, which drops the router's patches
write_checkpoint
write_def $stage_dir/$design.def
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/$design.v

# Reports
tee -file $stage_dir/summary.rpt {report_design_area}
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill
    }
}
puts "fill cells: $fill"

# Picture of the finished block
save_image -width 1200 -display_option {Layers/TopMetal1 false} $stage_dir/$design.png
