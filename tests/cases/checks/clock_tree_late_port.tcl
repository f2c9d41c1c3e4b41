# Bad input for the clock tree check: eight buffers in series ahead of the clock pin of the register that drives
# dec_valid, which delays it far more than 44 ps past the tree's mean. Reads CHECK_DESIGN, writes CHECK_OUT.
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_net [[$block findBTerm dec_valid] getNet]
set register ""
set frontier [list $port_net]
while {$register eq "" && [llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} { set register $inst; break }
      foreach in [$inst getITerms] { if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend next [$in getNet] } }
    }
  }
  set frontier $next
}
if {$register eq ""} { error "no register drives dec_valid" }
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
lassign [$register getLocation] x y
$clock_pin disconnect
for {set i 0} {$i < 8} {incr i} {
  set buffer [odb::dbInst_create $block $master late_port_buffer_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_port_net_$i]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "delayed [$register getName]"
write_db $::env(CHECK_OUT)
