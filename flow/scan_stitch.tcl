# Orders instances in bands across y, west to east and back, so that each link is short.
proc snake {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# The clock gate behind a register's clock pin, or the clock port where no gate stands between.
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Snake order, with the registers of each clock gate kept together. A link from one gated branch to
# another sees the skew between the branches and the derates on both, with no common path to take
# back, and most such links missed hold by a few picoseconds. Links within a branch need no padding.
proc gated_snake {insts band} {
  set position {}
  set index 0
  foreach inst [snake $insts $band] {
    dict set position $inst [incr index]
  }
  set groups {}
  foreach inst $insts {
    dict lappend groups [clock_gate [$inst findITerm CLK]] $inst
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [dict get $position $inst]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] [snake $members $band]]
  }
  set order {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend order {*}[lindex $item 1]
  }
  return $order
}

set block [ord::get_db_block]
set band [ord::microns_to_dbu 4.32]
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {[regexp {^rx_clk\[(\d+)\]$} $port -> lane]} {
    dict lappend domains $lane $inst
  } elseif {$port eq "tx_clk"} {
    dict lappend domains 16 $inst
  } elseif {$port eq "ring_clk"} {
    dict lappend domains 17 $inst
  } elseif {$port eq "core_clk"} {
    dict lappend domains core $inst
  } else {
    puts "ERROR SCAN: [$inst getName] has no clock port ($port)"
    exit 1
  }
}

# CORE CHAINS
# Core registers are cut into slices across the strip, west to east, one chain a slice.
lassign $core_chains first_core last_core
set core_flops {}
foreach inst [dict get $domains core] {
  lappend core_flops [list [lindex [centre $inst] 0] $inst]
}
set core_flops [lsort -integer -index 0 $core_flops]
dict unset domains core

if {$scan_plan eq "domains"} {
  set slices [expr {$last_core - $first_core + 1}]
  set count [llength $core_flops]
  for {set slice 0} {$slice < $slices} {incr slice} {
    set from [expr {$slice * $count / $slices}]
    set to [expr {($slice + 1) * $count / $slices - 1}]
    set insts {}
    foreach item [lrange $core_flops $from $to] {
      lappend insts [lindex $item 1]
    }
    dict set domains [expr {$first_core + $slice}] [gated_snake $insts $band]
  }
  dict for {chain insts} $domains {
    if {$chain < $first_core} {
      dict set domains $chain [gated_snake $insts $band]
    }
  }
} else {
  # BALANCED CHAINS
  # Every chain takes the same share of all scan flops. A lane, TX or ring chain begins with its
  # own domain's registers and ends on a core slice, through a lockup latch between the two. The
  # core slices follow the chains' order along the strip, so a mixed chain's slice lies nearest its
  # own segment: the heads west of the middle, half the core chains, the heads in the middle, the
  # other core chains, then the heads east of the middle.
  set total [llength $core_flops]
  dict for {chain insts} $domains {
    incr total [llength $insts]
  }
  set core [$block getCoreArea]
  set west [expr {[$core xMin] + [$core dx] / 3}]
  set east [expr {[$core xMax] - [$core dx] / 3}]
  set heads {west {} middle {} east {}}
  dict for {chain insts} $domains {
    set x 0.0
    foreach inst $insts {
      set x [expr {$x + [lindex [centre $inst] 0]}]
    }
    set x [expr {$x / [llength $insts]}]
    set side [expr {$x < $west ? "west" : $x > $east ? "east" : "middle"}]
    dict lappend heads $side [list $x $chain]
  }
  set order {}
  foreach side {west middle east} {
    set sorted {}
    foreach item [lsort -real -index 0 [dict get $heads $side]] {
      lappend sorted [lindex $item 1]
    }
    dict set heads $side $sorted
  }
  set core_only {}
  for {set chain $first_core} {$chain <= $last_core} {incr chain} {
    lappend core_only $chain
  }
  set half [expr {[llength $core_only] / 2}]
  set order [concat [dict get $heads west] [lrange $core_only 0 [expr {$half - 1}]] \
    [dict get $heads middle] [lrange $core_only $half end] [dict get $heads east]]

  set used 0
  foreach chain $order {
    set length [expr {$total / $scan_chains + ($chain >= $scan_chains - $total % $scan_chains)}]
    set head {}
    if {[dict exists $domains $chain]} {
      set head [gated_snake [dict get $domains $chain] $band]
    }
    set share [expr {$length - [llength $head]}]
    if {$share < 0} {
      puts "ERROR SCAN: chain $chain has [llength $head] registers in its own domain, more than $length"
      exit 1
    }
    set insts {}
    foreach item [lrange $core_flops $used [expr {$used + $share - 1}]] {
      lappend insts [lindex $item 1]
    }
    incr used $share
    set slice [gated_snake $insts $band]
    if {[llength $head] > 0 && [llength $slice] > 0} {
      dict set domains $chain [concat $head [list lockup] $slice]
    } else {
      dict set domains $chain [concat $head $slice]
    }
  }
  if {$used != [llength $core_flops]} {
    puts "ERROR SCAN: $used of [llength $core_flops] core registers were given to chains"
    exit 1
  }
}

