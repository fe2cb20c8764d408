# ---------------------------------------------------------------
# grid.tcl  Taps and power grid of llr_port, M1 to M6
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db [stage_db 1_floorplan]

# ---------------------------------------------------------------
# Taps
# ---------------------------------------------------------------

set tap_cell      $::env(TAP_CELL_NAME)
tapcell \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -distance       $::env(TAP_DISTANCE) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)

if {[report_untapped_rows] > 0} {
  error "rows without a tap"
}

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under the rows, straps on M5 and M6. The grid is
# dense because the replay store draws about 4 W/mm2 and the partition
# gets 0.6% of the supply for its own drop. The M6 straps are the pins
# that the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.960 -pitch 2.160 -offset 0.540
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.320 -offset 1.080 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro supply pins are M4 rails: the M5 straps cross them. The delay
# line's rails are 0.096 um wide, and at the core's 2.16 um pitch they
# carried each 3 mW SRAM's current far enough to pass the partition's
# 0.6% share of the drop: M5 straps at half that pitch stand over them.
define_pdn_grid -name delay_line -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid delay_line -layer M5 -width 0.120 -spacing 0.420 -pitch 1.080 -offset 0.270
add_pdn_connect -grid delay_line -layers {M4 M5}
add_pdn_connect -grid delay_line -layers {M5 M6}

define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies {VDD VSS} 0

write_db [stage_db 2_grid]
