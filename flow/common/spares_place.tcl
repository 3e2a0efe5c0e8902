# spares, then the level's chain stitching, which takes the spare flops in
source [file join [file dirname [info script]] spares.tcl]
source $::env(SPARE_STITCH_TCL)
