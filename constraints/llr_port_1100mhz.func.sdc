# ---------------------------------------------------------------
# llr_port_1100mhz.func.sdc  Port partition at 1.1 GHz, functional mode
# ---------------------------------------------------------------
# Units are those of the ASAP7 libraries: ps and fF.

source /opt/signoff/sdc.tcl

# ===============================================================
# Core clock
# ===============================================================
set clock_period        909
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
set test_inputs     [get_ports {scan_in*}]
set test_outputs    [get_ports {scan_out*}]
set pcs_inputs      [get_ports {pcs_rx_valid pcs_rx_sof pcs_rx_data*}]
set pull_input      [get_ports pcs_tx_ready]
set pcs_outputs     [get_ports {pcs_tx_valid pcs_tx_sof pcs_tx_data*}]
set top_inputs      [get_ports {rst_n xbi_ready xbe_valid xbe_vl* xbe_flit* csr_req csr_write csr_addr* csr_wdata*}]
set top_outputs     [get_ports {xbi_valid xbi_vl* xbi_flit* xbi_cw_id xbi_cw_valid xbi_cw_good xbe_ready* csr_ack csr_rdata*}]
set credit_inputs   [get_ports {crd_gnt*}]
set credit_outputs  [get_ports {crd_req*}]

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
# The neighbours keep their delays in ps, so the 91 ps that the faster
# clock takes are shared between the top and the partition (specification,
# section 17.2). PCS ports: the tile's 350 ps plus 250 ps for the top route
# to the tile edge, which took at most 221 ps, for port 7, in the grade's
# first routed tile. pcs_tx_ready: the tile's 350 ps, 110 ps for its one
# buffered wire to port 7 (73 ps there), and 120 ps by which the tile's tree
# clocks the partitions' registers ahead of the top's, from whose mean
# arrival the tile's budgets count. Crossbar, register bus and reset ports
# face registers of the top: its clock-to-output and spine wire, 560 ps.
# The credit request feeds the top's pool arbitration ahead of its
# register, so the credit ports leave the top 620 ps. Scan chain ports:
# the tile's 300 ps plus 120 ps of top route.
set pcs_budget     600
set pull_budget    580
set top_budget     560
set credit_budget  620
set test_budget    420

set outside [at_mean_arrival clk]

# PCS receive and transmit
set_input_delay  {*}$outside -max $pcs_budget    $pcs_inputs
set_input_delay  {*}$outside -min 0              $pcs_inputs
set_input_delay  {*}$outside -max $pull_budget   $pull_input
set_input_delay  {*}$outside -min 0              $pull_input
set_output_delay {*}$outside -max $pcs_budget    $pcs_outputs
set_output_delay {*}$outside -min 0              $pcs_outputs

# Crossbar slices, register bus and reset
set_input_delay  {*}$outside -max $top_budget    $top_inputs
set_input_delay  {*}$outside -min 0              $top_inputs
set_output_delay {*}$outside -max $top_budget    $top_outputs
set_output_delay {*}$outside -min 0              $top_outputs

# Credit pool
set_input_delay  {*}$outside -max $credit_budget $credit_inputs
set_input_delay  {*}$outside -min 0              $credit_inputs
set_output_delay {*}$outside -max $credit_budget $credit_outputs
set_output_delay {*}$outside -min 0              $credit_outputs

# Scan chains
set_input_delay  {*}$outside -max $test_budget   $test_inputs
set_input_delay  {*}$outside -min 0              $test_inputs
set_output_delay {*}$outside -max $test_budget   $test_outputs
set_output_delay {*}$outside -min 0              $test_outputs
