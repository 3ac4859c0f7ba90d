# Top-level constraints, scan shift mode

# Core and APB clocks at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Hold the test controls for shifting
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Core ports and scan chains at the tester's timing
set scan_core_names {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend scan_core_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_in [get_ports -filter "direction == input" [concat {mrx* mtx* swe* swi*} $scan_core_names]]
set core_out [get_ports -filter "direction == output" [concat {mrx* mtx* swe* swi*} $scan_core_names]]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# APB ports on the APB clock
# Chain 36 holds the top's pclk registers, so its ports go with the APB ports
set apb_in [get_ports -filter "direction == input" {apb_* scan_in[36]}]
set apb_out [get_ports -filter "direction == output" {apb_* scan_out[36]}]
set_input_delay {*}$apb -max 2000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 2000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Resets
# The reset synchronizers are bypassed in test mode, but the resets stay asynchronous to the tester's clocks, so they are bounded.
set_max_delay 960 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between the core and APB clocks
# Scan chains never cross, and the functional crossings are synchronized, so every path between the clocks is bounded instead of timed.
set_max_delay 960 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 960 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
