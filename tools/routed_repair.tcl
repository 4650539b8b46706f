# Repair on extracted wires, by the layout tool's own routed-timing repair
# It extracts, repairs setup, hold and limits, routes the changed nets and
# extracts again, and takes back a round that made timing worse. The hold
# margin of 5 ps covers the step from its extraction to sign-off's. Its
# timing read the tiles' event paths into the counters' clock gates 20 to
# 25 ps better than sign-off did (top runs P6 to P8), hence the setup margin.
repair_routed_timing -setup_margin 30 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter 64 -verbose 1]
