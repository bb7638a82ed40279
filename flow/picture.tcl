set platform $::env(PLATFORM_HOME)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(LAYOUT_DEF)

# Cells and macros without the supply mesh, which would hide them.
set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 0.25}]
save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    $::env(LAYOUT_IMAGE)
