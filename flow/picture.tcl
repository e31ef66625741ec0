foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# Supply wires hide the cells at this scale.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $env(PICTURE_PNG)
