source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# A chain must not end on the first stage of a synchronizer, whose output
# would then also drive a port. Such a flop changes places with the one
# before it.
set block [ord::get_db_block]

proc chain_flop_on {net pin} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach {clock input output} $::env(SCAN_CHAINS) {
  set port_net [[$block findBTerm $output] getNet]
  set buffer_in ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isInputSignal]} { set buffer_in $pin }
      }
    }
  }
  if {$buffer_in eq ""} { error "scan_stitch: no buffer drives $output" }
  set last [chain_flop_on [$buffer_in getNet] QN]
  if {$last eq "" || ![string match *_sync.stage* [$last getName]]} continue

  set last_si [$last findITerm SI]
  set previous [chain_flop_on [$last_si getNet] QN]
  if {$previous eq "" || [string match *_sync.stage* [$previous getName]]} {
    error "scan_stitch: $output ends on [$last getName] and it cannot be moved"
  }
  set previous_si [$previous findITerm SI]
  set before [$previous_si getNet]
  set previous_out [[$previous findITerm QN] getNet]
  set last_out [[$last findITerm QN] getNet]
  $last_si disconnect
  $previous_si disconnect
  $buffer_in disconnect
  $last_si connect $before
  $previous_si connect $last_out
  $buffer_in connect $previous_out
  puts "scan_stitch: $output ends on [$previous getName], not on [$last getName]"
}
