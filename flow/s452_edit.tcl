# The start is S45 1.1's final database, which the make target has checked against its release.
set ::clock_tree_built 1
set previous_stage final
source flow/open.tcl
set folder $::env(ECO_DIR)
file mkdir $folder
set block [ord::get_db_block]
set spare_list [expr {[info exists ::env(ECO_SPARE_LIST)] ? $::env(ECO_SPARE_LIST) : $eco_spare_list}]

proc eco_error {message} {
  puts "ERROR S45 1.2 ECO: $message"
  exit 1
}

proc to_microns {dbu} {
  global block
  return [expr {$dbu / double([$block getDbUnitsPerMicron])}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [to_microns [expr {hypot($ax - $bx, $ay - $by)}]]
}

proc find_iterm {name} {
  global block
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    eco_error "no instance [string range $name 0 [expr {$slash - 1}]]"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    eco_error "no pin $name"
  }
  return $iterm
}

# LIST
set gates [dict create]
set gate_order {}
set moves {}
set channel [open $spare_list]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  switch -- [lindex $words 0] {
    gate {
      lassign $words - name kind cluster
      if {[dict exists $gates $name]} {
        eco_error "gate $name is listed twice"
      }
      set inputs {}
      foreach pair [lrange $words 4 end] {
        lassign [split $pair =] pin source
        lappend inputs $pin $source
      }
      dict set gates $name [dict create kind $kind cluster $cluster inputs $inputs]
      lappend gate_order $name
    }
    move {
      lappend moves [lindex $words 1] [lindex $words 2]
    }
    default {
      eco_error "unknown line in $spare_list: $line"
    }
  }
}
close $channel

# SPARES
# Each gate takes the first free spare of its kind in its cluster. A spare is free while every input
# is on the cluster's tie net and the output drives nothing.
proc is_free {inst tie} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] ne $tie} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set claimed [dict create]
foreach name $gate_order {
  set kind [dict get $gates $name kind]
  set cluster [dict get $gates $name cluster]
  set tie [$block findNet spare_${cluster}_low]
  if {$tie eq "NULL"} {
    eco_error "no spare cluster $cluster"
  }
  set wanted 0
  foreach other $gate_order {
    if {[dict get $gates $other kind] eq $kind && [dict get $gates $other cluster] eq $cluster} {
      incr wanted
    }
  }
  set free 0
  set pick ""
  foreach inst [$block getInsts] {
    if {![string match spare_${cluster}_${kind}_* [$inst getName]]} {
      continue
    }
    if {[is_free $inst $tie]} {
      incr free
      if {$pick eq "" && ![dict exists $claimed [$inst getName]]} {
        set pick $inst
      }
    }
  }
  if {$pick eq ""} {
    eco_error "shortfall of $kind in spare cluster $cluster: $wanted wanted, $free free (gate $name)"
  }
  dict set claimed [$pick getName] $name
  dict set gates $name inst $pick
}

# SOURCES
proc source_net {source} {
  global gates block
  if {[dict exists $gates $source]} {
    return [dict get $gates $source net]
  }
  set iterm [find_iterm $source]
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    eco_error "$source is not a driven output"
  }
  return [$iterm getNet]
}

proc source_inst {source} {
  global gates
  if {[dict exists $gates $source]} {
    return [dict get $gates $source inst]
  }
  return [[find_iterm $source] getInst]
}

# EDITS
# Spares are held by dont_touch against the resizer, which also refuses a new connection, so each
# one is released for its edit and held again.
set touched [dict create]
set report [open $folder/spares_used.txt w]
puts $report "gate kind cluster spare x y source_or_load distance_um"
foreach name $gate_order {
  set inst [dict get $gates $name inst]
  set tie [$block findNet spare_[dict get $gates $name cluster]_low]
  set net [odb::dbNet_create $block eco_s452_$name]
  if {$net eq "NULL"} {
    eco_error "net eco_s452_$name exists"
  }
  dict set gates $name net $net
  dict set touched [$net getName] 1
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect $net
  foreach {pin source} [dict get $gates $name inputs] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      eco_error "[$inst getName] has no input $pin"
    }
    set from [source_net $source]
    $iterm disconnect
    $iterm connect $from
    dict set touched [$from getName] 1
    dict set touched [$tie getName] 1
    set reach [distance $inst [source_inst $source]]
    if {$reach > $spare_reach} {
      eco_error [format "%s (%s) is %.1f um from its source %s, beyond the reach of %.0f um" \
        [$inst getName] $name $reach $source $spare_reach]
    }
    lassign [centre $inst] x y
    puts $report [format "%s %s %s %s %.2f %.2f %s %.1f" $name [dict get $gates $name kind] \
      [dict get $gates $name cluster] [$inst getName] [to_microns $x] [to_microns $y] $source $reach]
  }
  if {[llength [dict get $gates $name inputs]] == 0} {
    lassign [centre $inst] x y
    puts $report [format "%s %s %s %s %.2f %.2f - -" $name [dict get $gates $name kind] \
      [dict get $gates $name cluster] [$inst getName] [to_microns $x] [to_microns $y]]
  }
  $inst setDoNotTouch 1
}

foreach {pin name} $moves {
  if {![dict exists $gates $name]} {
    eco_error "move of $pin names no gate $name"
  }
  set iterm [find_iterm $pin]
  if {![$iterm isInputSignal]} {
    eco_error "$pin is not an input"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
  }
  $iterm disconnect
  $iterm connect [dict get $gates $name net]
  set inst [dict get $gates $name inst]
  set reach [distance $inst [$iterm getInst]]
  if {$reach > $spare_reach} {
    eco_error [format "%s (%s) is %.1f um from its load %s, beyond the reach of %.0f um" \
      [$inst getName] $name $reach $pin $spare_reach]
  }
  lassign [centre $inst] x y
  puts $report [format "%s %s %s %s %.2f %.2f %s %.1f" $name [dict get $gates $name kind] \
    [dict get $gates $name cluster] [$inst getName] [to_microns $x] [to_microns $y] $pin $reach]
}
close $report

# TOUCHED NETS
# Every net that gained or lost a pin loses its wires and is routed again. No other wire changes.
set channel [open $folder/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
}
close $channel
puts "s452 eco: [llength $gate_order] spares used, [expr {[llength $moves] / 2}] pins moved, [dict size $touched] nets to route"
write_def $folder/patched.def
