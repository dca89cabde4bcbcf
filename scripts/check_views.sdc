# Salon-ITU as one cell, functional mode
# Times in ps, loads in fF

# Main clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate both clocks so that the model's checks and arcs start at its
# clock pin. With an ideal clock OpenSTA takes the model's clock tree delay
# off the pin, as if the clock edge were at the block's registers.
set_propagated_clock [all_clocks]

# Hold scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Load every output
set_load 3 [all_outputs]

# The budgets count from the clock edge at the block's clock pin, whereas the
# block's own constraints count them from its registers' mean clock arrival,
# so slacks here exceed the block's by that arrival. The check compares
# setup, hold and clock-to-output, which the budgets do not change.

# Traversal unit
set trv_in [get_ports -filter "direction == input" trv_*]
set trv_out [get_ports -filter "direction == output" trv_*]
set_input_delay -clock clk -max 400 $trv_in
set_input_delay -clock clk -min 0 $trv_in
set_output_delay -clock clk -max 400 $trv_out
set_output_delay -clock clk -min 0 $trv_out

# Shader rays and any-hit
set shd_in [get_ports -filter "direction == input" shd_*]
set shd_out [get_ports -filter "direction == output" shd_*]
set_input_delay -clock clk -max 450 $shd_in
set_input_delay -clock clk -min 0 $shd_in
set_output_delay -clock clk -max 450 $shd_out
set_output_delay -clock clk -min 0 $shd_out

# L1 request and response
set l1_in [get_ports -filter "direction == input" l1_*]
set l1_out [get_ports -filter "direction == output" l1_*]
set_input_delay -clock clk -max 550 $l1_in
set_input_delay -clock clk -min 0 $l1_in
set_output_delay -clock clk -max 550 $l1_out
set_output_delay -clock clk -min 0 $l1_out

# APB slave on pclk
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay -clock pclk -max 2500 $apb_in
set_input_delay -clock pclk -min 0 $apb_in
set_output_delay -clock pclk -max 2500 $apb_out
set_output_delay -clock pclk -min 0 $apb_out
