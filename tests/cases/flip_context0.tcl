# u_context0 turned from MX to R0, so its read port faces the north core edge
# usage: SDT_ODB=IN SDT_MUTATED=OUT openroad -no_init -no_splash -exit tests/cases/flip_context0.tcl

read_db $::env(SDT_ODB)
set block [ord::get_db_block]

set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *.u_context0.* [$inst getName]]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus $status
    incr found
  }
}
if {$found != 1} {
  error "$found macros of u_context0"
}
write_db $::env(SDT_MUTATED)
