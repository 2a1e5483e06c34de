# The refit engine alone through the flow's synthesis settings (flow/lib/synth.tcl), for
# a timing estimate of its prediction and update paths (yosys -c)

yosys -import

set platform $::env(PLATFORM_DIR)
set std_lib $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set out $::env(REFIT_OUT)

read_liberty -overwrite -setattr liberty_cell -lib $std_lib
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top rcc_refit_engine {*}$::env(REFIT_RTL)
setattr -unset init
hierarchy -check -top rcc_refit_engine

synth -flatten -top rcc_refit_engine -run :fine
synth -top rcc_refit_engine -run fine:check
opt_clean -purge
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {-dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2}
techmap -map $platform/cells_latch.v
dfflibmap -liberty $std_lib {*}$dont_use_args
opt

setundef -zero
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $std_lib {*}$dont_use_args \
  -constr $constraint_file -D 10000
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $out/stat.txt stat -liberty $std_lib
write_verilog -noattr -noexpr -nohex -nodec $out/engine.v
