# openroad -no_init -exit flow/dgr_top/picture.tcl, with PICTURE_LEFS, PICTURE_DEF and PICTURE_PNG set
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# supply straps hide the tiles and the strip, so only cells, macros, pins and blockages are drawn
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock"} {
  lappend options -display_option [list $control false]
}
save_image -width 600 {*}$options $::env(PICTURE_PNG)
