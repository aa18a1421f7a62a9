# The coefficient buffer synthesized alone for the read-latency test; times in ps
create_clock -name core_clk -period 1111 [get_ports {clk code_clk}]
