set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FINAL_DEF)

# Supply straps and fill cells are hidden so the signal routes and the cells show.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} $::env(ROUTE_VIEWS)/routed_full.png
