source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories {
    read_lef [memory_lef $memory]
}
read_def $::env(DEF)

# The supply straps cover the core, so they are left out of the picture.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
