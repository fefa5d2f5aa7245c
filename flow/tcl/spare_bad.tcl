# Faulty copy for the negative tests of the spare counting in check_gpl.tcl and check_plan.py: one design flop's
# clock pin moved onto a spare cluster's tie net, and another design flop renamed into the spare pattern

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tie [$block findNet spare_00_tie]
if {$tie eq "NULL"} {
  error "spare_bad: no spare tie net spare_00_tie"
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
    if {[llength $flops] == 2} break
  }
}
if {[llength $flops] < 2} {
  error "spare_bad: fewer than two design flops"
}
lassign $flops tied renamed
set clock [$tied findITerm CLK]
$clock disconnect
$tie setDoNotTouch 0
$clock connect $tie
$tie setDoNotTouch 1
puts "spare_bad: [$tied getName]/CLK now on spare_00_tie"
set old [$renamed getName]
$renamed rename spare_99_flop0
puts "spare_bad: $old renamed spare_99_flop0"
write_db $::env(BAD_ODB)
