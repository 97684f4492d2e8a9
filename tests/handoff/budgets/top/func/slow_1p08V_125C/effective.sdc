current_design sync_top
create_clock -name clk -period 7.233000 [get_ports {clk}]
set_clock_uncertainty -setup 0.220000 clk
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_cfg_regs/status[0]$_DFF_P_/CLK}] [get_ports {rst_n}]
set_input_delay 2.900000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_cfg_regs/status[0]$_DFF_P_/CLK}] [get_ports {rst_n}]
