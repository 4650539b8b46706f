# Stream inputs into the tiles, before routing
# Up to routing the stream inputs count 25 ps later for hold, which leaves
# their hold delay to the repair on extracted wires after routing. Before
# routing the repair works at an 8 ps margin on estimated wires, and these
# 4,216 inputs have nearly the same slack in each tile, so that margin
# buffered most of them. Without the allowance the top ended with 1,722 more
# hold buffers (runs P15 and P16). The estimates themselves read hold at
# these inputs within 1 ps of sign-off at global route (run P9).
set_input_delay {*}$core_outside -min 25 [get_ports in_*]
