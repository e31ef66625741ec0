foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# Supply wires hide the cells at this scale. The scale is 0.1 um a pixel unless the caller sets another.
set resolution 0.1
if {[info exists env(PICTURE_RESOLUTION)]} {
    set resolution $env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $env(PICTURE_PNG)
