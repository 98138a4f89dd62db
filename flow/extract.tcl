source flow/settings.tcl
set_thread_count $threads

read_db $::env(SDT_EXTRACT_DB)

# The extraction rules hold no via resistance, so the cut layers get the kit's
# figures first, as sign-off does.
dict for {via resistance} $via_resistance {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
}
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rc} [list $slow_corner max tt_025C_1v80 nom $fast_corner min] {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef $::env(SDT_EXTRACT_SPEF)_$corner.spef
}
