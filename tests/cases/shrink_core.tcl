# core cut to half its height with the cells left where they are, which
# nearly doubles the utilization
# usage: SDT_ODB=IN SDT_MUTATED=OUT openroad -no_init -no_splash -exit tests/cases/shrink_core.tcl

read_db $::env(SDT_ODB)
set block [ord::get_db_block]

set core [$block getCoreArea]
set top [expr {[$core yMin] + [$core dy] / 2}]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] $top
$block setCoreArea $smaller
write_db $::env(SDT_MUTATED)
