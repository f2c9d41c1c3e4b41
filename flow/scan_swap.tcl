source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $build/1_synth.v
link_design fde

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap DFFHQN for SDFH
# scan_replace fails on ASAP7 and odb cannot swap masters with different pins, so each flop is recreated under its
# own name as the scan master of its drive and flavor. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavor]} continue
  set name [$inst getName]
  $inst rename "$name.unscanned"
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan flops: $swapped"

set remaining 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match DLL* $master_name] || [string match DHL* $master_name]} {
    puts "not scannable: [$inst getName] ($master_name)"
    incr remaining
  }
}
if {$remaining > 0} {
  error "$remaining sequential cells have no scan twin"
}

finish_stage 2_1_scan
