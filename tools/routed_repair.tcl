# Repair on extracted wires, by the layout tool's own routed-timing repair
# It extracts, repairs setup, hold and limits, routes the changed nets and
# extracts again, and takes back a round that made timing worse. The hold
# margin of 5 ps covers the step from its extraction to sign-off's. Its
# setup reads at most 5.1 ps better than sign-off's (top run P9), hence the
# setup margin.
# With ECO_LIMITS 0 the session leaves slew and capacitance alone.
# -hold_missed_only keeps the repair from padding ends that meet the hold
# margin (see hold_repair.tcl): without it the two sessions of run P22 added
# 2,137 and 2,187 hold buffers for 103 and 32 ends under the margin.
set limits [expr {$::env(ECO_LIMITS) ? {} : {-skip_design}}]
repair_routed_timing -setup_margin 6 -hold_margin 5 -hold_args {-hold_missed_only} {*}$limits \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter 64 -verbose 1]
