# times in ps, loads in fF
# sdc_mode is func or shift when a mode file sources this one. Left unset it
# gives the flow's constraints (functional clocks, scan controls free so that
# shift paths get hold repair), and view leaves out the port drivers for the
# timing views.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# core clock
# The functional period in ps is a variable of the mode: 1000 for the
# specification's 1.0 GHz and 909 for the 1.1 GHz speed grade (specification,
# section Speed grades). The sign-off configuration sets CLK_PERIOD_PS for
# each mode, and the flow and the own checks pass it in the environment.
if {[info exists ::CLK_PERIOD_PS]} {
  set clk_func_period $::CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_func_period $::env(CLK_PERIOD_PS)
} else {
  set clk_func_period 1000
}
if {$sdc_mode eq "shift"} {
  set clk_period 4000
} else {
  set clk_period $clk_func_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan controls
if {$sdc_mode eq "func"} {
  # functional mode holds scan shift and test mode off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
  # shift mode holds scan shift and test mode on
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drivers and loads
if {$sdc_mode ne "view"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
if {[info commands port_reference] ne ""} {
  # flat timing reads the tiles' registers as leaf cells, and its own
  # reference leaves them out of the mean, as the tiles' views do here
  set core_outside [port_reference clk]
  set fabric_outside [port_reference hclk]
} else {
  set core_outside [at_mean_arrival clk]
  set fabric_outside [at_mean_arrival hclk]
}

# sample and symbol interface
set west_inputs [get_ports {adc_* tx_*}]
set_input_delay {*}$core_outside -max 450 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs

# equalizer interface
set_input_delay {*}$core_outside -max 550 [get_ports err_*]
set_input_delay {*}$core_outside -min 0 [get_ports err_*]
set_output_delay {*}$core_outside -max 500 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# AHB-Lite slave
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$fabric_outside -max 1600 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1600 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan chains
# Chains 0 to 106 shift on clk and chain 107 on hclk. Each end gets a fifth
# of its clock period outside, which leaves the rest for the wire across the
# array to a tile's chain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 107} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in [get_ports {scan_in[107]}]
set fabric_scan_out [get_ports {scan_out[107]}]
set core_scan_budget [expr {$clk_period / 5}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 800 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max 800 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

# core reset
# rst_n is asynchronous and reaches only the first stages of its clk and hclk
# synchronizers. The bound keeps its skew to those stages within a core cycle,
# and hold is not checked because the synchronizers resolve any edge.
set_max_delay $clk_func_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# The mailbox crosses by a four-phase handshake, with the request and the
# acknowledge through synchronizers and the holding and read data registers
# held constant while they are read. The bound of one core period keeps every
# bit of such a word within one synchronizer cycle of the others.
set_max_delay $clk_func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_func_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hold across the crossings means nothing, because the clocks have no phase relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
