# Counts the hold buffers of a database by what their chains end on: scan inputs (SI), macro
# pins, or other register and gate pins. Usage: HOLD_ODB=path openroad -exit hold_buffers.tcl
if { ![info exists ::env(HOLD_ODB)] || ![file readable $::env(HOLD_ODB)] } {
  puts "FAIL no database in HOLD_ODB"
  exit 1
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

# Pins at the end of the hold chain that starts at inst.
proc chain_ends {inst} {
  set ends {}
  foreach out [$inst getITerms] {
    if { ![$out isOutputSignal] || [$out getNet] eq "NULL" } {
      continue
    }
    foreach iterm [[$out getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [is_hold $load] } {
        set ends [concat $ends [chain_ends $load]]
      } else {
        lappend ends $iterm
      }
    }
  }
  return $ends
}

proc kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [$master getType] eq "BLOCK" } {
    return macro
  }
  if { [$master isSequential] && $pin eq "SI" } {
    return scan
  }
  if { [$master isSequential] } {
    return register
  }
  return logic
}

set total 0
array set count {scan 0 macro 0 register 0 logic 0 mixed 0}
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  incr total
  set kinds [lsort -unique [lmap iterm [chain_ends $inst] {kind $iterm}]]
  if { [llength $kinds] == 1 } {
    incr count($kinds)
  } else {
    incr count(mixed)
  }
}
if { $total == 0 } {
  puts "FAIL no hold buffer (instances named hold*) in $::env(HOLD_ODB)"
  exit 1
}
puts "hold buffers $total"
foreach name {scan macro register logic mixed} {
  puts [format "  %-9s %6d  %5.1f%%" $name $count($name) [expr {100.0 * $count($name) / $total}]]
}
