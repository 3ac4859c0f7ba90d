# Partition constraints, functional mode

# Core clock
create_clock -name clk -period 960 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low in functional mode
set_case_analysis 0 [get_ports scan_en]

# Derate cells and nets for variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Member lanes, across the top from the south pins
set member_in [get_ports -filter "direction == input" {mrx_* mtx_*}]
set member_out [get_ports -filter "direction == output" {mrx_* mtx_*}]
set_input_delay {*}$core -max 450 $member_in
set_input_delay {*}$core -min 0 $member_in
set_output_delay {*}$core -max 450 $member_out
set_output_delay {*}$core -min 0 $member_out

# Spine interface and scan chains, register to register across the top
set spine_in [get_ports -filter "direction == input" {etx_* rls_* rpl_* reg_* scan_in*}]
set spine_out [get_ports -filter "direction == output" {etx_* rls_* rdat_* rpl_* reg_* scan_out*}]
set_input_delay {*}$core -max 600 $spine_in
set_input_delay {*}$core -min 0 $spine_in
set_output_delay {*}$core -max 600 $spine_out
set_output_delay {*}$core -min 0 $spine_out

# Reset from the top's reset pipeline
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
