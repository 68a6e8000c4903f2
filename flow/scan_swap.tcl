set previous_stage pdn
source flow/open.tcl

# SCAN FLOPS
# Every rising-edge flop becomes an SDFH of the same drive and threshold, whose SE and SI join at
# stitching. Synchronizer stages keep their plain flops and stay out of the chains.
set block [ord::get_db_block]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> kind threshold]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept [$inst getName]
    continue
  }
  # The scan flop has two more pins, so it replaces the old instance under the same name.
  set scan_master [[ord::get_db] findMaster "[dict get $scan_swap $kind]_ASAP7_75t_$threshold"]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan flops: $swapped swapped, [llength $kept] synchronizer flops kept"

set other {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && [lsearch -exact $kept [$inst getName]] < 0} {
    lappend other "[$inst getName] ($master)"
  }
}
puts "other flops and latches, outside the chains: [llength $other]"
foreach line $other {
  puts "  $line"
}

file mkdir $build/scan_swap
write_db $build/scan_swap/$design.odb
write_def $build/scan_swap/$design.def
