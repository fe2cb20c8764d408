# ---------------------------------------------------------------
# grid.tcl  Taps and power grid of llr_tile, M1 to M9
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

# Top logic: rails on M1 and M2, straps on M5 and M6 as in the
# partitions. M7 straps run over everything and land on the partitions'
# M6 pins. M8 and M9 carry the supply from the bumps, each rail every
# 36 um, within the 40 um that the replay stores need for the top's
# 2.4% share of the drop.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.960 -pitch 2.160 -offset 0.540
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.320 -offset 1.080
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.400 -offset 1.350
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 16.400 -pitch 36.000 -offset 9.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 16.400 -pitch 36.000 -offset 9.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 at the pitches that the design rules allow: pdngen's
# own arrays stand their cuts too close on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins meet the M7 straps.
define_pdn_grid -name partitions -macro -cells llr_port -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

check_supplies {VDD VSS} 0

write_db [stage_db 2_grid]
