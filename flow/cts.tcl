set previous_stage place
source flow/open.tcl
source flow/report.tcl
set folder $build/cts
file mkdir $folder
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers

# UNLOADED BUFFERS
# Scan stitching removes the buffers and ties that it leaves driving nothing. One found here would
# be read as a second driver of a scan output in a netlist written from the layout. Spare cells,
# held by dont_touch, drive nothing until a fix takes them.
set unloaded {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set loaded 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      set loaded 1
    }
  }
  if {!$loaded} {
    lappend unloaded [$inst getName]
  }
}
if {[llength $unloaded] > 0} {
  puts "ERROR CTS: [llength $unloaded] buffers or ties drive nothing: [lrange $unloaded 0 9]"
  exit 1
}

# CLOCK WIRES
# Clock wires are estimated as on the layer where the tree runs, not at the platform's 51 ohm/um,
# which is nearly three times what they get there.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# RX CAPTURE REGISTERS
# Lane data is timed from its clock pin with only 60 ps of minimum input delay, so capture registers
# clocked at the end of a balanced lane tree need delay cells on every input. They and the lane
# buffer's write clock are taken off the lane clock before the tree is built, and get a short branch
# from the pin after it.
set capture_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^u_rx_lane\\\[(\d+)\\\]\.u_lane\.block_(data|ctrl)_q} [$inst getName] -> lane]} {
    set clock_pin [$inst findITerm CLK]
  } elseif {[regexp {^u_rx_lane\\\[(\d+)\\\]\.u_lane\.u_buffer\.u_macro$} [$inst getName] -> lane]} {
    set clock_pin [$inst findITerm wclk]
  } else {
    continue
  }
  dict lappend capture_pins $lane $clock_pin
  $clock_pin disconnect
}
if {[dict size $capture_pins] != 16} {
  puts "ERROR CTS: capture registers found for [dict size $capture_pins] lanes, not 16"
  exit 1
}

# MACRO CLOCK PINS
# Each macro clock pin gets a buffer of its own beside it before the tree is built. The builder then
# balances the buffer like the root of a gated branch, so the macros are clocked with the registers.
# Left as sinks, they would get a tree of their own that clocks them well ahead of the registers,
# and a buffer hung on a branch after the tree loads that branch and skews it once routed. The lane
# buffers' write clocks, taken off above, are left to the capture branches.
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![get_property $pin is_clock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name macro_clock -net_name macro_clock
  }
}
detailed_placement

# CLOCK TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none {*}$clock_tree_options
estimate_parasitics -placement

# SMALL CLOCKS
# The builder may leave a clock of few registers without a tree, with its port driving every clock
# pin. Such a clock gets one buffer at its root.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {[llength [$net getITerms]] > 1} {
      insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name clock_root -net_name clock_root
      puts "[get_name $clock] had no tree and gets a root buffer"
    }
  }
}

# RX CAPTURE BRANCHES
# A buffer at the lane's clock pin drives the branch, so that the pin's own wire stays as the tree
# had it. The capture registers run up the lane's slot from the pins to the lane buffer, so they are
# cut into groups along it, each with a buffer at its centre. With two levels against the three or
# four of the tree, the branch clocks them about 40 ps ahead of the rest of the lane. The lane
# buffer's write clock hangs on the branch's root, a little ahead of the capture registers, because
# the macro asks 50 ps of hold on its write data.
set capture_master [[ord::get_db] findMaster $capture_clock_buffer]
set core_bottom [[$block getCoreArea] yMin]
dict for {lane pins} $capture_pins {
  set port [$block findBTerm "rx_clk\[$lane\]"]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set root [odb::dbInst_create $block $capture_master rx_capture_root_$lane]
  $root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $core_bottom
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block rx_capture_clock_$lane]
  $root_net setSigType CLOCK
  [$root findITerm A] connect [$port getNet]
  [$root findITerm Y] connect $root_net

  set located {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    if {[[$pin getInst] isBlock]} {
      $pin connect $root_net
    } else {
      lappend located [list $pin $x $y]
    }
  }
  set located [lsort -integer -index 2 $located]
  set groups [expr {int(ceil(double([llength $located]) / $capture_group_size))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $located [expr {$group * [llength $located] / $groups}] \
      [expr {($group + 1) * [llength $located] / $groups - 1}]]
    set x 0
    set y 0
    foreach member $members {
      set x [expr {$x + [lindex $member 1] / [llength $members]}]
      set y [expr {$y + [lindex $member 2] / [llength $members]}]
    }
    set buffer [odb::dbInst_create $block $capture_master rx_capture_buffer_${lane}_$group]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block rx_capture_clock_${lane}_$group]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $branch
    foreach member $members {
      [lindex $member 0] connect $branch
    }
  }
}
global_connect
detailed_placement

# PROPAGATED CLOCKS
# The constraints are read again with the tree in place, so that port budgets count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage $folder/reports_tree

# REPAIR
# Delay cells are freed for hold repair alone, where one takes the place of a chain of buffers.
set existing [instance_names]
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
keep_for_hold_repair [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage $folder/reports
report_hold_cells $existing $folder/reports/hold_cells.txt
report_clock_latency -corner slow -digits 1 > $folder/reports/clock_latency_slow.txt
report_clock_latency -corner fast -digits 1 > $folder/reports/clock_latency_fast.txt
report_clock_skew -corner slow -digits 1 > $folder/reports/clock_skew_slow.txt

write_db $folder/$design.odb
write_def $folder/$design.def
write_verilog $folder/$design.v
