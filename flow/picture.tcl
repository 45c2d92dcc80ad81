# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(LAYOUT_DEF)

# Hide the supply mesh above M7, so that the macros and the cells below show.
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(PICTURE)
puts "picture: $::env(PICTURE) from $::env(LAYOUT_DEF)"
