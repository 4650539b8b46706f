# Stream inputs into the tiles, before routing
# The estimates put the trunk about 60 ps later at the tiles' clock pins and
# 50 ps later at the strip's registers than extraction does at FF, and the
# tiles' hold arcs 15 ps higher with the estimated slews. Hold at the tiles'
# stream inputs then reads about 25 ps worse than at sign-off, and repair
# added some 9,000 buffers there that sign-off does not need. Up to routing
# the inputs count 25 ps later for hold. The repair on extracted wires after
# routing works from the real budget.
set_input_delay {*}$core_outside -min 25 [get_ports in_*]
