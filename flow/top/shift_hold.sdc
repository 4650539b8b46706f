# AXI inputs against clk_core
# In shift mode the slave's registers take clk_core through the divider's
# open gate, about 100 ps after the mean arrival that the inputs count from.
# The layout times the functional mode alone, so the inputs also carry the
# shift mode's hold requirement here, to get their hold buffers.
set_input_delay {*}$core_outside -min 0 -add_delay $axi_inputs
