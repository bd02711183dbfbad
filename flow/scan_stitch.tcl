set scan_chain_count 16
set lockup_masters {rise DLLx1_ASAP7_75t_L fall DHLx1_ASAP7_75t_L}
set scan_serpentine_step 1.08 ;# four rows to a pass of the serpentine

# CLOCK TREES
# A flop's tree is the regional gate or root mux at the head of its clock net,
# found through any buffers and inverters on the way.
proc clock_tree_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "none"}]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock net of [$inst getName] is deeper than 32 buffers"
}

proc is_sync_first_stage {name} {
  return [regexp {_sync\.meta(\\\[\d+\\\])?\$} $name]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Sorts {inst x y} north to south in bands of one serpentine step, running
# west to east and back in turn.
proc serpentine {items step} {
  set banded {}
  foreach item $items {
    lassign $item inst x y
    set band [expr {int(floor(-$y / $step))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend banded [list $band $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Splits a list sorted by x into count stripes whose sizes differ by at most
# one; the larger ones start at stripe offset.
proc stripes {items count offset} {
  set total [llength $items]
  set base [expr {$total / $count}]
  set extra [expr {$total % $count}]
  set result {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set size $base
    if {($index - $offset + $count) % $count < $extra} {
      incr size
    }
    lappend result [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return [list $result $extra]
}

proc scan_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no Q or QN"
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set iterm [scan_output $inst]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc stitch_scan_chains {chain_file} {
  global scan_chain_count lockup_masters scan_serpentine_step
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # FLOPS BY EDGE AND TREE
  set flops {fall {} rise {}}
  set tree_of {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])} $master -> edge]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "scan input of [$inst getName] is already connected"
    }
    set edge [expr {$edge eq "L" ? "fall" : "rise"}]
    lassign [inst_centre $inst] x y
    dict lappend flops $edge [list $inst $x $y]
    dict set tree_of $inst [clock_tree_of $inst]
  }
  set tree_sizes {}
  dict for {inst tree} $tree_of {
    dict incr tree_sizes $tree
  }
  dict for {tree size} $tree_sizes {
    puts "Scan: $size flops on the tree of $tree"
  }

  # STRIPES
  # Each chain takes a stripe of falling-edge flops and then one of rising-edge
  # flops, both west to east in the same order, so that the chains keep to
  # their part of the die. The spare flops of the two kinds go to different
  # chains, so no chain is longer than another by more than one.
  set fall_items [lsort -real -index 1 [dict get $flops fall]]
  set rise_items [lsort -real -index 1 [dict get $flops rise]]
  if {[llength $fall_items] < $scan_chain_count} {
    error "only [llength $fall_items] falling-edge flops for $scan_chain_count chain heads"
  }
  lassign [stripes $fall_items $scan_chain_count 0] fall_stripes fall_extra
  lassign [stripes $rise_items $scan_chain_count $fall_extra] rise_stripes rise_extra

  # ORDER
  # Inside a stripe the flops are grouped by clock tree, the tree that the
  # previous group ended on first, and each group runs as a serpentine.
  set chains {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order {}
    set last_tree ""
    foreach stripe [list [lindex $fall_stripes $chain] [lindex $rise_stripes $chain]] {
      set groups {}
      foreach item $stripe {
        dict lappend groups [dict get $tree_of [lindex $item 0]] $item
      }
      set trees [lsort -dictionary [dict keys $groups]]
      if {[lsearch -exact $trees $last_tree] >= 0} {
        set trees [linsert [lsearch -all -inline -not -exact $trees $last_tree] 0 $last_tree]
      }
      foreach tree $trees {
        lappend order {*}[serpentine [dict get $groups $tree] $scan_serpentine_step]
        set last_tree $tree
      }
    }

    # A synchronizer's first stage must not stand right before a change of
    # tree, where its output would also feed a lockup latch: it trades places
    # with the flop of the same tree and edge ahead of it.
    for {set index 1} {$index < [llength $order] - 1} {incr index} {
      set flop [lindex $order $index]
      set next [lindex $order [expr {$index + 1}]]
      set before [lindex $order [expr {$index - 1}]]
      if {[is_sync_first_stage [$flop getName]]
          && [dict get $tree_of $next] ne [dict get $tree_of $flop]
          && [dict get $tree_of $before] eq [dict get $tree_of $flop]
          && ![is_sync_first_stage [$before getName]]
          && [string index [[$before getMaster] getName] 3] eq [string index [[$flop getMaster] getName] 3]} {
        set order [lreplace $order [expr {$index - 1}] $index $flop $before]
        puts "Scan: [$flop getName] moved ahead of [$before getName], off the tree boundary"
      }
    }

    # A synchronizer's first stage must not drive scan_out: the nearest other
    # flop of the same edge takes the last place.
    set last [expr {[llength $order] - 1}]
    if {[is_sync_first_stage [[lindex $order $last] getName]]} {
      set edge_of_last [string index [[[lindex $order $last] getMaster] getName] 3]
      for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $order $index]
        if {![is_sync_first_stage [$candidate getName]]
            && [string index [[$candidate getMaster] getName] 3] eq $edge_of_last} {
          set order [lreplace $order $index $index]
          lappend order $candidate
          break
        }
      }
      if {[is_sync_first_stage [[lindex $order end] getName]]} {
        error "chain $chain can only end on a synchronizer's first stage"
      }
    }
    lappend chains $order
  }

  # SCAN OUTPUTS
  # The RTL ties every scan_out low through a buffer. The tie is taken off, and
  # the buffer stays as the port's driver from the last flop.
  set ties {}
  set out_buffers {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "no port scan_out\[$chain\]"
    }
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan_out\[$chain\] is not driven by a buffer"
    }
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          dict set ties [[$iterm getInst] getName] $tie_net
        }
      }
      $input disconnect
    }
    lappend out_buffers $driver
  }
  dict for {name net} $ties {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy $net
      puts "Scan: tie cell $name removed"
    }
  }

  # STITCHING
  # A lockup latch goes between two flops on different trees, clocked by the
  # tree of the flop ahead. It holds the bit over the capturing edge of the flop
  # behind: a latch that is open while the clock is low (DLL) ahead of a
  # rising-edge flop, one open while it is high (DHL) ahead of a falling-edge
  # flop. Skew between the trees is then safe up to half a scan_clk period.
  set lockups 0
  set handle [open $chain_file w]
  puts $handle "chain\tposition\tinstance\tmaster\ttree"
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "no port scan_in\[$chain\]"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $bterm connect $net
    }
    set position 0
    set previous ""
    foreach flop [lindex $chains $chain] {
      set tree [dict get $tree_of $flop]
      if {$previous ne "" && $tree ne [dict get $tree_of $previous]} {
        set edge [expr {[string match SDFL* [[$flop getMaster] getName]] ? "fall" : "rise"}]
        set master [$db findMaster [dict get $lockup_masters $edge]]
        set latch [odb::dbInst_create $block $master "scan_lockup_${chain}_$lockups"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $net
        set location [$previous getLocation]
        $latch setLocation [lindex $location 0] [lindex $location 1]
        $latch setPlacementStatus PLACED
        puts $handle "$chain\t$position\t[$latch getName]\t[$master getName]\t[dict get $tree_of $previous]"
        incr position
        incr lockups
      }
      [$flop findITerm SI] connect $net
      puts $handle "$chain\t$position\t[$flop getName]\t[[$flop getMaster] getName]\t$tree"
      incr position
      set net [output_net $flop]
      set previous $flop
    }
    [[lindex $out_buffers $chain] findITerm A] connect $net
  }
  close $handle

  set lengths {}
  foreach order $chains {
    lappend lengths [llength $order]
  }
  puts "Scan: $scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
}
