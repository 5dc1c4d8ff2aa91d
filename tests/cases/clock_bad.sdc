# Clock of the bad clock-tree case, in ps
create_clock -name clk -period 1000 [get_ports clk]