# STITCHING
set scan_en [[$block findBTerm scan_en] getNet]
set unloaded_removed 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {![dict exists $domains $chain]} {
    puts "ERROR SCAN: chain $chain has no registers"
    exit 1
  }
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  set flops {}
  set previous ""
  foreach inst [dict get $domains $chain] {
    # LOCKUP LATCH
    # The latch is open while the launching clock is low, so the first core register still sees the
    # last head register's old value when the test clock reaches it up to half a period late.
    if {$inst eq "lockup"} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup] scan_lockup_$chain]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
      $latch setPlacementStatus PLACED
      puts "chain $chain: lockup latch on [clock_port [$previous findITerm CLK]] after [$previous getName]"
      continue
    }
    lappend flops $inst
    set previous $inst
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_en
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $net
    }
  }
  # The scan output leaves its tie and takes the last register's QN.
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[llength [$net getBTerms]] > 0} {
    puts "ERROR SCAN: chain $chain ends on a net that already drives a port"
    exit 1
  }
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  puts "chain $chain: [llength $flops] registers"

  # The buffer that held the output low is left driving a net that still bears the port's name,
  # and a netlist written from the layout reads the two as one net with two drivers. The buffer
  # and then its tie are removed, each once it drives nothing.
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [lindex [$tied getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
      break
    }
    set upstream NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set upstream [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tied
    incr unloaded_removed
    set tied $upstream
  }
}
puts "unloaded buffers and ties removed: $unloaded_removed"

# SCAN ENABLE TREE
# Sinks are gathered in snake order into groups, each behind a buffer at its centre, level by level,
# until the port drives no more than one group.
set sinks [$scan_en getITerms]
set level 0
while {[llength $sinks] > $scan_en_fanout} {
  set insts {}
  foreach pin $sinks {
    lappend insts [$pin getInst]
    set pin_of([$pin getInst]) $pin
  }
  set ordered [snake $insts $band]
  set drivers {}
  for {set start 0} {$start < [llength $ordered]} {incr start $scan_en_fanout} {
    set group [lrange $ordered $start [expr {$start + $scan_en_fanout - 1}]]
    set name "scan_enable_tree_${level}_[expr {$start / $scan_en_fanout}]"
    # A buffer and its net must not share a name: a netlist reader stops on it.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}_buffer]
    set branch [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $scan_en
    set x 0
    set y 0
    foreach inst $group {
      lassign [centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      $pin_of($inst) disconnect
      $pin_of($inst) connect $branch
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  array unset pin_of
  puts "scan enable level $level: [llength $drivers] buffers"
  set sinks $drivers
  incr level
}
