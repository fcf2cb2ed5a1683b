# Pictures of a placed or routed layout, read from its DEF by OpenROAD

source flow/settings.tcl

set layout_def $results_dir/3_place.def
if {[info exists ::env(PICTURE_DEF)]} {
    set layout_def $::env(PICTURE_DEF)
}
file mkdir $reports_dir
set stem $reports_dir/[file rootname [file tail $layout_def]]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_def $layout_def

# Images wider than about 2,000 pixels fail to write in a session without a display.
set width 2000

save_image -width $width \
    -display_option {"Nets/Power" false} \
    -display_option {"Nets/Ground" false} \
    $stem.png

save_image -width $width \
    -display_option {"Nets/Power" false} \
    -display_option {"Nets/Ground" false} \
    -display_option {"Nets/Signal" false} \
    -display_option {"Heat Maps/Placement Density" true} \
    ${stem}_density.png

save_image -width $width \
    -display_option {"Nets/Power" false} \
    -display_option {"Nets/Ground" false} \
    -display_option {"Nets/Signal" false} \
    -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} \
    ${stem}_congestion.png

puts "pictures: $stem.png, ${stem}_density.png, ${stem}_congestion.png"
