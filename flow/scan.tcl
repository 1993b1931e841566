set from_stage 3_grid
source flow/load.tcl

# SCAN FLOP SWAP
# Every flop is replaced by its scan twin under the same name, with the same data, clock and
# output nets and placement group, and the scan enable on the scan_en port. A twin has two more pins, so the database
# can't swap the master in place. The scan inputs stay open until the chains are stitched by
# location after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set group_of {}
foreach group [$block getGroups] {
  foreach member [$group getInsts] {
    dict set group_of [$member getName] $group
  }
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  if {[dict exists $group_of $name]} {
    [dict get $group_of $name] addInst $twin
  }
  incr swapped
}
global_connect

# Anything else that stores a bit and has no twin would stay outside the chains.
set plain {}
foreach inst [$block getInsts] {
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  if {$cell ne "" && [get_property $cell is_sequential] && ![string match SDFH* [[$inst getMaster] getName]]
      && ![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
    lappend plain [$inst getName]
  }
}
puts "scan: $swapped flops swapped, [llength $plain] left without a twin"
if {[llength $plain]} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}

# SAVE
write_db $flow_dir/4_scan.odb
write_def $flow_dir/4_scan.def
