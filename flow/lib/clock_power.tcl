# clock power and skew of one tree choice, built on the placed design
set_thread_count $::env(CLOCK_POWER_THREADS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow typ
foreach corner {slow typ} {
  set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C} $corner]
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
  foreach macro $::env(CLOCK_POWER_MACROS) {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$suffix.lib
  }
  foreach lib $::env(CLOCK_POWER_[string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
}
read_db $::env(CLOCK_POWER_DB)
if {[info exists ::env(CLOCK_POWER_MODE)]} { set ::sdc_mode $::env(CLOCK_POWER_MODE) }
read_sdc $::env(CLOCK_POWER_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

clock_tree_synthesis {*}$::env(CLOCK_POWER_ARGS)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree cells, each with the clock gate whose branch it is in
set block [ord::get_db_block]
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set tree {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf_|inv_|dlygate)} $master] && $master ni $gate_masters} continue
  set out [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : ($master in $gate_masters ? "GCLK" : "X")}]]
  if {$out eq "NULL" || [set net [$out getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set gate none
  set cell $inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set above NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set above [$iterm getNet]; break }
    }
    if {$above eq "NULL" || [set driver [$above getFirstOutput]] eq "NULL"} break
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] in $gate_masters} { set gate [$cell getName]; break }
  }
  dict set tree [$inst getName] $gate
}

# Each gated branch is priced at the share of pulses that its gate passes,
# the duty given for the run; the timer itself prices every clock net at
# the full clock.
proc instance_power {names corner} {
  with_output_to_variable text { report_power -corner $corner -instances [get_cells $names] }
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name] && \
        [string is double -strict $total]} {
      dict set found $name $total
    }
  }
  return $found
}
set_power_activity -global -activity 0.1
set power [instance_power [dict keys $tree] typ]
set full 0.0
set ungated 0.0
set gated 0.0
dict for {name total} $power {
  set full [expr {$full + $total}]
  if {[dict get $tree $name] eq "none"} {
    set ungated [expr {$ungated + $total}]
  } else {
    set gated [expr {$gated + $total}]
  }
}
set duty $::env(CLOCK_POWER_DUTY)
with_output_to_variable groups { report_power -corner typ }
regexp {\nClock\s+\S+\s+\S+\s+\S+\s+(\S+)} $groups -> clock_group
regexp {\nSequential\s+\S+\s+\S+\s+\S+\s+(\S+)} $groups -> sequential_group

# skew as the spread of register arrivals, as flat timing takes it
set sinks [::clock_arrival::sinks $::env(CLOCK_POWER_CLOCK)]
set times [dict values [dict get $sinks slow]]

set count [dict size $tree]
set gate_count [llength [lsearch -all -not [dict values $tree] none]]
puts [format "clock power %s: %d tree cells (%d below gates), full clock %.2f mW, ungated %.2f mW, gated %.2f mW, at duty %s %.2f mW" \
  $::env(CLOCK_POWER_NAME) $count $gate_count [expr {$full * 1e3}] [expr {$ungated * 1e3}] [expr {$gated * 1e3}] $duty \
  [expr {($ungated + $duty * $gated) * 1e3}]]
puts [format "clock power %s: report groups Clock %.2f mW, Sequential %.2f mW at typ" $::env(CLOCK_POWER_NAME) \
  [expr {$clock_group * 1e3}] [expr {$sequential_group * 1e3}]]
puts [format "clock power %s: register arrivals %.3f to %.3f ns at slow, spread %.3f ns" $::env(CLOCK_POWER_NAME) \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
  [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
