# ---------------------------------------------------------------
# llr_port.func.sdc  Port partition, functional mode
# ---------------------------------------------------------------
# Units are those of the ASAP7 libraries: ps and fF.

source /opt/signoff/sdc.tcl

# ===============================================================
# Core clock
# ===============================================================
set clock_period       1000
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
set test_inputs   [get_ports {scan_in*}]
set test_outputs  [get_ports {scan_out*}]
set pcs_inputs    [get_ports {pcs_rx_valid pcs_rx_sof pcs_rx_data*}]
set pull_input    [get_ports pcs_tx_ready]
set pcs_outputs   [get_ports {pcs_tx_valid pcs_tx_sof pcs_tx_data*}]
set top_inputs    [get_ports {rst_n xbi_ready xbe_valid xbe_vl* xbe_flit* crd_gnt* csr_req csr_write csr_addr* csr_wdata*}]
set top_outputs   [get_ports {xbi_valid xbi_vl* xbi_flit* xbi_cw_id xbi_cw_valid xbi_cw_good xbe_ready* crd_req* csr_ack csr_rdata*}]

# ===============================================================
# Drivers and loads
# ===============================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Outputs drive the top's wire up to its first buffer, about 100 um
set_load 20 [all_outputs]

# ===============================================================
# Scan enable
# ===============================================================
# scan_en is held at 0 in functional operation. The shift mode times it
# from its pin to every scan flop and clock gate.
set_case_analysis 0 [get_ports scan_en]

# ===============================================================
# Port budgets, from the mean clock arrival at the registers
# ===============================================================
# PCS ports wire straight to the tile edge: the tile's 350 ps budget plus
# 300 ps for the top route, up to 250 um for ports 6 and 7. The PCS
# registers sit at the partition's edge and keep the other 350 ps.
# pcs_tx_ready is one wire, buffered on the upper layers in 150 ps over
# the same route, and selects the transmit registers through logic.
# Crossbar, credit, register bus and reset ports face registers of the top:
# its clock-to-output and up to 600 um of spine wire take about 300 ps,
# budgeted 600 ps, and the partition keeps 400 ps to its edge registers.
# Scan chain ports: the tile's 300 ps plus 150 ps of top route.
set pcs_budget     650
set pull_budget    500
set top_budget     600
set test_budget    450

set outside [at_mean_arrival clk]

# PCS receive and transmit
set_input_delay  {*}$outside -max $pcs_budget  $pcs_inputs
set_input_delay  {*}$outside -min 0            $pcs_inputs
set_input_delay  {*}$outside -max $pull_budget $pull_input
set_input_delay  {*}$outside -min 0            $pull_input
set_output_delay {*}$outside -max $pcs_budget  $pcs_outputs
set_output_delay {*}$outside -min 0            $pcs_outputs

# Crossbar slices, credit pool, register bus and reset
set_input_delay  {*}$outside -max $top_budget  $top_inputs
set_input_delay  {*}$outside -min 0            $top_inputs
set_output_delay {*}$outside -max $top_budget  $top_outputs
set_output_delay {*}$outside -min 0            $top_outputs

# Scan chains
set_input_delay  {*}$outside -max $test_budget $test_inputs
set_input_delay  {*}$outside -min 0            $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0            $test_outputs
