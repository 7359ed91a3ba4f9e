# Kind of a placed instance

# Tell whether an instance drives or loads a clock net
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Sort an instance into one kind by its master and name
proc cell_kind {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    return macro
  }
  if {[string match CORE_SPACER* $type] || [string match *WELLTAP* $type] || [string match ENDCAP* $type]
      || [regexp {_(fill|decap)_} $cell]} {
    return physical
  }
  if {$type eq "CORE_ANTENNACELL" || [string match *antenna* $cell]} {
    return antenna
  }
  if {[string match CORE_TIE* $type] || [regexp {_tie(hi|lo)} $cell]} {
    return tie
  }
  if {[regexp {_s?lgcp_} $cell]} {
    return clock_gate
  }
  if {[regexp {^sg13g2_(s?df|dl[hl])} $cell]} {
    return sequential
  }

  # Synthesis names its cells _N_, and the resizer and the ECOs name theirs by purpose
  set synthesized [string match _* $name]
  if {[regexp {_dlygate} $cell]} {
    return [expr {$synthesized ? "synth_buffer" : "hold"}]
  }
  if {[regexp {^sg13g2_(buf|inv)_} $cell] && [on_clock_net $inst]} {
    return clock_tree
  }
  if {[regexp {^sg13g2_buf_} $cell]} {
    if {$synthesized} {
      return synth_buffer
    }
    if {[regexp {^(input|output)\d} $name]} {
      return port_buffer
    }
    return repair
  }
  return logic
}
