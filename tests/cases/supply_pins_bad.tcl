# The supply-pin check of the stages on the placed database with one spare gate's VDD pin and
# one standard cell's VSS pin taken off their nets: the check must name both

source flow/scripts/supply_pins.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set spare [$block findInst spare_00_00_nand2_0]
if {$spare eq "NULL"} {
  error "supply-pins-bad: the placed database holds no spare_00_00_nand2_0"
}
$spare setDoNotTouch 0
[$spare findITerm VDD] disconnect
$spare setDoNotTouch 1
set cell ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    set cell $inst
    break
  }
}
if {$cell eq ""} {
  error "supply-pins-bad: the placed database holds no core cell"
}
[$cell findITerm VSS] disconnect
puts "supply-pins-bad: took spare_00_00_nand2_0/VDD and [$cell getName]/VSS off their nets"
if {![catch {check_supply_pins supply-pins-bad} message]} {
  error "supply-pins-bad: the check passed two open supply pins"
}
puts $message
foreach pin [list spare_00_00_nand2_0/VDD [$cell getName]/VSS] {
  if {[string first $pin $message] < 0} {
    error "supply-pins-bad: the check did not name $pin"
  }
}
if {![string match "*2 supply pins*" $message]} {
  error "supply-pins-bad: the check counted other than two pins"
}
puts "supply-pins-bad: the check failed on both open supply pins"
