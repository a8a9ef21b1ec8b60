# CLOCK DOMAINS
# A flop's domain is the clock port that its CLK pin reaches back through clock
# buffers, inverters and clock gates.
set domain_of_net [dict create]
proc clock_port {net} {
  set start $net
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[dict exists $::domain_of_net $net]} {
      return [dict get $::domain_of_net $net]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::domain_of_net $start [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input A
    } else {
      error "clock net [$net getName] is driven by [$driver getName] ($master), which the trace does not cross"
    }
    set net [[$driver findITerm $input] getNet]
  }
  error "clock of [$start getName] is deeper than 32 cells"
}
