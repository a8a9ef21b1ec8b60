# Scan twin of a flop, or nothing for a flop that stays out of the chains:
# asynchronously reset flops have no twin, and synchronizer flops are left alone.
proc scan_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} {
    return ""
  }
  if {![dict exists $::scan_flop_map $base] || [string match $::scan_skip_pattern [$inst getName]]} {
    return ""
  }
  return [dict get $::scan_flop_map $base]$suffix
}
