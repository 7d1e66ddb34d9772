# the spliced layout as a database for the flow's report and GDS steps
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_DIR)/eco.def
set block [ord::get_db_block]

# nothing left open on a changed net, and no antenna worse than in 2.0
set open 0
set handle [open $::env(ECO_DIR)/changed_nets.txt]
foreach line [split [string trim [read $handle]] \n] {
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} { error "eco final: no net [lindex $line 0]" }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "eco final: [$net getName] has no wiring"
    incr open
  }
}
close $handle
if {$open} { error "eco final: $open changed nets without wiring" }
set violations [check_antennas -report_file $::env(ECO_DIR)/antennas.rpt]
puts "eco final: $violations antenna violations"
if {$violations} { error "eco final: antenna violations" }
check_placement -verbose
write_db $::env(ECO_RESULTS)/6_1_fill.odb
