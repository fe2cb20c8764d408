# ---------------------------------------------------------------
# llr_tile.shift.sdc  Tile top, scan shift mode
# ---------------------------------------------------------------
# Units are those of the ASAP7 libraries: ps and fF.

source /opt/signoff/sdc.tcl

# ===============================================================
# Clocks at the shift rate
# ===============================================================
set core_period       10000
set register_period   10000
set setup_uncertainty    30
set hold_uncertainty      8

create_clock -name clk  -period $core_period     [get_ports clk]
create_clock -name rclk -period $register_period [get_ports rclk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk rclk}]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks {clk rclk}]

# ===============================================================
# Derates
# ===============================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ===============================================================
# Port groups
# ===============================================================
set pcs_inputs         [get_ports {pcs*_rx_valid pcs*_rx_sof pcs*_rx_data* pcs*_tx_ready}]
set pcs_outputs        [get_ports {pcs*_tx_valid pcs*_tx_sof pcs*_tx_data*}]
set crossbar_inputs    [get_ports {xbi*_ready xbe*_valid xbe*_vl* xbe*_flit* xbc_ret*}]
set crossbar_outputs   [get_ports {xbi*_valid xbi*_vl* xbi*_flit* xbi*_cw_id xbi*_cw_valid xbi*_cw_good xbe*_ready*}]
set register_inputs    [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs   [get_ports {reg_ack reg_rdata*}]

# Chains 0 to 35 hold core clock flops, chain 36 the register clock's
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs   [get_ports [concat scan_en $core_scan_in]]
set core_test_outputs  [get_ports $core_scan_out]
set register_scan_in   [get_ports {scan_in[36]}]
set register_scan_out  [get_ports {scan_out[36]}]

# ===============================================================
# Drivers and loads
# ===============================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ===============================================================
# Port budgets, from the mean clock arrival at the registers
# ===============================================================
# Every port gets 3000 ps of the 10 ns shift period
set pcs_budget        3000
set crossbar_budget   3000
set register_budget   3000
set test_budget       3000

set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival rclk]

# PCS receive and transmit
set_input_delay  {*}$core_outside -max $pcs_budget      $pcs_inputs
set_input_delay  {*}$core_outside -min 0                $pcs_inputs
set_output_delay {*}$core_outside -max $pcs_budget      $pcs_outputs
set_output_delay {*}$core_outside -min 0                $pcs_outputs

# Crossbar ingress, egress and entry return
set_input_delay  {*}$core_outside -max $crossbar_budget $crossbar_inputs
set_input_delay  {*}$core_outside -min 0                $crossbar_inputs
set_output_delay {*}$core_outside -max $crossbar_budget $crossbar_outputs
set_output_delay {*}$core_outside -min 0                $crossbar_outputs

# Register port
set_input_delay  {*}$register_outside -max $register_budget $register_inputs
set_input_delay  {*}$register_outside -min 0                $register_inputs
set_output_delay {*}$register_outside -max $register_budget $register_outputs
set_output_delay {*}$register_outside -min 0                $register_outputs

# Scan chains and scan_en. scan_en changes only between the last shift
# and the capture, which runs at the shift rate, so its tree to the scan
# flops, the clock gates and the partitions' pins has the rest of one
# shift period, and the functional paths that it opens are timed at
# that rate too.
set_input_delay  {*}$core_outside     -max $test_budget $core_test_inputs
set_input_delay  {*}$core_outside     -min 0            $core_test_inputs
set_output_delay {*}$core_outside     -max $test_budget $core_test_outputs
set_output_delay {*}$core_outside     -min 0            $core_test_outputs
set_input_delay  {*}$register_outside -max $test_budget $register_scan_in
set_input_delay  {*}$register_outside -min 0            $register_scan_in
set_output_delay {*}$register_outside -max $test_budget $register_scan_out
set_output_delay {*}$register_outside -min 0            $register_scan_out

# scan_en also reaches the register front end's scan flops and clock
# gates on rclk, where it gets the same budget against rclk
set_input_delay  {*}$register_outside -max $test_budget -add_delay [get_ports scan_en]
set_input_delay  {*}$register_outside -min 0            -add_delay [get_ports scan_en]

# ===============================================================
# Asynchronous resets
# ===============================================================
# The zero input delays give the timer a start point and no budget.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock rclk [get_ports rrst_n]

# rst_n and rrst_n are asynchronous to both clocks and enter two-flop
# synchronizers, whose first stages shift the chains in this mode. The
# bounds of the functional mode stay, scaled to the shift periods.
set_max_delay $core_period     -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                                 -from [get_ports rst_n]
set_max_delay $register_period -ignore_clock_latency -from [get_ports rrst_n]
set_false_path -hold                                 -from [get_ports rrst_n]

# ===============================================================
# Register port crossings between rclk and clk
# ===============================================================
# Chains hold flops of one clock only, so no shift path crosses. The
# functional crossings that scan_en does not cut (clock-gate enables) keep
# the bound of one period and no hold check, as the clocks stay unrelated.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk]
set_false_path -hold                             -from [get_clocks rclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks rclk]
set_false_path -hold                             -from [get_clocks clk]  -to [get_clocks rclk]
