# Top-level clocks

set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# register port clock, asynchronous to clk
create_clock -name reg_clk -period 10000.0 [get_ports reg_clk]

# uncertainty
set_clock_uncertainty -setup 35.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get 10%. The partitions keep the 5% above,
# because their views come from the slow and fast corners with the SRAMs' 10% applied inside.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]
