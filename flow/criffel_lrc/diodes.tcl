# Some partition inputs carry no antenna gate area in the abstract, so the
# router does not guard them, while sign-off does. Each input of a partition
# gets a diode on the top's side before global routing.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDefUnits]
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lrc_stripe"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    if {[$net isSpecial] || [[$iterm getMTerm] getName] eq "core_clk"} continue
    lassign [$iterm getAvgXY] found x y
    set guard [odb::dbInst_create $block $diode "[$inst getName]_diode_$added"]
    [$guard findITerm A] connect $net
    $guard setLocation $x $y
    $guard setPlacementStatus PLACED
    incr added
  }
}
puts "antenna: $added diodes at partition inputs"
global_connect
detailed_placement

# hold repair keeps to the fanout limit of the cells
set_opt_config -default_max_fanout 8
