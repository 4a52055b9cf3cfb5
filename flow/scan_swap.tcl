# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: port scan_en drives no net"
}

# Find the synchronizer scopes
# The switch's handshake flops and every pcx_sync and pcx_reset_sync stay out of
# the chains because their data comes from another clock domain. Both
# synchronizer wrappers name their first stage meta, which marks the scope.
proc flop_scope {name} {
  if {[regexp {^(.*)\.([^.]+)$} $name -> scope leaf]} {
    return [list $scope $leaf]
  }
  return [list "" $name]
}

set synchronizer_scopes {u_clock_switch}
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  lassign [flop_scope [$inst getName]] scope leaf
  if {[regexp {^meta(_reg)?(\$|$)} $leaf]} {
    lappend synchronizer_scopes $scope
  }
}
set synchronizer_scopes [lsort -unique $synchronizer_scopes]

# Swap each flop to the scan flop of the same threshold voltage
# SDFHx1 has the same D, CLK and QN as DFFHQN, plus SE and SI. The instance is
# rebuilt under its own name because odb swaps only between equal pin lists.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $master_name -> flavor]} continue
  set name [$inst getName]
  lassign [flop_scope $name] scope leaf
  if {$scope in $synchronizer_scopes} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavor]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Record what stays out of the chains
set report_dir $::env(REPORTS_DIR)
set report [open $report_dir/scan_swap.txt w]
puts $report "scan flops: $swapped"
puts $report "non-scan flops: [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
puts "scan_swap.tcl: $swapped flops swapped to SDFHx1, [llength $kept] synchronizer flops kept"
