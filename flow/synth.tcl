# Synthesis of one level

yosys -import
set top $::env(DESIGN)
set out $::env(OUT_DIR)

# Read cells and memories as black boxes
foreach lib [concat $::env(SLOW_LIBS) $::env(MEMORY_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
# Keep every array in flip-flops, since the only memories are the kit macros
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions --no-implicit-memories]
foreach module $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

# Elaborate and optimize, with parallel-prefix carries in place of the kit's adder cells
hierarchy -check -top $top

# Take parameters off black-box instances
# read_slang hands a black box's module-level generate variables to its instances as parameters (#(.u(6)) from
# the partition's loop over its units), which OpenSTA's netlist reader cannot parse. No black box has parameters.
foreach module $::env(BLACK_BOXES) {
  tee -q -o $out/black_box_cells.txt dump $top/t:$module
  set names {}
  foreach line [split [read [set handle [open $out/black_box_cells.txt]]] "\n"] {
    if {[regexp {^\s+parameter \\(\S+) } $line -> name] && $name ni $names} {
      lappend names $name
    }
  }
  close $handle
  foreach name $names {
    puts "Removing parameter $name from the instances of $module"
    setparam -unset $name $top/t:$module
  }
}
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Keep register names for equivalence
splitnets
yosys rename -wire t:\$_*DFF*
opt_clean -purge

# Map flip-flops
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt

# Map logic for delay
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx4_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
set libs {}
foreach lib $::env(SLOW_LIBS) {
  lappend libs -liberty $lib
}
abc -D $::env(SYNTH_CLOCK_PS) -constr $constraints {*}$libs {*}$dont_use
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
opt_clean -purge

# Report and write
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
