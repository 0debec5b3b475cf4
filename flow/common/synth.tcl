# Synthesis

yosys -import

set design $::env(DESIGN)
set out $::env(BUILD_DIR)
set hierarchy [expr {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)}]
set keep_hierarchy [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)}]

# Read kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(SYNTH_LIBS) {*}$::env(SYNTH_MACRO_LIBS)

# Read the RTL
set slang_args [list -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions --no-implicit-memories]
# Leave hardened blocks' RTL out and take them from their Liberty views. Their RTL read as a
# black box gave each instance a bogus parameter from a generate loop inside the block.
set rtl_files {}
foreach file $::env(RTL_FILES) {
  set skip 0
  foreach module $::env(SYNTH_BLACKBOXES) {
    if {[string match "*/${module}*.sv" $file]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend rtl_files $file
  }
}
puts "synth: [llength $rtl_files] RTL files of [llength $::env(RTL_FILES)] read for $design"
if {[llength $rtl_files] == 0} {
  error "synth: no RTL files to read for $design"
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Keep instantiated kit cells where the flow must not touch them
foreach module $::env(SYNTH_KEEP_MODULES) {
  if {[llength [tee -q -s result.string select -list-mod $module]] > 0} {
    setattr -set keep 1 $module/c:*
  }
}

# Elaborate and optimize
set lcu_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
if {$hierarchy || $keep_hierarchy} {
  synth -top $design -noabc -extra-map $lcu_map
} else {
  synth -top $design -flatten -noabc -extra-map $lcu_map
}
opt -purge

# Name registers after the signals they hold
yosys rename -wire

# Map flip-flops to the one flop library
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt
setundef -zero

# Map logic for delay at the clock period
set abc_constraints $out/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -constr $abc_constraints -D $::env(CLOCK_PERIOD_PS)

# Clean up nets and constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)

# Check and report
tee -o $out/synth_check.rpt check
check -assert -mapped
foreach lib $::env(SYNTH_MACRO_LIBS) {
  lappend liberty_args -liberty $lib
}
if {$hierarchy} {
  tee -o $out/synth_modules.rpt stat -top $design {*}$liberty_args
} elseif {$keep_hierarchy} {
  tee -o $out/synth_stat.rpt stat -top $design {*}$liberty_args
  write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
} else {
  tee -o $out/synth_stat.rpt stat {*}$liberty_args
  write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
}
