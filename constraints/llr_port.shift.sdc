# ---------------------------------------------------------------
# llr_port.shift.sdc  Port partition, scan shift mode
# ---------------------------------------------------------------
# Units are those of the ASAP7 libraries: ps and fF.

source /opt/signoff/sdc.tcl

# ===============================================================
# Core clock at the shift rate
# ===============================================================
set clock_period      10000
set setup_uncertainty    30
set hold_uncertainty      8

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# ===============================================================
# Derates
# ===============================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# SRAM views exist at the typical corner only, so they get twice the margin
set typical_only_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only_macros
set_timing_derate -late  -cell_delay 1.10 $typical_only_macros

# ===============================================================
# Port groups
# ===============================================================
set test_inputs   [get_ports {scan_en scan_in*}]
set test_outputs  [get_ports {scan_out*}]
set pcs_inputs    [get_ports {pcs_rx_valid pcs_rx_sof pcs_rx_data* pcs_tx_ready}]
set pcs_outputs   [get_ports {pcs_tx_valid pcs_tx_sof pcs_tx_data*}]
set top_inputs    [get_ports {rst_n xbi_ready xbe_valid xbe_vl* xbe_flit* crd_gnt* csr_req csr_write csr_addr* csr_wdata*}]
set top_outputs   [get_ports {xbi_valid xbi_vl* xbi_flit* xbi_cw_id xbi_cw_valid xbi_cw_good xbe_ready* crd_req* csr_ack csr_rdata*}]
set shift_inputs  [concat $test_inputs $pcs_inputs $top_inputs]
set shift_outputs [concat $test_outputs $pcs_outputs $top_outputs]

# ===============================================================
# Drivers and loads
# ===============================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Outputs drive the top's wire up to its first buffer, about 100 um
set_load 20 [all_outputs]

# ===============================================================
# Port budgets, from the mean clock arrival at the registers
# ===============================================================
# The tile gives its ports 3000 ps of the 10 ns shift period; the top route
# and the top's own registers take up to 1000 ps more on the way here.
set shift_budget   4000

set outside [at_mean_arrival clk]

# Every data port. scan_en is timed like the chains' ports: it changes
# only between the last shift and the capture, which runs at the shift
# rate, so the tree to the scan flops and clock gates has the rest of
# one shift period, and the functional paths that it opens are timed
# at that rate too.
set_input_delay  {*}$outside -max $shift_budget $shift_inputs
set_input_delay  {*}$outside -min 0             $shift_inputs
set_output_delay {*}$outside -max $shift_budget $shift_outputs
set_output_delay {*}$outside -min 0             $shift_outputs
