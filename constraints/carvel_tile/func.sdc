# carvel_tile, functional mode (times in ps, loads in fF)

# Functional period of clk_core
# A speed grade's constraints set core_period ahead of this file, and every
# figure below that follows the period is taken from it.
if {![info exists core_period]} {
  set core_period 943
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode off
# scan_en is held low in functional operation, so shift paths and the clock gates' test pins are idle.
set_case_analysis 0 [get_ports scan_en]

# Port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk_core]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Stream input
# The top's budget of 425 at its die pins, plus 170 that the top spends up to
# this pin at SS: the driver, its delay cell, 15 um of wire and the hold
# delay that it adds in front of some bits (plan, Port budgets).
set_input_delay {*}$outside -max 595 [get_ports {in_data* in_sof* in_eof*}]
set_input_delay {*}$outside -min 0 [get_ports {in_*}]

# in_valid passes no hold delay cell. Flat, counted from the strip's
# register as the top's budgets are, the top spends 132 ps of its path at SS
# in run P35 and 145 ps in the trial P34, so its budget is 425 plus 140
# (plan, Port budgets).
set_input_delay {*}$outside -max 565 [get_ports in_valid]

# Stream output
# The top's budget of 470 at its die pins, plus 160 that the top spends from
# this pin at SS: the port buffer on its 10 fF load, 3 um of wire and the
# hold delay that it adds behind some bits (plan, Port budgets).
set_output_delay {*}$outside -max 630 [get_ports {out_*}]
set_output_delay {*}$outside -min 0 [get_ports {out_*}]

# Configuration and reset from the strip
# Both come from registers in the strip under the tile: 90 of clock to output,
# 60 of wire and buffer, and 100 for the clock skew between strip and tile.
# The cfg_* registers run on clk_cfg, whose rising edges are clk_core edges,
# so these paths have a whole clk_core period too.
set_input_delay {*}$outside -max 250 [get_ports {cfg_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* rst_n}]

# Events to the strip counters
# 400 covers the counter's 48-bit add (200), its setup (30), 70 of wire and
# buffer and 100 of clock skew.
set_output_delay {*}$outside -max 400 [get_ports {evt_*}]
set_output_delay {*}$outside -min 0 [get_ports {evt_*}]

# Scan ports
# These pass the top's chain buffers and lockup latches, and keep the
# budgets that the stream had with a port buffer in the strip.
set_input_delay {*}$outside -max 470 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 530 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
