# Salon-ITU functional mode
# Times in ps, loads in fF

# Main clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Traversal unit
set trv_in [get_ports -filter "direction == input" trv_*]
set trv_out [get_ports -filter "direction == output" trv_*]
set_input_delay {*}$clk_outside -max 400 $trv_in
set_input_delay {*}$clk_outside -min 0 $trv_in
set_output_delay {*}$clk_outside -max 400 $trv_out
set_output_delay {*}$clk_outside -min 0 $trv_out

# Shader rays and any-hit
set shd_in [get_ports -filter "direction == input" shd_*]
set shd_out [get_ports -filter "direction == output" shd_*]
set_input_delay {*}$clk_outside -max 450 $shd_in
set_input_delay {*}$clk_outside -min 0 $shd_in
set_output_delay {*}$clk_outside -max 450 $shd_out
set_output_delay {*}$clk_outside -min 0 $shd_out

# L1 request and response
set l1_in [get_ports -filter "direction == input" l1_*]
set l1_out [get_ports -filter "direction == output" l1_*]
set_input_delay {*}$clk_outside -max 550 $l1_in
set_input_delay {*}$clk_outside -min 0 $l1_in
set_output_delay {*}$clk_outside -max 550 $l1_out
set_output_delay {*}$clk_outside -min 0 $l1_out

# APB slave on pclk
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_outside -max 2500 $apb_in
set_input_delay {*}$pclk_outside -min 0 $apb_in
set_output_delay {*}$pclk_outside -max 2500 $apb_out
set_output_delay {*}$pclk_outside -min 0 $apb_out

# Scan ports carry no functional data; they get budgets here only so that
# every path in this mode stays timed. Chain 16 is on pclk.
set scan_clk_in {}
set scan_clk_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_clk_in [get_ports [format {scan_in[%d]} $chain]]
  lappend scan_clk_out [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay {*}$clk_outside -max 400 $scan_clk_in
set_input_delay {*}$clk_outside -min 0 $scan_clk_in
set_output_delay {*}$clk_outside -max 400 $scan_clk_out
set_output_delay {*}$clk_outside -min 0 $scan_clk_out
set_input_delay {*}$pclk_outside -max 2500 [get_ports {scan_in[16]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$pclk_outside -max 2500 [get_ports {scan_out[16]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[16]}]

# Bound the reset inputs at their synchronizers and drop their hold checks.
# Both are asynchronous and reach only the clear pins of their domain's
# two-stage synchronizer. A bound of one period keeps the assertion at both
# stages within the same cycle. The synchronized reset leaves the second
# stage and is timed as a clocked path from the zero input delay, which also
# gives the bound a clocked start.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]
# Bound the main reset to its synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_clk_reset.stage*_reg/RESETN}]
# No hold check on the asynchronous main reset
set_false_path -hold -from [get_ports rst_n]
# Bound the APB reset to its synchronizer
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn] -to [get_pins {u_pclk_reset.stage*_reg/RESETN}]
# No hold check on the asynchronous APB reset
set_false_path -hold -from [get_ports presetn]

# Bound the clk and pclk crossings to one clk period and drop their hold
# checks. The APB handshake holds address and data stable until acknowledged,
# so only the settling time of each crossing matters.
# Bound the handshake from clk into the pclk synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between the unrelated clocks, clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Bound the handshake from pclk into the clk synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between the unrelated clocks, pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
