# Netlist queries and edits for metal-only changes

proc eco_block {} {
  return [ord::get_db_block]
}

# Find an instance by its name in the database, where brackets are escaped
proc find_inst {name} {
  set inst [[eco_block] findInst $name]
  if { $inst eq "NULL" } {
    error "eco: no instance $name"
  }
  return $inst
}

# Check that an instance's name begins with a register's name
proc expect_register {inst name} {
  if { [string first $name [$inst getName]] != 0 } {
    error "eco: [$inst getName] is not $name"
  }
}

proc inst_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc pin_net {inst pin} {
  set net [[inst_pin $inst $pin] getNet]
  if { $net eq "NULL" } {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# The instance that drives a net through an output pin
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  error "eco: no cell drives [$net getName]"
}

# The driver of an instance's input, checked against the master that the base holds
proc input_driver {inst pin master_pattern} {
  set driver [net_driver [pin_net $inst $pin]]
  expect_master $driver $master_pattern
  return $driver
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if { ![string match $pattern $master] } {
    error "eco: [$inst getName] is $master, expected $pattern"
  }
}

# Follow buffers back from a net to the port that feeds it
proc source_port {net} {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [net_driver $net]
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      return ""
    }
    set net [pin_net $driver A]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Move one pin to another net and note both nets as changed
proc rewire {inst pin net} {
  set iterm [inst_pin $inst $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    lappend ::eco_changed_nets [$old getName]
    set old_name [$old getName]
    $iterm disconnect
  } else {
    set old_name "(none)"
  }
  $iterm connect $net
  lappend ::eco_changed_nets [$net getName]
  lappend ::eco_edits [list [$inst getName] $pin $old_name [$net getName]]
  puts [format "eco: %s/%s moved from %s to %s" [$inst getName] $pin $old_name [$net getName]]
}

# Take a pin off its net and leave it for the tie-off step at the given value
proc unwire {inst pin value} {
  set iterm [inst_pin $inst $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    lappend ::eco_changed_nets [$old getName]
    $iterm disconnect
  }
  lappend ::eco_ties [list [$inst getName] $pin $value]
  lappend ::eco_edits [list [$inst getName] $pin [expr {$old eq "NULL" ? "(none)" : [$old getName]}] "(tie $value)"]
  puts [format "eco: %s/%s left open, to be tied to %s" [$inst getName] $pin $value]
}

# A spare cell of a cluster, by kind, that nothing uses yet
proc free_spare {cluster kind} {
  foreach inst [[eco_block] getInsts] {
    if { ![string match spare_${cluster}_${kind}_* [$inst getName]] } {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set used 1
      }
    }
    if { !$used } {
      return $inst
    }
  }
  error "eco: cluster $cluster has no free $kind"
}

# Release a spare cell from do-not-touch, so that its pins can be moved
proc take_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net isDoNotTouch] } {
      $net setDoNotTouch 0
    }
  }
  lappend ::eco_spares_used [$inst getName]
}

proc new_net {name} {
  if { [[eco_block] findNet $name] ne "NULL" } {
    error "eco: net $name exists"
  }
  lappend ::eco_changed_nets $name
  return [odb::dbNet_create [eco_block] $name]
}

proc read_lines {path} {
  set channel [open $path]
  set lines {}
  foreach line [split [read $channel] \n] {
    if { $line ne "" && ![string match "#*" $line] } {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

proc write_lines {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}
