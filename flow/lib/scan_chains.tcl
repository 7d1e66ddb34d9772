set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(CHAINS_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
if {$::env(CHAINS_STRIPE_DIR) ne ""} {
  read_liberty $::env(CHAINS_STRIPE_DIR)/lrc_stripe_typ.lib
}
read_db $::env(CHAINS_DB)
set block [ord::get_db_block]

# shift mode names the clock and edge of every register
set ::clock_tree_built 1
read_sdc $::env(CHAINS_SDC)
set clocking {}
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach kind {-edge_triggered -level_sensitive} {
      foreach cell [all_registers -${edge}_clock $clock $kind] {
        dict lappend clocking [get_full_name $cell] "[get_name $clock] $edge"
      }
    }
  }
}

# the partition's own chains, from scan input pin to scan output pin
set partition_ends {}
if {$::env(CHAINS_STRIPE_WALK) ne ""} {
  set handle [open $::env(CHAINS_STRIPE_WALK)]
  foreach line [split [read $handle] "\n"] {
    switch -- [lindex $line 0] {
      chain { set start [lindex $line 1] }
      end { dict set partition_ends $start [lindex $line 1] }
    }
  }
  close $handle
}

set repeaters {}
proc repeater_output {inst} {
  global repeaters
  set master [[$inst getMaster] getName]
  if {![dict exists $repeaters $master]} {
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    set kind none
    if {[get_property $cell is_buffer]} { set kind buffer }
    if {[get_property $cell is_inverter]} { set kind inverter }
    dict set repeaters $master $kind
  }
  set kind [dict get $repeaters $master]
  if {$kind eq "none"} { return {} }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [list [$iterm getNet] [expr {$kind eq "inverter"}]] }
  }
  return {}
}

set latches {}
foreach cell [all_registers -level_sensitive] { dict set latches [get_full_name $cell] 1 }
# the database keeps a name's escapes, the timer does not
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc is_latch {inst} {
  global latches
  dict exists $latches [plain_name $inst]
}

# The scan elements that a net reaches through buffers and inverters: scan
# inputs of flops, lockup latches, a partition's scan input or an output
# port, each with the number of inversions on the way.
proc scan_loads {net} {
  set found {}
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 32 && [llength $frontier] && ![llength $found]} {incr depth} {
    set following {}
    foreach item $frontier {
      lassign $item net inversions
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] {} $inversions] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
          if {[string match {scan_in*} $pin]} { lappend found [list block $inst $pin $inversions] }
        } elseif {$pin eq "SCD"} {
          lappend found [list flop $inst $pin $inversions]
        } elseif {$pin eq "D" && [is_latch $inst]} {
          lappend found [list lockup $inst $pin $inversions]
        } elseif {[llength [set next [repeater_output $inst]]]} {
          lassign $next out inverting
          if {$out ne "NULL"} { lappend following [list $out [expr {$inversions + $inverting}]] }
        }
      }
    }
    set frontier $following
  }
  return $found
}

# every output port that a net reaches through buffers and inverters, at any
# depth: the last flop of a chain may reach a functional output through
# fewer repeaters than its scan output
proc output_ports {net} {
  set found {}
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
    set following {}
    foreach item $frontier {
      lassign $item net inversions
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] {} $inversions] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[llength [set next [repeater_output $inst]]]} {
          lassign $next out inverting
          if {$out ne "NULL"} { lappend following [list $out [expr {$inversions + $inverting}]] }
        }
      }
    }
    set frontier $following
  }
  return $found
}

proc clocked {name} {
  global clocking
  if {![dict exists $clocking $name]} { return "none none" }
  set entries [lsort -unique [dict get $clocking $name]]
  list [join [lmap entry $entries { lindex $entry 0 }] +] [join [lmap entry $entries { lindex $entry 1 }] +]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} { return [$iterm getNet] }
  }
  return NULL
}

set handle [open $::env(CHAINS_WALK) w]
set partitions {}

# a chain starts at every input port whose net reaches a scan element
set starts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set reached [scan_loads [$bterm getNet]]
  if {[llength $reached] && [lindex $reached 0 0] ne "port"} { lappend starts [$bterm getName] }
}

foreach start [lsort -dictionary $starts] {
  puts $handle "chain $start"
  set net [[$block findBTerm $start] getNet]
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set reached [scan_loads $net]

    # the last flop may also drive a functional output, nearer than its
    # scan output
    set outputs [lsearch -all -inline -index 0 $reached port]
    if {[llength $outputs] && [llength $outputs] == [llength $reached]} {
      set reached [lsearch -all -inline -glob -index 1 [output_ports $net] {scan_out*}]
    }
    if {[llength $reached] != 1} {
      puts $handle "fault [llength $reached] scan loads on net [$net getName]"
      break
    }
    lassign [lindex $reached 0] kind object pin inversions
    if {$inversions % 2} { puts $handle "fault scan data inverted on net [$net getName]" }
    switch $kind {
      port {
        puts $handle "end $object"
        break
      }
      block {
        set name [plain_name $object]
        if {![dict exists $partition_ends $pin]} {
          puts $handle "fault $name/$pin starts no chain of the partition"
          break
        }
        set out [dict get $partition_ends $pin]
        puts $handle "block $name [[$object getMaster] getName] $pin $out"
        dict set partitions $name $object
        set net [[$object findITerm $out] getNet]
      }
      default {
        set name [plain_name $object]
        puts $handle "$kind $name [[$object getMaster] getName] [join [clocked $name]]"
        set net [output_net $object]
      }
    }
  }
}

# the clocks that reach each partition's clock pins, for the cells inside it
dict for {name inst} $partitions {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![sta::is_clock $pin]} continue
    with_output_to_variable text [list report_arrival $pin]
    foreach line [split $text "\n"] {
      if {[regexp {^\((\S+) \^\) r [-0-9.]+} $line -> clock]} {
        puts $handle "clock [plain_name $inst] [[$iterm getMTerm] getName] $clock upright"
      } elseif {[regexp {^\((\S+) \^\) r ---:--- f [-0-9.]+} $line -> clock]} {
        puts $handle "clock [plain_name $inst] [[$iterm getMTerm] getName] $clock inverted"
      }
    }
  }
}

# every scan flop of the level, so that a flop on no chain shows
set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr flops }
}
puts $handle "flops $flops"
close $handle
