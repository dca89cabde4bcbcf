# Salon-ITU scan shift mode
# Times in ps, loads in fF

# Main clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock at the shift rate
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the reset bypass on. scan_en is left free on purpose: OpenSTA passes no
# clock edge through an ICG whose SE is held at 1, which would leave every gated
# register's scan input untimed. Free, it times shift and capture paths alike
# at the shift period.
set_case_analysis 1 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# Derate cells and nets for variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs further, because their views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Tester timing in shift. The tester changes every input within 3 ns after
# the rising edge of the shift clock and strobes every output 7 ns after it.
set tester_input 3000
set tester_output 3000

# Scan chains, 0 to 15 on clk and 16 on pclk
set scan_clk_in {}
set scan_clk_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_clk_in [get_ports [format {scan_in[%d]} $chain]]
  lappend scan_clk_out [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay {*}$clk_outside -max $tester_input $scan_clk_in
set_input_delay {*}$clk_outside -min 0 $scan_clk_in
set_output_delay {*}$clk_outside -max $tester_output $scan_clk_out
set_output_delay {*}$clk_outside -min 0 $scan_clk_out
set_input_delay {*}$pclk_outside -max $tester_input [get_ports {scan_in[16]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$pclk_outside -max $tester_output [get_ports {scan_out[16]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[16]}]

# The scan enable switches between shift and capture, from the tester, so it
# is timed against both clocks
set_input_delay {*}$clk_outside -max $tester_input [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$pclk_outside -max $tester_input -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0 -add_delay [get_ports scan_en]
# Bound the scan enable by 9 ns into both domains. Counted from pclk it
# reaches the clk registers, and counted from clk the pclk chain and
# scan_out[16], and the 1 ns bound between the clocks below would apply to
# those paths, although scan_en is one tester input that both domains read
# within the same shift period. A bound from the port takes precedence over
# the bound between the clocks, and 9 ns is tighter than the 10 ns shift
# period that paths within one clock have.
set_max_delay 9000 -from [get_ports scan_en]

# Functional ports, which the tester drives and strobes as the scan ports
set trv_in [get_ports -filter "direction == input" trv_*]
set trv_out [get_ports -filter "direction == output" trv_*]
set_input_delay {*}$clk_outside -max $tester_input $trv_in
set_input_delay {*}$clk_outside -min 0 $trv_in
set_output_delay {*}$clk_outside -max $tester_output $trv_out
set_output_delay {*}$clk_outside -min 0 $trv_out

set shd_in [get_ports -filter "direction == input" shd_*]
set shd_out [get_ports -filter "direction == output" shd_*]
set_input_delay {*}$clk_outside -max $tester_input $shd_in
set_input_delay {*}$clk_outside -min 0 $shd_in
set_output_delay {*}$clk_outside -max $tester_output $shd_out
set_output_delay {*}$clk_outside -min 0 $shd_out

set l1_in [get_ports -filter "direction == input" l1_*]
set l1_out [get_ports -filter "direction == output" l1_*]
set_input_delay {*}$clk_outside -max $tester_input $l1_in
set_input_delay {*}$clk_outside -min 0 $l1_in
set_output_delay {*}$clk_outside -max $tester_output $l1_out
set_output_delay {*}$clk_outside -min 0 $l1_out

set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_outside -max $tester_input $apb_in
set_input_delay {*}$pclk_outside -min 0 $apb_in
set_output_delay {*}$pclk_outside -max $tester_output $apb_out
set_output_delay {*}$pclk_outside -min 0 $apb_out

# Bound the reset inputs and drop their hold checks. With test_mode high
# the reset pins bypass their synchronizers and drive their domains
# directly, as the tester's reset for scan capture. The main reset then
# reaches the clk registers' synchronous resets and the ready outputs, so it
# has the tester's input timing on clk. The APB reset keeps a zero input
# delay, which only gives its bound a clocked start.
set_input_delay {*}$clk_outside -max $tester_input [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]
# Bound the main reset by 9 ns, within one shift period, since the test
# program changes it only with the clocks stopped; the 1 ns bound to the
# synchronizer of the functional constraints applies with test_mode low only
set_max_delay 9000 -from [get_ports rst_n]
# No hold check on the main reset, which the test program changes only with
# the clocks stopped
set_false_path -hold -from [get_ports rst_n]
# Bound the APB reset to its synchronizer
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
# No hold check on the asynchronous APB reset
set_false_path -hold -from [get_ports presetn]

# Bound the clk and pclk crossings and drop their hold checks. The tester
# clocks the two domains apart, and no chain crosses between them.
# Bound the handshake from clk into the pclk synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between the unrelated clocks, clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Bound the handshake from pclk into the clk synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between the unrelated clocks, pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
