# Scan chain stitching

source flow/settings.tcl
source flow/scan_common.tcl
load_stage 4_gplace.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Spare cells, where the layout's settings add them (flow/grades/spares.tcl), are placed now, so
# that their flops join the chains and the scan_en tree below
if {[llength [info procs add_spare_cells]]} {
  add_spare_cells
}

# Sort flops by clock domain and find the synchronizers
set domains [scan_domains]
set first_stages [sync_first_stages [concat {*}[dict values $domains]]]

# Split core flops evenly over the first chains and put pclk flops on their own chain
set strip [expr {16 * $row_height * $dbu}]
set core_flops [serpentine [dict get $domains clk] $strip]
set core_chains [expr {$scan_chain_count - 1}]
set chains [dict create]
set total [llength $core_flops]
for {set k 0} {$k < $core_chains} {incr k} {
  set first [expr {$k * $total / $core_chains}]
  set last [expr {($k + 1) * $total / $core_chains - 1}]
  dict set chains $k [lrange $core_flops $first $last]
}
dict set chains $scan_pclk_chain [serpentine [dict get $domains pclk] $strip]

# Keep synchronizer first stages off the chain ends
dict for {k flops} $chains {
  dict set chains $k [away_from_end $k $flops $first_stages]
}

# Stitch each chain from scan_in[k] to scan_out[k]
set kept {}
set scan_en [[$block findBTerm scan_en] getNet]
set gate_master [$db findMaster $scan_out_gate]
dict for {k flops} [lsort -stride 2 -integer -index 0 $chains] {
  set in_port "scan_in\[$k\]"
  set out_port "scan_out\[$k\]"

  # Buffer scan_in at its pin
  set in_net [[$block findBTerm $in_port] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_port]
    [$block findBTerm $in_port] connect $in_net
  }
  set in_net [add_buffer $in_net [pin_point $in_port] "scan_in_buf_$k"]

  # Gate scan_out with scan_en so that it stays low in functional mode
  set out_net [own_net $out_port]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
  set gated [odb::dbNet_create $block "scan_out_gated_$k"]
  [$gate findITerm A] connect $scan_en
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[pin_point $out_port]
  $gate setPlacementStatus PLACED
  lappend kept $gate $gated

  # Buffer scan_out at its pin
  set out_buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] "scan_out_buf_$k"]
  [$out_buffer findITerm A] connect $gated
  [$out_buffer findITerm Y] connect $out_net
  $out_buffer setLocation {*}[pin_point $out_port]
  $out_buffer setPlacementStatus PLACED
  lappend kept $out_buffer

  # Chain the flops, QN to SI, with repeaters at both ends
  link_chain $k $flops $in_net [pin_point $in_port] [pin_point $out_port] [$gate findITerm B]
}
write_chains $layout_dir/scan_chains.txt $chains

# Build a buffer tree from scan_en to every SE pin
# Each level groups nearby loads under one buffer, so no net drives more than the fanout. The
# tree is kept from repair, which otherwise takes buffers off nets that case analysis holds.
proc buffer_tree {net loads fanout master prefix} {
  set block [ord::get_db_block]
  set level 0
  while {[llength $loads] > $fanout} {
    set insts [lmap iterm $loads {$iterm getInst}]
    set ordered [serpentine $insts [expr {4 * $::row_height * $::dbu}]]
    set next {}
    for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
      set group [lrange $ordered $start [expr {$start + $fanout - 1}]]
      set name "${prefix}_${level}_[llength $next]"
      set buffer [odb::dbInst_create $block $master $name]
      set leaf [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm Y] connect $leaf
      lappend ::kept $buffer $leaf
      set sum_x 0
      set sum_y 0
      foreach inst $group {
        set pin [lindex $loads [lsearch -exact $insts $inst]]
        $pin disconnect
        $pin connect $leaf
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
    }
    puts "scan_stitch: scan_en tree level $level, [llength $next] buffers"
    set loads $next
    incr level
  }
  foreach pin $loads {
    $pin disconnect
    $pin connect $net
  }
}
set se_pins {}
foreach inst $core_flops {
  lappend se_pins [$inst findITerm SE]
}
foreach inst [dict get $domains pclk] {
  lappend se_pins [$inst findITerm SE]
}
buffer_tree $scan_en $se_pins $scan_en_fanout [$db findMaster $scan_en_buffer] scan_en_buf

# Keep the scan cells and their own nets from repair
foreach object $kept {
  $object setDoNotTouch 1
}
puts "scan_stitch: [llength $kept] scan cells and nets kept from repair"

global_connect
save_stage 5_stitch.odb
