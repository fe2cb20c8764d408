# ---------------------------------------------------------------
# picture.tcl  Layout picture of the placed partition
# ---------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set root     [file dirname $flow_dir]
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def [file join $root build llr_port placed.def]

save_image -resolution 0.2 [file join $root doc figures llr_port_placed.png]
