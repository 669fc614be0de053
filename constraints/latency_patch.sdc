# Verdict latency patch cells

# clk
# The patch stands between registers of the routed block, so its budgets are those of the paths
# that it joins, in ps from the clock's arrival at the registers.
create_clock -name clk -period 1000

# inputs
# Register outputs arrive through their clock-to-output delay and a tap buffer. up_valid comes
# through its port budget and input buffer, and the downstream transfer through dn_ready's budget
# and the output buffer's pop, as the routed block of release 1.3 times them.
set_input_delay -clock clk 200 [all_inputs]
set_input_delay -clock clk 560 [get_ports up_valid]
set_input_delay -clock clk 780 [get_ports out_pop]

# outputs
# The gates leave room for the gate at each ready register and its setup.
set_output_delay -clock clk 120 [get_ports {up_gate dma_gate}]
