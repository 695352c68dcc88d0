# Cassiabark-STR synthesis

yosys -import
package require json
source flow/platform.tcl

set build_dir build/flow
file mkdir $build_dir/reports

# Read the design description
set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
proc design_list {key} {
    if {![dict exists $::design $key] || [dict get $::design $key] eq "null"} {
        return {}
    }
    return [dict get $::design $key]
}
set top [dict get $design top]
puts "synth: $top from [llength [design_list files]] files"

# Read cells and SRAMs as black boxes
read_liberty -lib $cell_lib(slow)
foreach master $sram_masters {
    read_liberty -lib [sram_view $master lib slow]
}

# Elaborate with hierarchy
set slang_args [list --threads 4 --top $top --keep-hierarchy --ignore-assertions]
foreach folder [design_list inc] {
    lappend slang_args -I $folder
}
foreach define [design_list defines] {
    lappend slang_args -D $define
}
read_slang {*}$slang_args {*}[design_list files]
hierarchy -check -top $top

# Optimize each module
set operator_args [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -booth]
synth -top $top -run :fine {*}$operator_args
synth -top $top -run fine:check {*}$operator_args

# Name registers after their signals
chformal -remove
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map registers
set lib_dont_use {}
foreach cell $dont_use_cells {
    lappend lib_dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$lib_dont_use
opt
setundef -zero

# Map logic with buffering and sizing
# The floorplan removes these buffers again, since placement buffers against real wires.
set abc_dont_use $lib_dont_use
foreach pattern {sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*} {
    lappend abc_dont_use -dont_use $pattern
}
set constraints_file $build_dir/abc.constr
set handle [open $constraints_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -liberty $cell_lib(slow) {*}$abc_dont_use -constr $constraints_file -D 8333 \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
splitnets

# Report cells by unit
set stat_libs [list -liberty $cell_lib(slow)]
foreach master $sram_masters {
    lappend stat_libs -liberty [sram_view $master lib slow]
}
tee -q -o $build_dir/reports/synth_units.txt stat {*}$stat_libs

# Flatten after mapping
# Every cell gets a public name first, so that it keeps its unit's prefix, and no register merges across units.
yosys rename -enumerate -pattern cell_% t:*
flatten
opt_clean -purge

# Tie constants
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Check the mapping
check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_libs
tee -q -o $build_dir/reports/synth_stat.json stat -json {*}$stat_libs

# Count logic cells
set handle [open $build_dir/reports/synth_stat.json]
set stat [json::json2dict [read $handle]]
close $handle
set module [dict get $stat modules \\$top]
set counts [dict get $module num_cells_by_type]
set logic_cells 0
set buffers 0
set ties 0
set macros 0
dict for {type count} $counts {
    switch -glob $type {
        sg13g2_buf_* { incr buffers $count }
        sg13g2_tie* { incr ties $count }
        RM_IHPSG13_* { incr macros $count }
        default { incr logic_cells $count }
    }
}
set summary "logic_cells $logic_cells buffers $buffers ties $ties macros $macros area_um2 [dict get $module area]"
puts "synth: $summary"
set handle [open $build_dir/reports/synth_cells.txt w]
puts $handle $summary
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
