# ---------------------------------------------------------------
# synth.tcl  Synthesis of one level with gatesyn on ASAP7
# ---------------------------------------------------------------
# Words: top=NAME out=DIR files=LIST sdc=FILE kit=DIR threads=N
#        [resets=PORT,PORT] [blackbox=MODULE] [box_libs=LIB,LIB]
#        [include=DIR,DIR]

foreach word $argv {
    lassign [split $word =] key value
    set option($key) $value
}
foreach key {top out files sdc kit threads} {
    if {![info exists option($key)]} {
        error "synth.tcl: $key= is missing"
    }
}
set top      $option(top)
set out      $option(out)
set kit      $option(kit)
set blackbox ""
if {[info exists option(blackbox)]} {
    set blackbox $option(blackbox)
}
file mkdir $out

set_thread_count $option(threads)

# ===============================================================
# Libraries: slow corner, three flavors, macros last
# ===============================================================
# The first library sets the time unit (ps); the SRAM views use ns.
set flavors    {R L SL}
set groups     {INVBUF SIMPLE AO OA}
set cell_libs  {}
foreach flavor $flavors {
    foreach group $groups {
        lappend cell_libs {*}[lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib.gz]]
    }
    lappend cell_libs $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
}
set macro_libs [list $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeregfile_64x64.lib]
if {[info exists option(box_libs)] && $option(box_libs) ne ""} {
    lappend macro_libs {*}[split $option(box_libs) ,]
}
foreach lib [concat $cell_libs $macro_libs] {
    if {![file exists $lib]} {
        error "synth.tcl: library $lib is missing"
    }
}
read_liberty $cell_libs
read_liberty $macro_libs

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
    read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeregfile_64x64.lef

# ===============================================================
# Cells kept out
# ===============================================================
# DFFHQx4 has no scan twin, SDFH flops come with the scan swap in layout,
# and clock gates come only from the wrapper that instantiates them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* ICG* SDF* DHL* DLL*}

# ===============================================================
# Sources
# ===============================================================
set sources {}
set list_file [open $option(files)]
foreach line [split [read $list_file] \n] {
    if {[string trim $line] ne ""} {
        lappend sources [string trim $line]
    }
}
close $list_file

# A sizing trial puts its own llr_params.vh ahead of rtl/
set include_dirs rtl
if {[info exists option(include)] && $option(include) ne ""} {
    set include_dirs [split $option(include) ,]
}
set read_options [list -top $top]
foreach dir $include_dirs {
    lappend read_options -include $dir
}
if {$blackbox ne ""} {
    lappend read_options -blackbox $blackbox
}
read_rtl {*}$read_options {*}$sources
if {[info exists option(resets)] && $option(resets) ne ""} {
    set_reset_inputs [split $option(resets) ,]
}

# ===============================================================
# Registers, polarity and hierarchy
# ===============================================================
# Registers keep the names and copies of the RTL (reset fan-out copies
# included), so that sign-off's register-by-register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules so that cells can be counted by unit; the field
# arithmetic and the wrappers of one or two cells are flattened into them.
set flattened {llr_gf_multiplier llr_gf_inverter llr_sync_2ff llr_reset_sync llr_clock_gate}
set kept {}
foreach source $sources {
    set module [file rootname [file tail $source]]
    if {$module ne $top && $module ne $blackbox && $module ni $flattened} {
        lappend kept $module
    }
}
if {[llength $kept]} {
    set_keep_hierarchy $kept
}

# ===============================================================
# Constraints
# ===============================================================
read_sdc -read_dir /opt/signoff $option(sdc)

# Synthesis keeps no margin of its own, so its late derate stands 5% over
# the layout's for the delay that placement and repair add.
set_timing_derate -late -cell_delay 1.10

# Always-enabled clock gates are kept too
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ===============================================================
# Build
# ===============================================================
synthesize -effort high -stages $out/stages

# ===============================================================
# Results
# ===============================================================
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results              > $out/results.txt
report_cell_usage           > $out/cells_by_module.txt
report_cell_usage -flat     > $out/cells_flat.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_wns                  > $out/wns.txt
report_tns                  > $out/tns.txt
