1s/.*/# Killdeer-ROB constraints of the speed grade rob_fast at 1.2 GHz, made from constraints\/rob.sdc by grade\/fast.mk/
s/^  set clk_period 943$/  set clk_period 833/
s/^\(set_max_delay -ignore_clock_latency -from \[get_ports rst_n\]\) 943$/\1 833/
s/^\(set_max_delay -ignore_clock_latency -from \[get_ports reg_rst_n\]\) 1886$/\1 1666/
