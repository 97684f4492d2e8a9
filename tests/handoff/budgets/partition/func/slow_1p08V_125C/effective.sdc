current_design pss_search
create_clock -name clk -period 7.233000 [get_ports {clk}]
set_clock_uncertainty -setup 0.220000 clk
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_energy/square_im[57]$_DFF_P_/CLK}] [get_ports {bc_data[0]}]
set_input_delay 5.063100 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_energy/square_im[57]$_DFF_P_/CLK}] [get_ports {bc_data[0]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_energy/square_im[57]$_DFF_P_/CLK}] [get_ports {peak_data[0]}]
set_output_delay 5.063100 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_energy/square_im[57]$_DFF_P_/CLK}] [get_ports {peak_data[0]}]
