yosys -import

set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_dir/$::env(BLOCK)/setup.tcl

# cell views
set std_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set liberty_files [list $std_lib]
foreach master $synth_macro_masters {
  lappend liberty_files $::env(SRAM_DIR)/lib/${master}_typ_1p20V_25C.lib
}
foreach lib $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design_top]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_top

# kit cells placed by hand in the wrappers stay as they are
# The frontend names each wrapper copy module$path, so the patterns take both forms.
foreach module $wrapper_modules {
  foreach pattern [list $module "$module\$*"] {
    setattr -set keep 1 "$pattern/t:sg13g2_*"
  }
}

# Each synchronizer copy is a module named rcc_sync$top.path, and its flops keep
# that path as a prefix once flattened.
set handle [open $build_dir/1_synth_sync.txt w]
foreach module [tee -q -s result.string select -list-mod "$sync_module\$*"] {
  set path [string map {\\ {}} [lindex [split $module \$] 1]]
  puts $handle [join [lrange [split $path .] 1 end] .]
}
close $handle

# generic synthesis
synth -flatten -top $design_top -run :fine
synth -top $design_top -run fine:check
opt_clean -purge

# flops named after their outputs
splitnets
yosys rename -wire t:*DFF*

# flops and latches
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
techmap -map $::env(PLATFORM_DIR)/cells_latch.v
dfflibmap -liberty $std_lib {*}$dont_use_args
opt

# logic mapping with the area script, which maps for delay
setundef -zero
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $std_lib {*}$dont_use_args \
  -constr $constraint_file -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# reports
set stat_args {}
foreach lib $liberty_files {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/1_synth_check.txt check
tee -o $build_dir/1_synth_stat.txt stat {*}$stat_args
check -assert -mapped

# wrapper cells
set handle [open $build_dir/1_synth_keep.txt w]
foreach cell [tee -q -s result.string select -list t:sg13g2_* a:keep %i] {
  puts $handle [string map {\\ {}} [join [lrange [split $cell /] 1 end] /]]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# A hardened block is one layout for every copy, so parameter overrides on its
# instances cannot be honoured below this level. They are dropped from the netlist
# and listed here.
if {[llength $synth_blackboxes] > 0} {
  set handle [open $build_dir/1_synth.v]
  set netlist [read $handle]
  close $handle
  foreach module $synth_blackboxes {
    foreach {match parameters instance} [regexp -all -inline "\n  $module #\\((.*?)\n  \\) (\\S+) \\(" $netlist] {
      puts "synth: WARNING parameters on $module $instance dropped:[string map {"\n" " "} $parameters]"
    }
    regsub -all "\n  $module #\\(.*?\n  \\) " $netlist "\n  $module " netlist
  }
  set handle [open $build_dir/1_synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
