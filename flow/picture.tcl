# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the placed design
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Show cells, macros, pins and blockages without the grid
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE_PNG)
puts "Picture: $::env(PICTURE_PNG)"
