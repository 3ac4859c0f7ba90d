# Top-level constraints, functional mode

# Core clock
create_clock -name clk -period 960 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, asynchronous to the core clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold the test controls in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derate cells and nets for variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Member lanes on the south edge
set member_in [get_ports -filter "direction == input" {mrx* mtx*}]
set member_out [get_ports -filter "direction == output" {mrx* mtx*}]
set_input_delay {*}$core -max 430 $member_in
set_input_delay {*}$core -min 0 $member_in
set_output_delay {*}$core -max 430 $member_out
set_output_delay {*}$core -min 0 $member_out

# Switch lanes on the north edge
set switch_in [get_ports -filter "direction == input" {swe* swi*}]
set switch_out [get_ports -filter "direction == output" {swe* swi*}]
set_input_delay {*}$core -max 480 $switch_in
set_input_delay {*}$core -min 0 $switch_in
set_output_delay {*}$core -max 480 $switch_out
set_output_delay {*}$core -min 0 $switch_out

# APB on the APB clock
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Resets
# Both resets assert asynchronously and are released through reset synchronizers, so they are bounded instead of timed.
set_max_delay 960 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan ports, at the switch lanes' budget; with scan_en held low no functional path uses them
set scan_core_names {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend scan_core_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_core_in [get_ports -filter "direction == input" $scan_core_names]
set scan_core_out [get_ports -filter "direction == output" $scan_core_names]
set_input_delay {*}$core -max 480 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 480 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out

# Chain 36 holds the top's pclk registers, so its ports count from pclk at the APB budget
set scan_apb_in [get_ports {scan_in[36]}]
set scan_apb_out [get_ports {scan_out[36]}]
set_input_delay {*}$apb -max 4000 $scan_apb_in
set_input_delay {*}$apb -min 0 $scan_apb_in
set_output_delay {*}$apb -max 4000 $scan_apb_out
set_output_delay {*}$apb -min 0 $scan_apb_out

# Crossings between the core and APB clocks
# The APB handshake crosses through two-flop synchronizers, and its address and data are held while the request crosses,
# so every path between the clocks is bounded to one core cycle instead of timed.
set_max_delay 960 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 960 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
