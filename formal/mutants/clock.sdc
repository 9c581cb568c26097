# Clock of the mutant proofs

create_clock -name clk -period 1111 [get_ports clk]
