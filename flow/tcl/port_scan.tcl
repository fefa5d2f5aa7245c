# Scan branches of output registers

# Give the scan input that hangs on an output register's net a buffer of its own
# Hold repair for the next scan stage otherwise puts its delay cells on the shared net, where they also delay
# the output port's path, which has only the port budget to spend.
set block [ord::get_db_block]
set scan_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set split 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }

  # Walk back through buffers and inverters to a register
  set net [$bterm getNet]
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      set driver NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "NULL" || ![regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }

  # Move the scan inputs on that net behind a buffer
  set scan_loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_loads $iterm
    }
  }
  if {![llength $scan_loads] || [llength [$net getITerms]] <= [llength $scan_loads] + 1} {
    continue
  }
  set name scan_branch_[incr split]
  set buffer [odb::dbInst_create $block $scan_buffer $name]
  set branch [odb::dbNet_create $block ${name}_net]
  foreach iterm $scan_loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
}
puts "port_scan: gave $split output registers' scan branches a buffer"

# Give the core loads of a forwarded input a buffer of their own
# An input that the level also forwards to an output port drives both from one buffer. Hold repair judges the
# setup slack at that buffer, where the forwarding budget leaves less than its setup margin, so the core loads'
# short hold paths from the port stayed unrepaired.
proc drives_port {inst} {
  set net [[$inst findITerm Y] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

set forked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set port_loads [[$bterm getNet] getITerms]
  if {[llength $port_loads] != 1} {
    continue
  }
  set input_buffer [[lindex $port_loads 0] getInst]
  if {![regexp {^BUF} [[$input_buffer getMaster] getName]]} {
    continue
  }

  # Sort the buffer's loads into port buffers and core loads
  set net [[$input_buffer findITerm Y] getNet]
  set forward 0
  set core_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^BUF} [[$load getMaster] getName]] && [drives_port $load]} {
      incr forward
    } else {
      lappend core_loads $iterm
    }
  }
  if {!$forward || ![llength $core_loads]} {
    continue
  }

  # Move the core loads behind a buffer beside the input buffer
  set name core_branch_[incr forked]
  set buffer [odb::dbInst_create $block $scan_buffer $name]
  set branch [odb::dbNet_create $block ${name}_net]
  foreach iterm $core_loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation {*}[$input_buffer getLocation]
  $buffer setPlacementStatus PLACED
}
puts "port_scan: gave $forked forwarded inputs' core loads a buffer"
