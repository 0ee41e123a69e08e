# Synthesis of acq_top at the slow corner
yosys -import

set output $::env(STAGE_DIR)
set library $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }

# Libraries
read_liberty -lib $library
foreach macro $::env(SRAM_MACROS) {
    read_liberty -lib $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}

# Sources
set include_args {}
foreach folder $::env(RTL_INCLUDES) { lappend include_args -I $folder }
read_slang --keep-hierarchy --top $::env(DESIGN_NAME) {*}$include_args {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis, kept hierarchical for the report by unit. ABC keeps the ripple carry
# of a plain adder, which takes about 0.25 ns a bit at the slow corner, so carries are
# mapped to a parallel prefix network first.
synth -top $::env(DESIGN_NAME) -booth -noabc -extra-map +/choices/$::env(ADDER_MAP).v
opt_clean -purge

# Flip-flops keep the names of their outputs, which helps the equivalence proofs.
splitnets
yosys rename -wire t:*DFF*

# Technology mapping
dfflibmap -liberty $library {*}$dont_use
opt -undriven -purge

# The delay script maps for the clock period. The area script (strash, dch, map -B) gave
# acq_top 1.2 ns more placed slack but 60% more cells and a larger core, so it is the option.
set constraints $output/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
if {$::env(ABC_SCRIPT) eq "area"} {
    abc -liberty $library {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS) \
        -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
} else {
    abc -liberty $library {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)
}

# Constants and assignments
setundef -zero
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# The revision code wrapper is left out, because a buffer there would stand between each code bit
# and its tie-cell pair. Its port and its cell outputs are merged into one net at flattening.
insbuf -buf sg13g2_buf_1 A X * acq_revision_code* %d
opt_clean -purge

# Cells by unit, before flattening
tee -o $output/cells_by_unit.txt stat -liberty $library -hierarchy -top $::env(DESIGN_NAME)

# Flat netlist
flatten
opt_clean -purge

# Revision code pairs. The cell of a pair that the code does not select is left with its output
# unconnected, so that a metal revision moves one net and removes none. Synthesis keeps both
# cells (keep attribute), and hilomap never sees these bits, because a tie cell drives them.
set pairs "c:*u_revision_code* t:sg13g2_tiehi t:sg13g2_tielo %u %i"
set pair_cells [split [string trim [tee -q -s result.string select -list {*}$pairs]] \n]
if {[llength $pair_cells] != 16} {
    error "expected 16 revision code cells, found [llength $pair_cells]"
}
set outputs "$pairs %co1 w:* %i"
set unused [split [string trim [tee -q -s result.string select -list {*}$outputs {*}$outputs t:* %ci1 w:* %i %i %d]] \n]
if {[llength $unused] != 8} {
    error "expected 8 unused revision code outputs, found [llength $unused]"
}
foreach wire $unused {
    set wire [lindex [split $wire /] 1]
    set cell [lindex [split [string trim [tee -q -s result.string select -list w:$wire %ci1 t:* %i]] /] 1]
    if {[string match *u_high $cell]} {
        connect -port $cell L_HI {}
    } else {
        connect -port $cell L_LO {}
    }
}
opt_clean -purge

check -assert
tee -o $output/cells.txt stat -liberty $library
write_verilog -noattr -noexpr -nohex -nodec $output/$::env(DESIGN_NAME).v
