create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk
