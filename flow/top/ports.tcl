# The register behind each port. An input is followed through one gate (reset
# gating, enables), and an output is traced back through up to three gates,
# since a ready output passes an inverter before its reset gate.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}
proc drivers_behind {net depth} {
  set found {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  lappend found $inst
  if {[is_register $inst] || $depth == 0} { return $found }
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    lappend found {*}[drivers_behind [$input getNet] [expr {$depth - 1}]]
  }
  return $found
}
proc port_register {port} {
  set term [[ord::get_db_block] findBTerm $port]
  set net [$term getNet]
  if {[$term getIoType] eq "OUTPUT"} { return [lsort -unique [drivers_behind $net 3]] }
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend found $inst
    if {[is_register $inst]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} { lappend found [$load getInst] }
      }
    }
  }
  return [lsort -unique $found]
}

# Cells between each output port and its registers: the registers, and the
# one gate and the inverters of their paths. Scan ports are left out, since
# they pass straight through to the clusters' chains.
proc output_port_cells {} {
  set cells {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getIoType] ne "OUTPUT" || [string match scan_* [$term getName]] || [$term getNet] eq "NULL"} continue
    dict set cells [$term getName] [lsort -unique [drivers_behind [$term getNet] 5]]
  }
  return $cells
}

proc output_port_registers {patterns} {
  set registers {}
  dict for {port cells} [output_port_cells] {
    if {![llength [lmap pattern $patterns { expr {[string match $pattern $port] ? 1 : [continue]} }]]} continue
    foreach inst $cells {
      if {[is_register $inst]} { lappend registers $inst }
    }
  }
  return [lsort -unique $registers]
}

# Registers one logic stage away from the given ones, ahead of their data
# input or behind their output, through combinational cells only. Scan inputs
# are not followed, since the chains carry no data in the functional mode.
proc logic_neighbours {registers depth} {
  set seen [dict create]
  foreach inst $registers {
    dict set seen [$inst getName]/back 1
    dict set seen [$inst getName]/ahead 1
  }
  set found {}
  set front {}
  foreach inst $registers {
    lappend front [list $inst back] [list $inst ahead]
  }
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach item $front {
      lassign $item inst way
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {$way eq "back"} {
          if {![$iterm isInputSignal]} continue
          if {[is_register $inst] && [[$iterm getMTerm] getName] ne "D"} continue
          set driver [$net getFirstOutput]
          set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
        } else {
          if {![$iterm isOutputSignal]} continue
          set others [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        }
        foreach other $others {
          set cell [$other getInst]
          if {[dict exists $seen [$cell getName]/$way]} continue
          dict set seen [$cell getName]/$way 1
          if {[is_register $cell]} {
            if {$way eq "ahead" && [[$other getMTerm] getName] ne "D"} continue
            lappend found $cell
          } elseif {![[$cell getMaster] isBlock]} {
            lappend next [list $cell $way]
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $found]
}
