yosys -import
package require json
source flow/settings.tcl

set top $::env(SDT_TOP)
set out $::env(SDT_OUT)
set reports $out/reports
file mkdir $reports

set slow_lib $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib
set lib_args [list -liberty $slow_lib]
foreach lib $sram_libs {
  lappend lib_args -liberty $lib
}

set dont_use_args {}
foreach pattern $dont_use_patterns {
  lappend dont_use_args -dont_use $pattern
}

# kit cells and macros stay black boxes
read_liberty -lib $slow_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}

set slang_args [list --keep-hierarchy --top $top -D SYNTHESIS --ignore-assertions]
foreach define $::env(SDT_DEFINES) {
  lappend slang_args -D $define
}
foreach include $::env(SDT_INCLUDES) {
  lappend slang_args -I $include
}
read_slang {*}$slang_args {*}$::env(SDT_RTL)
hierarchy -check -top $top
setattr -unset init

synth -top $top -run :fine

# cell count by unit
# A quick map of a copy, with each child of the top kept whole, gives cells,
# flip-flops and area per unit. The netlist itself is mapped flat below.
design -save elaborated
setattr -mod -set keep_hierarchy 1 "*\$$top.*" "*\$$top.*.*" %d
flatten
synth -top $top -run fine:check -noabc
dfflibmap -liberty $slow_lib {*}$dont_use_args
abc -D $abc_delay_ps {*}$lib_args {*}$dont_use_args
opt_clean -purge
tee -q -o $out/units.json stat -json {*}$lib_args
set modules [dict get [json::json2dict [read [open $out/units.json]]] modules]
set macro_area {}
foreach lib $sram_libs {
  set text [read [open $lib]]
  regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text match macro
  regexp {\n\s*area\s*:\s*([0-9.]+)} $text match area
  dict set macro_area $macro $area
}
proc unit_row {unit module figures area} {
  global macro_area
  set flops 0
  set macros 0
  dict for {type count} [dict get $figures num_cells_by_type] {
    if {[string match {sky130_fd_sc_hd__*df*} $type]} {
      incr flops $count
    }
    if {[dict exists $macro_area $type]} {
      incr macros $count
      set area [expr {$area - $count * [dict get $macro_area $type]}]
    }
  }
  return [list $unit $module [expr {[dict get $figures num_cells] - $macros}] $flops $macros $area]
}
set rows {}
set unit_area 0.0
dict for {name figures} $modules {
  lassign [split [string trimleft $name \\] $] module path
  if {[string match "$top.*" $path]} {
    lappend rows [unit_row [string range $path [string length $top.] end] $module $figures [dict get $figures area]]
    set unit_area [expr {$unit_area + [dict get $figures area]}]
  }
}
set top_figures [dict get $modules \\$top]
set glue_area [expr {[dict get $top_figures area] - $unit_area}]
set rows [concat [lsort -index 0 $rows] [list [unit_row (top) $top $top_figures $glue_area]]]
set table [open $reports/synth_units.txt w]
puts $table [format "%-16s %-22s %8s %8s %6s %12s" unit module cells flops macros cell_um2]
set totals {0 0 0 0.0}
foreach row $rows {
  puts $table [format "%-16s %-22s %8d %8d %6d %12.0f" {*}$row]
  set totals [lmap sum $totals value [lrange $row 2 end] {expr {$sum + $value}}]
}
puts $table [format "%-16s %-22s %8d %8d %6d %12.0f" total "" {*}$totals]
close $table
design -load elaborated

# flat mapping
flatten
synth -top $top -run fine:check -noabc

# Registers are named after the wires that they drive, bit by bit, so that the
# netlist and the scan chains keep the RTL's register names.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

# Mapped for delay by ABC's map, with neither a generic pre-mapping (-noabc
# above) nor full-adder cells: at the slow corner a full adder or a mux4 takes
# about 1.2 ns, and the deep cones here (the execute loop into the microcode
# address, the merger's priority select, the timestamp adders) are adders,
# compares and wide muxes.
set script "+strash;dch -f;map -D $abc_delay_ps;topo;buffer -p;upsize -D $abc_delay_ps;dnsize -D $abc_delay_ps;stime -p"
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load [expr {$abc_load_ff / 1000.0}]"
close $file
abc -script $script -D $abc_delay_ps -constr $constraints {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
# insbuf creates its buffers in an order that changes from run to run, and
# the netlist writer numbers cells in that order, which changes every
# placement after it. Each buffer therefore takes its name from its place in
# the sorted list of the wires that the buffers drive, and the netlist is the
# same on every run.
tee -o $reports/synth_insbuf.txt insbuf -buf sky130_fd_sc_hd__buf_2 A X
set added {}
set file [open $reports/synth_insbuf.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^Add [^/]+/(\S+): (.+) -> (.+)$} $line match cell from to]} {
    lappend added [list $to $cell]
  } elseif {[string match Add* $line]} {
    error "insbuf line not understood: $line"
  }
}
close $file
set index 0
yosys cd $top
foreach pair [lsort -index 0 $added] {
  yosys rename [lindex $pair 1] keep_buf_$index
  incr index
}
yosys cd ..
opt_clean -purge

tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$lib_args

select -assert-none {*}[lmap pattern $dont_use_patterns {string cat t:$pattern}]

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
