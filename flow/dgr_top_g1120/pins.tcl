# The grade is a drop-in part, so every signal pin takes the layer, place
# and size that it has in release 1.0's abstract.
set lef_path $::env(TOP_PIN_LEF)
if {![file readable $lef_path]} { error "pins: cannot read $lef_path" }
set handle [open $lef_path]
set lines [split [read $handle] "\n"]
close $handle

set pins {}
set name ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set name [lindex $words 1]; set use ""; set shapes {} }
    USE { set use [lindex $words 1] }
    LAYER { set layer [lindex $words 1] }
    RECT { if {$name ne ""} { lappend shapes [list $layer {*}[lrange $words 1 4]] } }
    END {
      if {$name ne "" && [lindex $words 1] eq $name} {
        if {$use eq "SIGNAL"} {
          if {[llength $shapes] != 1} { error "pins: $name has [llength $shapes] shapes in $lef_path" }
          dict set pins $name [lindex $shapes 0]
        }
        set name ""
      }
    }
  }
}

set block [ord::get_db_block]
set signals [lmap bterm [$block getBTerms] { if {[$bterm getSigType] ne "SIGNAL"} continue; $bterm getName }]
if {[llength $signals] != [dict size $pins]} {
  error "pins: the netlist has [llength $signals] signal ports, $lef_path has [dict size $pins] signal pins"
}

foreach port $signals {
  if {![dict exists $pins $port]} { error "pins: $port is not in $lef_path" }
  lassign [dict get $pins $port] layer x1 y1 x2 y2
  place_pin -pin_name $port -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
puts "pins: [llength $signals] pins placed as in $lef_path"
