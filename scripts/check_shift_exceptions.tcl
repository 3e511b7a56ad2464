source [file join [file dirname [info script]] .. flow settings.tcl]

set vt_names {LVT RVT SLVT}
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
read_liberty $macro_liberty
read_db $::env(ODB)
set block [ord::get_db_block]

set sdc [file join [file dirname [info script]] .. constraints scan_shift.sdc]
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}
read_sdc $sdc
set failures 0

proc fail {message} {
  global failures
  if {$failures < 40} {
    puts "FAIL $message"
  }
  incr failures
}

# CHAIN LIST
set on_chain [dict create]
set left_off [dict create]
set source [open $::env(CHAINS)]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(#.*)?$} $line] || [regexp {^chain } $line]} continue
  if {[regexp {^off (\S+) } $line -> name]} {
    dict set left_off $name 1
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set on_chain $name 1
  } else {
    puts "FAIL $::env(CHAINS): unparsed line: $line"
    exit 1
  }
}
close $source
if {[dict size $on_chain] == 0} {
  puts "FAIL $::env(CHAINS) lists no chain flop"
  exit 1
}

# CELL KINDS
proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_sequential {inst} {
  return [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram)} [master_of $inst]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [master_of $inst]]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Driving port of a net through buffers and inverters, or the driving instance.
proc source_through_buffers {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return [expr {$driver eq "" ? "undriven" : [plain_name $driver]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "too deep"
}

proc pin_source {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "unconnected"
  }
  return [source_through_buffers [$iterm getNet]]
}

# SHIFT READERS
# Follow a net forward through combinational cells. In shift the chains,
# their enables, every clock pin and scan_out are what shifting reads; a
# clock gate's enable counts only where its test enable is not a test port.
proc shift_readers {nets} {
  set found {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_sequential $inst]} {
        set master [master_of $inst]
        if {$pin in {SI SE CLK clk}} {
          lappend found "[plain_name $inst]/$pin"
        } elseif {[string match ICG* $master] && [pin_source $inst SE] ni {scan_en test_mode}} {
          lappend found "[plain_name $inst]/$pin"
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc db_inst {pin} {
  return [sta::sta_to_db_inst [$pin instance]]
}

# OFF THE CHAINS
# Every flop that the first group covers is listed as left off, is no scan
# flop, and reaches nothing that shifting reads.
set flops [dict create]
foreach pin $unscanned_inputs {
  dict set flops [plain_name [db_inst $pin]] [db_inst $pin]
}
dict for {name inst} $flops {
  if {[dict exists $on_chain $name] || ![dict exists $left_off $name]} {
    fail "$name is covered as unscanned but is not listed as left off"
  }
  if {[string match SDF* [master_of $inst]]} {
    fail "$name is covered as unscanned but is a [master_of $inst]"
  }
  foreach reader [shift_readers [output_nets $inst]] {
    fail "$name reaches $reader"
  }
}
if {[dict size $flops] == 0} {
  fail "the unscanned group covers no flop"
}
puts "unscanned inputs: [llength $unscanned_inputs] pins on [dict size $flops] flops left off the chains"

# UNSAMPLED D PINS
# Every pin that the second group covers is the D pin of a chain flop whose
# SE comes from scan_en, so shift takes SI there.
set copies 0
foreach pin $core_copies {
  set inst [db_inst $pin]
  set name [plain_name $inst]
  incr copies
  if {[get_property $pin lib_pin_name] ne "D"} {
    fail "[get_full_name $pin] is not a D pin"
  }
  if {![string match SDF* [master_of $inst]] || ![dict exists $on_chain $name]} {
    fail "$name is covered as a chain flop but is a [master_of $inst] off the chains"
  }
  if {[pin_source $inst SE] ne "scan_en"} {
    fail "$name SE comes from [pin_source $inst SE]"
  }
}
if {$copies == 0} {
  fail "the unsampled group covers no pin"
}
puts "unsampled D pins: $copies on chain flops"

# INGEST INPUTS
# Every sequential pin that the ingest inputs reach through combinational
# cells is the D pin of a chain flop whose SE comes from scan_en, or the
# enable of a clock gate that a test port holds open, and no output port is
# reached, so the exception covers only unsampled pins.
proc data_readers {nets} {
  set found {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_sequential $inst] || [[$inst getMaster] isBlock]} {
        lappend found [list $inst [[$iterm getMTerm] getName]]
        continue
      }
      lappend nets {*}[output_nets $inst]
    }
  }
  return $found
}

set ingest_pins 0
foreach port $ingest_inputs {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  foreach reader [data_readers [list [$bterm getNet]]] {
    lassign $reader inst pin
    if {$inst eq "port"} {
      fail "$name reaches output port $pin"
      continue
    }
    set reader_name [plain_name $inst]
    if {$pin eq "ENA" && [string match ICG* [master_of $inst]] && [pin_source $inst SE] in {scan_en test_mode}} {
      # A clock gate whose test enable is a test port is open in shift.
      continue
    }
    if {$pin ne "D" || ![string match SDF* [master_of $inst]] || ![dict exists $on_chain $reader_name]} {
      fail "$name reaches $reader_name/$pin, not the D pin of a chain flop"
    } elseif {[pin_source $inst SE] ne "scan_en"} {
      fail "$name reaches $reader_name, whose SE comes from [pin_source $inst SE]"
    }
    incr ingest_pins
  }
}
if {$ingest_pins == 0} {
  fail "the ingest group reaches no pin"
}
puts "ingest inputs: [llength $ingest_inputs] ports reach $ingest_pins D pins on chain flops"

# RESET PORTS
# The reset ports reach the registers only through data and reset pins
# that shifting does not read.
foreach port $reset_ports {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  foreach reader [shift_readers [list [$bterm getNet]]] {
    fail "$name reaches $reader"
  }
}
puts "reset ports: [llength $reset_ports] traced"

if {$failures > 0} {
  puts "SHIFT EXCEPTIONS FAIL $failures"
  exit 1
}
puts "SHIFT EXCEPTIONS PASS"
