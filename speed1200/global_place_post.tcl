# After global placement: spare cells, then release 1.0's step, which stitches them in
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] .. flow global_place_post.tcl]
