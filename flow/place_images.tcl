set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)

set width 1600

# Display settings are given with each image, since the window's own controls are
# only there in the interactive mode. They stay in force for the images after.
proc image {path args} {
  set options {}
  foreach setting $args {
    lappend options -display_option $setting
  }
  save_image -width $::width {*}$options $path
}

image $views/placement.png {Nets/Power false} {Nets/Ground false}
image $views/grid.png {Nets/Power true} {Nets/Ground true} {Instances/StdCells/* false}
image $views/congestion_rudy.png {Nets/Power false} {Nets/Ground false} \
  {{Heat Maps/Estimated Congestion (RUDY)} true}
gui::dump_heatmap RUDY $views/congestion_rudy.csv
