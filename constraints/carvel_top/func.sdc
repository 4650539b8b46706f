# carvel_top, functional mode (times in ps, loads in fF)

# Functional period of clk_core
# A speed grade's constraints set core_period ahead of this file, and every
# figure below that follows the period is taken from it.
if {![info exists core_period]} {
  set core_period 943
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg
# The divider's clock gate passes every second pulse of clk_core, so clk_cfg
# rises with clk_core's first edge, falls with its second and rises again
# with its fifth. The clock is defined on the gate's output, not on the
# divider register, which the tree builder can't take as a clock root.
# Synthesis keeps the module levels and names the gate by its path, while
# the layout knows it by its flat name.
set divider_gate [get_pins -quiet u_clock_reset.u_divider.u_icg/GCLK]
if {[llength $divider_gate] == 0} {
  set divider_gate [get_pins u_clock_reset/u_divider/u_icg/GCLK]
}
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} $divider_gate

set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode off
# Both test inputs are held low in functional operation, which closes the
# shift paths and leaves the divider and the clock gates to their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port groups
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_awprot* s_axil_wvalid s_axil_wdata*
  s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_arprot* s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
  s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set test_inputs [get_ports {scan_in* scan_en scan_mode}]
set resets [get_ports {rst_core_n rst_cfg_n}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports in_*] $axi_inputs $test_inputs $resets]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Stream input and output
set_input_delay {*}$core_outside -max 425 [get_ports in_*]
set_input_delay {*}$core_outside -min 0 [get_ports in_*]
set_output_delay {*}$core_outside -max 470 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# AXI4-Lite slave
set_input_delay {*}$cfg_outside -max 1040 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 1040 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Phase and scan ports
set_output_delay {*}$core_outside -max 470 [get_ports {cfg_phase scan_out*}]
set_output_delay {*}$core_outside -min 0 [get_ports {cfg_phase scan_out*}]
set_input_delay {*}$core_outside -max 425 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# Resets
# rst_core_n and rst_cfg_n are asynchronous and go only into two-stage
# synchronizers. Their wire to the first stage is held to one clk_core
# period, so that a change is taken two to three cycles after it reaches the
# pin. Hold is not checked because the synchronizer resolves either outcome.
# The input delay of 0 only gives the pins an arrival, so that the first
# stages count as timed endpoints; the bound replaces their setup check.
set_input_delay 0 -clock clk_core $resets
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
