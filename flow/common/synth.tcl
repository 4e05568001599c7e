yosys -import

set libs [concat [stdcell_libs ss {rvt lvt}] $sram_libs]
set build build/$design
file mkdir $build

# cells and memories as black boxes
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}

set slang_args [list --keep-hierarchy --ignore-assertions --top $design]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[lsort [glob rtl/*.sv]]
setattr -unset init
hierarchy -check -top $design

# The copies of a reset synchronizer's last flop are equal registers, which synthesis would otherwise merge.
yosys proc
yosys setattr -set keep 1 {w:reset_copy} {%ci1:+$dff[Q]} {t:$dff} %i

# The front end copies loop variables of a black box's body onto its instances as parameters, which OpenROAD's
# netlist reader refuses, so they are dropped.
foreach module $blackbox_modules {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# hierarchy kept for the modules that the floorplan and the later ECO find by name
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 $module $module\$*
}

# Generic synthesis with parallel-prefix carries, then flops and gates mapped by hand without the kit's adder map.
# The default ripple carry put 22-bit score sums through chains of a dozen MAJ cells, 550 ps at the slow corner.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
yosys rename -wire
opt -purge

set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [stdcell_libs ss rvt] end] {*}$dont_use_args
opt

# abc sizes against a BUFx2 driver and a load of four small buffer inputs
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.9"
close $constraints

set liberty_args {}
foreach lib [stdcell_libs ss {rvt lvt}] {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
insbuf -buf $buffer_cell A Y
check -assert -mapped

foreach lib $sram_libs {
  lappend liberty_args -liberty $lib
}
tee -o $build/synth_stat.txt stat -top $design {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
