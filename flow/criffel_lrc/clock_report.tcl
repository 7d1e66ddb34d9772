# core_clk arrivals by corner: the top's registers, and each partition's
# clock pin with the range of tree paths in its Liberty view (at the
# sharpest clock edge). Flat timing measures the registers themselves.

proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc tree_paths {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $text]
    regexp -start $at {values\s*\(\s*"([0-9.]+)} $text -> value
    lappend values $value
  }
  return $values
}

set registers [::clock_arrival::sinks core_clk]
set partitions [get_cells -filter "ref_name == lrc_stripe" *]
foreach corner [dict keys $registers] {
  lassign [tree_paths $::env(TOP_STRIPE_[string toupper $corner]_LIB)] shortest longest
  set times [dict values [dict get $registers $corner]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock %s: %d top registers %.3f to %.3f ns, mean %.3f" $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  foreach inst $partitions {
    set at [pin_arrival [get_pins [get_full_name $inst]/core_clk] $corner]
    puts [format "clock %s: %s pin %.3f ns, its registers %.3f to %.3f ns by its view" \
      $corner [get_full_name $inst] $at [expr {$at + $shortest}] [expr {$at + $longest}]]
  }
}
