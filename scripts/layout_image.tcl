# Layout picture

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef} {
  read_lef $platform_dir/lef/$lef
}
read_def $::env(IMAGE_DEF)

# Hide the layers not asked for, so the supply mesh does not cover the cells
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $::env(IMAGE_LAYERS)} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image {*}$options -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
