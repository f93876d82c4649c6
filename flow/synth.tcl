yosys -import
source flow/setup.tcl

set slow_libs [liberty_files SS]
set lvt_seq_lib [lindex [liberty_files SS LVT] end]
set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }

# kit cells and the macro stay black boxes
foreach lib [concat $slow_libs [list $macro_lib]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --top $top --ignore-assertions --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Each lane keeps its hierarchy until mapping is done, because the four lane valid
# registers hold the same value and would otherwise be merged into one flop far from
# three of its pins.
setattr -mod -set keep_hierarchy 1 txll_lane_tx*
synth -flatten -top $top -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# register names
# Flops take the name of the register bit they hold, so equivalence can pair them.
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $lvt_seq_lib {*}$dont_use
opt
setundef -zero

# delay-driven mapping at the clk_core period
set abc_script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;strash;&get,-n;&dch,-f;&nf,-D,941;&put;buffer,-p;upsize,-D,941;dnsize,-D,941;stime,-p"
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set lib_args {}
foreach lib $slow_libs { lappend lib_args -liberty $lib }
abc -D 941 -script $abc_script -constr $constraints {*}$lib_args {*}$dont_use

setattr -mod -unset keep_hierarchy txll_lane_tx*
flatten
opt_clean -purge
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# cell counts
tee -o $build_dir/synth_stat.rpt stat {*}$lib_args -liberty $macro_lib
proc count {args} {
    return [llength [tee -q -s result.string select -list {*}$args]]
}
set all [count t:*]
set buffers [count t:BUF*_ASAP7_75t_* t:HB*_ASAP7_75t_*]
set flops [count t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_*]
set slvt [count t:*_ASAP7_75t_SL]
set macros [count t:$macro_master]
set handle [open $build_dir/synth_cells.rpt w]
puts $handle "cells        $all"
puts $handle "logic        [expr {$all - $buffers - $flops - $macros}] (buffers excluded)"
puts $handle "buffers      $buffers"
puts $handle "flops        $flops"
puts $handle "macros       $macros"
puts $handle "lvt          [expr {$all - $slvt - $macros}]"
puts $handle "slvt         $slvt ([format %.1f [expr {100.0 * $slvt / ($all - $macros)}]]%)"
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
