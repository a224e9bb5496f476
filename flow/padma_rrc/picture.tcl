# Picture of a layout from its DEF

source flow/padma_rrc/setup.tcl

set stage $::env(PICTURE_STAGE)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros {
  set lef $platform/lef/$macro.lef
  if {![file exists $lef]} {
    set lef $kit/sg13g2_sram/lef/$macro.lef
  }
  read_lef $lef
}
read_def $result_dir/$stage.def

save_image -resolution 2.0 $result_dir/$stage.png
