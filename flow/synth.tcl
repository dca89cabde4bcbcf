# Salon-ITU synthesis
yosys -import

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $::env(FLOW_DIR)
set top $::env(DESIGN_TOP)

# LVT at the slow corner; SLVT is left to timing repair
set std_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib]

# Keep out cells without a scan twin, and the cells the flow places itself.
# DFFHQx4 and DFFLQx4 have only Q, while the scan flops SDFH and SDFL have only QN.
# DFFASRHQNx1 stays: only the reset synchronizers' asynchronous flops map to it.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* TAPCELL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib [concat $std_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL, with the kit's clock gate in place of the clock_gate wrapper's latch
set slang_args [list --top $top --ignore-assertions --blackboxed-module clock_gate]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I$dir
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
read_verilog -overwrite flow/clock_gate.v
setattr -unset init
hierarchy -check -top $top

# Map register arrays to flip-flops one word at a time. The memory pass in synth
# packs words into wide ports (entry_state became 8 words of 12 bits), so the rtl
# check could not pair those flip-flops with the elements of the RTL array.
memory_collect
memory_map

# Elaborate and flatten; adders go to Kogge-Stone, multipliers to Booth. State
# machines keep their RTL encoding, because fsm also takes plain pipeline
# registers such as s5_high_class and recodes them one-hot.
synth -top $top -flatten -booth -noabc -nofsm \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Name every register after the RTL bit it holds, before purging the aliases
yosys rename -wire -suffix _reg t:\$_*FF*
chformal -remove
delete t:\$print
opt -purge

# Map flops to cells with a scan twin
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for the 1 ns clock. The script restructures and maps for delay
# three times. On the intersector alone this left its worst stage about 25 ps
# shorter than five rounds did, in half the mapping time.
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
set lib_args {}
foreach lib $std_libs {
  lappend lib_args -liberty $lib
}
abc -script flow/abc.script {*}$lib_args {*}$dont_use_args \
  -constr $constr_file -D 1000

# Tie constants and split buses
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Check and report
tee -o $out_dir/synth_check.rpt check -mapped
check -assert -mapped
tee -o $out_dir/synth_area.rpt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
