# Shift paths in the layout's constraints

# scan_en
# The layout leaves scan_en free so that repair sees the shift paths, but
# the enable is held at 0 in functional operation and changes only between
# shifts, which sign-off times at 10 ns in its shift mode. At 943 ps its
# setup meant nothing, and repair spent a chain of some 20 buffers per
# branch of the enable's tree on it, 2.3 ns short after routing (run P4).
# Only its setup is cut, so hold repair still sees every shift path.
set_false_path -setup -from [get_ports scan_en]

# AXI inputs against clk_core
# In shift mode the slave's registers take clk_core through the divider's
# open gate, and the inputs count from the mean arrival of all registers
# rather than of clk_cfg's. The layout repairs the functional mode before
# routing, so the inputs also carry the shift mode's hold requirement here.
set_input_delay {*}$core_outside -min 0 -add_delay $axi_inputs
