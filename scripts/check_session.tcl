# sourced from the repository root by check_clocks, check_clock_slew and check_eco_misses

source flow/settings.tcl
set_thread_count $threads

set session_odb [expr {[info exists ::env(SDT_ODB)] ? $::env(SDT_ODB) : "build/sdt/final.odb"}]
set rc_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

proc load_session {odb corners sdc} {
  global cell_lib_dir sram_libs via_resistance rc_rules
  foreach file [concat $odb $sdc $sram_libs] {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }

  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    # the SRAMs have a typical view only
    foreach lib $sram_libs {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  if {[ord::get_db_block] eq "NULL"} {
    error "$odb holds no design"
  }

  # parasitics, extracted once for each database and corner
  # The extraction rules hold no via resistance, so the cuts get the kit's
  # values first.
  set checks [expr {[info exists ::env(SDT_CHECKS)] ? $::env(SDT_CHECKS) : "build/checks"}]
  set folder $checks/parasitics/[string map {/ _ . _} [file rootname $odb]]
  file mkdir $folder
  set prepared 0
  foreach corner $corners {
    set spef $folder/$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
      if {!$prepared} {
        dict for {via kohm} $via_resistance {
          [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
        }
        define_process_corner -ext_model_index 0 X
        set prepared 1
      }
      set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
      if {![file exists $rules]} {
        error "$rules is missing"
      }
      extract_parasitics -ext_model_file $rules
      write_spef $spef
      if {![file exists $spef]} {
        error "nothing was extracted from $odb, which may not be routed"
      }
    }
    read_spef -corner $corner $spef
  }

  # The constraints measure port budgets from the built tree.
  set ::clock_tree_built 1
  foreach file $sdc {
    read_sdc $file
  }
  sta::worst_slack_cmd max
}

# Arrival of the rising edge at a pin, midway between its early and late
# value: {corner {clock ns}}
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] match corner clock]} {
        continue
      }
      dict lappend times [list $corner $clock] [expr {[$path arrival] * 1e9}]
    }
    $paths finish
  }
  if {[info exists times]} {
    dict for {key values} $times {
      dict set found {*}$key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }
  }
  return $found
}

proc master_of {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] getMaster]
}

proc is_macro {master} {
  return [expr {[$master isBlock] && ![string match *__decap_* [$master getName]]}]
}
