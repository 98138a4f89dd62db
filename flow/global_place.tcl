source flow/kit.tcl
source flow/scan.tcl

read_db $out/pdn.odb
load_layers
load_dont_use
set block [ord::get_db_block]

# scan flops
# The swap comes before the constraints are read, since it replaces instances
# that the SDC may name.
set scan_enable [net_of_port $block scan_en]
set swapped [swap_to_scan $block $scan_enable]
global_connect
puts "scan: $swapped flops replaced by scan flops"

# A constraint that matches nothing, or an endpoint without one, stops the run.
tee -variable sdc_log -quiet [list read_sdc $::env(SDT_SDC)]
puts $sdc_log
if {[regexp {not found} $sdc_log]} {
  error "constraints name objects that the netlist lacks"
}

# Scan data pins are left out until the chains are stitched.
proc unconstrained_endpoints {} {
  tee -variable log -quiet {check_setup -verbose -unconstrained_endpoints}
  return [lmap line [regexp -all -inline -line {^\s+\S+/\S+\s*$} $log] {string trim $line}]
}
set unconstrained [lsearch -all -inline -not -glob [unconstrained_endpoints] */SCD]
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# global placement
repair_tie_fanout -separation $tie_separation $tie_cell/LO
repair_tie_fanout -separation $tie_separation $tie_cell/HI
# Placement is driven by wire length and routing demand, not timing. At this
# size the timing-driven mode spent 20 minutes in its first virtual repair and
# then rebuffered every driver, about 1,000 pins a minute over 68,000, at each
# of its checkpoints. Without the routing demand the front end packed its
# buses into the west region and overflowed the global route there.
global_placement -density $place_density -routability_driven

# scan chains
# clk_acq flops are cut into vertical strips of equal count, one chain each,
# from west to east; clk_reg flops form the last chain. A second stage sorts
# with its first stage so that the pair stays in one chain.
set acq_flops [clock_domain $block clk_acq]
set reg_flops [clock_domain $block clk_reg]
set domain_of [dict create]
foreach inst $acq_flops {
  dict set domain_of [$inst getName] clk_acq
}
foreach inst $reg_flops {
  if {[dict exists $domain_of [$inst getName]]} {
    error "flop [$inst getName] is clocked from both clock ports"
  }
  dict set domain_of [$inst getName] clk_reg
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain_of [$inst getName]]} {
    error "flop [$inst getName] is reached from neither clock port"
  }
}

set pairs [dict create]
foreach inst [concat $acq_flops $reg_flops] {
  set second [second_stage $inst $domain_of]
  if {$second ne ""} {
    dict set pairs [$inst getName] $second
  }
}
set sort_x [dict create]
foreach inst $acq_flops {
  dict set sort_x [$inst getName] [lindex [$inst getLocation] 0]
}
dict for {first second} $pairs {
  if {[dict exists $sort_x $second]} {
    dict set sort_x $second [dict get $sort_x $first]
  }
}
set by_x [lsort -integer -command {apply {{a b} {
  upvar sort_x sort_x
  expr {[dict get $sort_x [$a getName]] - [dict get $sort_x [$b getName]]}
}}} $acq_flops]

set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $scan_chains_acq} {incr chain} {
  set from [expr {$count * $chain / $scan_chains_acq}]
  set to [expr {$count * ($chain + 1) / $scan_chains_acq - 1}]
  lappend chains clk_acq [keep_synchronizers [serpentine [lrange $by_x $from $to]] $pairs]
}
lappend chains clk_reg [keep_synchronizers [serpentine $reg_flops] $pairs]

set report [open $reports/scan_chains.txt w]
set index 0
foreach {domain chain} $chains {
  connect_chain $block $chain $index
  puts $report "chain $index $domain [llength $chain] flops, scan_in\[$index\] to scan_out\[$index\]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report
puts "scan: [dict size $pairs] synchronizer pairs kept together"
# check_setup leaves out an output port without an output delay, so an
# output that ends a path must also end a constrained one. Outputs tied to a
# constant (comparator numbers above the count) end no path at all.
set unconstrained [unconstrained_endpoints]
foreach port [all_outputs] {
  if {[llength [find_timing_paths -to $port -path_delay max]] == 0
      && [llength [find_timing_paths -to $port -path_delay max -unconstrained]] > 0} {
    lappend unconstrained [get_full_name $port]
  }
}
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] unconstrained endpoints after stitching, such as [lrange $unconstrained 0 4]"
}

# legal placement for the early checks
pad_cells
detailed_placement -max_displacement {1000 300}
check_placement -verbose
global_connect
foreach net {VPWR VGND} {
  check_power_grid -net $net
}
write_db $out/gplaced.odb
