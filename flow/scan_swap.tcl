# Scan flop swap

source flow/settings.tcl
load_stage 2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_en [$scan_en_port getNet]

# Put a new master in place of an instance, keeping its name and nets
# swapMaster refuses masters with more pins, so the instance is built again.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set twin [odb::dbInst_create $block $master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  [$twin findITerm SE] connect $::scan_en

  # Loop SI back from the flop's own QN until the chains are stitched, so no endpoint is left open
  set qn [[$twin findITerm QN] getNet]
  if {$qn eq "NULL"} {
    set qn [odb::dbNet_create $block "${name}__qn"]
    [$twin findITerm QN] connect $qn
  }
  [$twin findITerm SI] connect $qn
}

# Swap each plain flop for the scan flop of the same drive and flavor
# The scan flop has QN only, like the plain one, so the logic is unchanged.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind flavor] || ![dict exists $scan_flop_map $kind]} {
    if {![string match SDFH* $master]} {
      lappend refused "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_map $kind]$flavor]
  if {$twin eq "NULL"} {
    lappend refused "[$inst getName] ($master)"
    continue
  }
  replace_master $inst $twin
  incr swapped
}

if {[llength $refused]} {
  puts "scan_swap: [llength $refused] flops have no scan twin:"
  foreach name [lrange $refused 0 19] {
    puts "  $name"
  }
  error "scan_swap: flops without a scan twin"
}
puts "scan_swap: $swapped flops swapped, SE on [$scan_en getName], SI on its own QN until stitching"

# Reconnect supply pins of the new masters
global_connect

save_stage 3_scan.odb
