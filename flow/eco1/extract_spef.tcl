# ---------------------------------------------------------------
# extract_spef.tcl  SPEF of a routed DEF by sign-off's extractor
# ---------------------------------------------------------------

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances from the kit's wire values, which are given in the
# units of its libraries
read_liberty $::env(EXTRACT_UNITS_LIB)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
