# Sardonyx-ARE constraints in ps and fF, for the modes func and shift

# Mode
# With SIGNOFF_MODE unset the flow times func clocks and leaves scan_en free, so shift paths
# and scan_en's own paths also get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "SIGNOFF_MODE must be func or shift, not $mode"
}
set shift [expr {$mode eq "shift"}]

# Clocks
set core_period [expr {$shift ? 10000.0 : 941.18}]
set mgmt_period [expr {$shift ? 10000.0 : 4000.0}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk mgmt_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM's Liberty is typical only, so its delays and checks take twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_64x256]

# Scan enable
if {$mode eq "func"} {
    # Functional mode holds the scan muxes and clock gate test enables on their functional path
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "flow"} {
    # The flow leaves scan_en free so that shift paths get hold repair. Its setup belongs to the 10 ns
    # shift clock, where the shift mode times it; timing its 29,000-sink tree against the core period
    # would only spend the repair on it.
    set_false_path -setup -from [get_ports scan_en]
}
# Shift mode leaves scan_en free: every path is timed at 10 ns, the shift paths through the scan muxes,
# the capture paths through the functional inputs, and scan_en itself to each scan mux and clock gate,
# for setup and hold, with the scan inputs' budget.

# Port groups
set clock_reset_ports [get_ports {clk rst_n mgmt_clk mgmt_rst_n}]
set ingress_inputs [get_ports {rx_valid rx_peer[*] rx_keep[*] rx_last rx_eol rx_data[*]}]
set credit_outputs [get_ports {rx_credit[*]}]
set egress_inputs [get_ports {tx_ready}]
set egress_outputs [get_ports {tx_valid tx_data[*] tx_dense tx_group[*] tx_count[*] tx_end}]
set register_inputs [get_ports {mgmt_req mgmt_we mgmt_addr[*] mgmt_wdata[*]}]
set register_outputs [get_ports {mgmt_ack mgmt_rdata[*]}]
set core_scan_data [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_inputs [concat [get_ports scan_en] $core_scan_data]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set mgmt_scan_inputs [get_ports {scan_in[15]}]
set mgmt_scan_outputs [get_ports {scan_out[15]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_reset_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
    [concat $ingress_inputs $egress_inputs $register_inputs $core_scan_inputs $mgmt_scan_inputs]
set_load 3 [concat $credit_outputs $egress_outputs]
set_load [expr {$shift ? 3 : 10}] $register_outputs
set_load 10 [concat $core_scan_outputs $mgmt_scan_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# Ingress and credits
set ingress_budget [expr {$shift ? 0.3 * $core_period : 375.0}]
set_input_delay {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_budget $credit_outputs
set_output_delay {*}$core_outside -min 0 $credit_outputs

# Egress
set egress_budget [expr {$shift ? 0.3 * $core_period : 420.0}]
set_input_delay {*}$core_outside -max $egress_budget $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max $egress_budget $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# Register port
set register_budget [expr {$shift ? 0.3 * $mgmt_period : 2000.0}]
set_input_delay {*}$mgmt_outside -max $register_budget $register_inputs
set_input_delay {*}$mgmt_outside -min 0 $register_inputs
set_output_delay {*}$mgmt_outside -max $register_budget $register_outputs
set_output_delay {*}$mgmt_outside -min 0 $register_outputs

# Scan, chains 0 to 14 on clk and chain 15 on mgmt_clk
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$mgmt_outside -max [expr {0.3 * $mgmt_period}] $mgmt_scan_inputs
set_input_delay {*}$mgmt_outside -min 0 $mgmt_scan_inputs

# scan_en also reaches chain 15 and the register port's clock gates on mgmt_clk. Crossings between the
# clocks have no hold check, so scan_en takes a second budget against mgmt_clk for those loads.
set_input_delay {*}$mgmt_outside -max [expr {0.3 * $mgmt_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$mgmt_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$mgmt_outside -max [expr {0.3 * $mgmt_period}] $mgmt_scan_outputs
set_output_delay {*}$mgmt_outside -min 0 $mgmt_scan_outputs

# Port hold margin of the flow
# Routing moved the hold slack of port paths by up to 40 ps from the tree's estimate (run 10: scan_in[5] met the
# flow's 15 ps margin at global routing and missed by 26.9 ps at sign-off). The flow therefore repairs every data
# port's path against minimum delays 25 ps below the interface's, and sign-off's modes keep the interface's own.
if {$mode eq "flow"} {
    set port_hold_margin 25.0
    set_input_delay {*}$core_outside -min -$port_hold_margin [concat $ingress_inputs $egress_inputs $core_scan_inputs]
    set_output_delay {*}$core_outside -min -$port_hold_margin \
        [concat $credit_outputs $egress_outputs $core_scan_outputs]
    set_input_delay {*}$mgmt_outside -min -$port_hold_margin [concat $register_inputs $mgmt_scan_inputs]
    set_input_delay {*}$mgmt_outside -min -$port_hold_margin -add_delay [get_ports scan_en]
    set_output_delay {*}$mgmt_outside -min -$port_hold_margin [concat $register_outputs $mgmt_scan_outputs]
}

# Resets
# rst_n and mgmt_rst_n assert asynchronously and reach only their reset synchronizers, so the
# assertion is bounded to one period of the synchronizer's clock and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $mgmt_period -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]

# Crossings between clk and mgmt_clk
# The two clocks are asynchronous. Every crossing is held data qualified by a synchronized
# request, or a synchronizer's first stage, so its delay is bounded to one core period and
# it has no hold check. Clock groups would drop the bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
