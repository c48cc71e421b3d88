# times in ps, loads in fF
# sdc_mode is func or shift when a mode file sources this one. Left unset it
# gives the flow's constraints (1.0 ns, scan controls free so that shift paths
# get hold repair), and view leaves out the port drivers for the timing views.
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

# The sign-off extraction reads about 14% less wire capacitance than the
# router's, which the views and flat timing of the top use. The tile holds
# 15 ps of setup and 1 ps of hold beyond the top's 30 and 8 ps for it, so
# that its own sign-off is no kinder than flat timing.
set_clock_uncertainty -setup 45 [get_clocks clk]
set_clock_uncertainty -hold 9 [get_clocks clk]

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
# The top drives each tile's clk from a BUFx2 at the end of its H-tree and
# the data inputs from channel repeaters, and loads outputs with up to
# 8.0 fF. The timing views are written without the drivers, because their
# tables span the transitions at the pins.
if {$sdc_mode ne "view"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every tile input is driven by a column or row register of the top, placed in
# a channel or the east strip, and psum and cfg_rdata go to registers there.
# That register and its repeated M6 and M7 wire get 600 ps outside the tile,
# which with the 45 ps of setup uncertainty leaves the tile 355 ps at each
# edge at 1.0 ns.
set tile_inputs [get_ports {rst sym_* sgn_* err_* cfg_sel cfg_write cfg_addr* cfg_wdata* scan_in*}]
set tile_outputs [get_ports {psum* cfg_rdata* scan_out*}]
set_input_delay {*}$outside -max 600 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 600 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
