# Small scan top, functional timing at 20 GHz

create_clock -name clk -period 50 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 100 [get_ports {rst_n d scan_in[*]}]
set_output_delay -clock clk 100 [all_outputs]
