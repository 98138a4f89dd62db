# 7,000 delay cells named as hold repair names them, about 8.4% of the
# placed design's cell area
# usage: SDT_ODB=IN SDT_MUTATED=OUT openroad -no_init -no_splash -exit tests/cases/hold_buffers.tcl

read_db $::env(SDT_ODB)
set block [ord::get_db_block]

set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
for {set index 0} {$index < 7000} {incr index} {
  odb::dbInst_create $block $master hold_case$index
}
write_db $::env(SDT_MUTATED)
