# Picture of a placed or routed DEF

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_{256x32,256x64,64x64}_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 2.0 $::env(PICTURE_PNG)
