# synthesis of a lane alone: the core clock sets the mapper's delay target
create_clock -name core_clk -period 1000 [get_ports clk]
