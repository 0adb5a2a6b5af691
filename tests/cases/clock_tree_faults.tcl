# Thirty buffers in front of one scan flop's clock pin, about 400 ps of extra latency at the slow
# corner, which the clock tree check must report as skew and as insertion delay
# expect: clock_skew
# expect: clock_insertion

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y

for {set index 0} {$index < 30} {incr index} {
  set inst [odb::dbInst_create $block $buffer fault_clock_delay_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block fault_clock_net_$index]
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net
