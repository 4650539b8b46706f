# carvel_top, scan shift (times in ps, loads in fF)

# Functional period of clk_core
# The resets keep the functional bound in this mode too. A speed grade's
# constraints set core_period ahead of this file.
if {![info exists core_period]} {
  set core_period 943
}

# clk_core as the scan clock
# In scan_mode the divider's gate is held open, so every register shifts on
# clk_core and there is no clk_cfg.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift on
# Both test inputs are held high for the whole shift, which bypasses the
# divider and opens every clock gate through its test pin.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Port groups
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_awprot* s_axil_wvalid s_axil_wdata*
  s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_arprot* s_axil_rready}]
set inputs [concat [get_ports {in_* scan_in* scan_en scan_mode}] $axi_inputs]
set resets [get_ports {rst_core_n rst_cfg_n}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $inputs $resets]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Scan chains and every other port
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Resets
# Asynchronous as in functional mode: the wire to each synchronizer's first
# stage is held to one functional period and hold is not checked there. The
# input delay of 0 only gives the pins an arrival, as in functional mode.
set_input_delay 0 -clock clk_core $resets
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
