# Counts the hold buffers of a database by what their chains end on: scan inputs (SI) on the
# launch flop's leaf or across leaves, macro pins, or other register and gate pins, and by cell.
# Usage: HOLD_ODB=path openroad -exit hold_buffers.tcl
if { ![info exists ::env(HOLD_ODB)] || ![file readable $::env(HOLD_ODB)] } {
  puts "FAIL no database in HOLD_ODB"
  exit 1
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

# Spare buffers and delay cells keep their own names, so they never count as hold cells.
set spare_prefix spare_
if { [info exists ::env(FOC_SPARE_PREFIX)] && $::env(FOC_SPARE_PREFIX) ne "" } {
  set spare_prefix $::env(FOC_SPARE_PREFIX)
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

proc leaf {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    return port
  }
  [$driver getInst] getName
}

# The cell that drives a chain of hold cells, through data buffers.
proc chain_source {inst} {
  while { 1 } {
    set net NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return $inst
    }
  }
}

# An SI end is same-leaf when the flop that launches it hangs on the capture flop's leaf driver.
proc kind {iterm source} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [$master getType] eq "BLOCK" } {
    return macro
  }
  if { [$master isSequential] && $pin eq "SI" } {
    if { $source ne "NULL" && [[$source getMaster] isSequential]
         && [leaf $source] eq [leaf [$iterm getInst]] } {
      return scan_same_leaf
    }
    return scan_cross_leaf
  }
  if { [$master isSequential] } {
    return register
  }
  return logic
}

set total 0
set spares 0
array set count {scan_same_leaf 0 scan_cross_leaf 0 macro 0 register 0 logic 0 mixed 0}
array set masters {}
foreach inst [$block getInsts] {
  if { [string match ${spare_prefix}* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
    incr spares
  }
  if { ![is_hold $inst] } {
    continue
  }
  incr total
  set master [[$inst getMaster] getName]
  set masters($master) [expr {[info exists masters($master)] ? $masters($master) + 1 : 1}]
  set source [chain_source $inst]
  set kinds [lsort -unique [lmap iterm [chain_ends $inst] {kind $iterm $source}]]
  if { [llength $kinds] == 1 } {
    incr count($kinds)
  } else {
    incr count(mixed)
  }
}
puts "spare buffers and delay cells $spares (${spare_prefix}*), not counted"
if { $total == 0 } {
  puts "FAIL no hold buffer (instances named hold*) in $::env(HOLD_ODB)"
  exit 1
}
puts "hold buffers $total"
foreach name {scan_same_leaf scan_cross_leaf macro register logic mixed} {
  puts [format "  %-15s %6d  %5.1f%%" $name $count($name) [expr {100.0 * $count($name) / $total}]]
}
foreach master [lsort [array names masters]] {
  puts [format "  %-22s %6d" $master $masters($master)]
}
