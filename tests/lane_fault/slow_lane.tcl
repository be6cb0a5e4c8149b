# Bad input for the lane skew report: a copy of the final database in which the
# cell that drives one lane pin is swapped for a hold buffer, which moves that
# lane late by tens of ps. Pins A and Y keep their names, so the extracted
# parasitics of the real layout still apply to the copy.
foreach name {DB LANE MASTER OUTPUT} {
  if {![info exists ::env($name)]} {
    error "slow_lane: $name is not set"
  }
}
read_db $::env(DB)
set block [ord::get_db_block]
set port [$block findBTerm $::env(LANE)]
if {$port == "NULL"} {
  error "slow_lane: no port $::env(LANE)"
}
set driver ""
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver == ""} {
  error "slow_lane: no cell drives $::env(LANE)"
}
set master [[ord::get_db] findMaster $::env(MASTER)]
if {$master == "NULL"} {
  error "slow_lane: no master $::env(MASTER)"
}
set old [[$driver getMaster] getName]
# The flow marks the lane cells dont_touch against its own repairs; the copy
# lifts that mark on this one cell
$driver setDoNotTouch 0
if {![$driver swapMaster $master]} {
  error "slow_lane: cannot swap [$driver getName] from $old to $::env(MASTER)"
}
puts "slow_lane: [$driver getName] drives $::env(LANE): $old -> $::env(MASTER)"
write_db $::env(OUTPUT)
