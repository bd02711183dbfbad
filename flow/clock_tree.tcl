# PLACEMENT HELPERS
proc put {inst x y} {
  set dbu $::dbu
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]
        && $x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax]} {
      set site [[$row getSite] getWidth]
      set origin [expr {[$box xMin] + (int($x * $dbu - [$box xMin]) / $site) * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $origin [$box yMin]
      $inst setPlacementStatus PLACED
      return
    }
  }
  error "no row under ($x, $y) for [$inst getName]"
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

# A new clock buffer at (x, y) fed from net, with its own output net; the
# loads given move to that net. The net must not share the cell's name: a
# parasitics reader takes the net's internal node "name:3" for pin 3 of the
# cell and drops the net's wires.
proc clock_buffer {net name master x y {loads {}}} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set out [odb::dbNet_create $::block ${name}_net]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $out
  put $cell $x $y
  return $cell
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# REGIONAL GATES
proc regional_gates {} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]
        && [regexp {g_gate\\\[(\d+)\\\]} [$inst getName] -> index]} {
      dict set gates $index $inst
    }
  }
  if {[dict size $gates] != 13} {
    error "found [dict size $gates] regional gates, expected 13"
  }
  return $gates
}

# Region entries as the trunk leaves them: the clock pin of a slice or packer
# gate, and the input of the tap in front of a bank gate or of the ungated
# sinks. Delay cells go in front of an entry.
proc region_entries {} {
  set entries {}
  set free_tap [$::block findInst clk_core_tap_free]
  if {$free_tap eq "NULL"} {
    error "no ungated clock tap"
  }
  dict set entries free [$free_tap findITerm A]
  dict for {index gate} [regional_gates] {
    if {$index <= 4} {
      dict set entries $index [$gate findITerm CLK]
      continue
    }
    set tap [$::block findInst clk_core_tap_$index]
    if {$tap eq "NULL"} {
      error "no clock tap in front of gate $index"
    }
    dict set entries $index [$tap findITerm A]
  }
  return $entries
}

# SINKS
# Clock pins of flops, latches and SRAMs, found by walking through the tree's
# buffers, inverters and gates from a net.
proc region_sinks {net} {
  set sinks {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend todo [output_net $inst Y]
      } elseif {[string match ICG* $master]} {
        lappend todo [output_net $inst GCLK]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc entry_sinks {entries} {
  set sinks {}
  dict for {name entry} $entries {
    set cell [$entry getInst]
    set out [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
    dict set sinks $name [region_sinks [output_net $cell $out]]
  }
  return $sinks
}

# Falling-edge flops are measured from the falling edge of the clock.
proc sink_latency {name period} {
  set pin [get_pins $name]
  if {[regexp {^(SDFL|DFFL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    return [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
  }
  return [get_property $pin arrival_max_rise]
}

proc region_mean {sinks} {
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [sink_latency $sink 680.0]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# BALANCE STEP
# One delay cell more or less in front of each region whose mean insertion is
# off the target by more than the tolerance: an HB4 cell (about 70 ps) for a
# coarse step, BUFx2 for a fine one, and the delay cell next to the entry
# comes out where the region is late by more than three times the tolerance,
# which keeps a fine step from being put in and taken out by turns. Returns
# the number of regions changed.
proc balance_step {entries sinks target tolerance {verbose 0}} {
  set changed 0
  dict for {name entry} $entries {
    set mean [region_mean [dict get $sinks $name]]
    set short [expr {$target - $mean}]
    if {$verbose} {
      puts [format "Region %-5s %5d sinks, mean insertion %.1f ps" $name [llength [dict get $sinks $name]] $mean]
    }
    if {$short < -3 * $tolerance} {
      set driver [[$entry getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match clk_core_delay_* [[$driver getInst] getName]]} {
        continue
      }
      set cell [$driver getInst]
      set feed [[$cell findITerm A] getNet]
      set net [$entry getNet]
      $entry disconnect
      $entry connect $feed
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      incr changed
      continue
    }
    if {$short > 75} {
      set master HB4xp67_ASAP7_75t_L
    } elseif {$short > $tolerance} {
      set master BUFx2_ASAP7_75t_L
    } else {
      continue
    }
    while {[$::block findInst clk_core_delay_$::delay_count] ne "NULL"} {
      incr ::delay_count
    }
    lassign [inst_xy [$entry getInst]] entry_x entry_y
    clock_buffer [$entry getNet] clk_core_delay_$::delay_count $master $entry_x $entry_y [list $entry]
    incr changed
  }
  return $changed
}

# FLAVOUR TRIM
# On a routed block a region's mean insertion is trimmed by moving its clock
# cells between the L, R and SL flavours, which share their layout, so the
# wires and their parasitics stay as extracted. Cells are taken by level from
# the region's entry down: the delay cells, the entry cell, then each level of
# the tree below it, all of one level at once.
proc flavour_master {inst direction} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem flavour]} {
    return ""
  }
  set order [expr {$direction eq "slower" ? {SL L R} : {R L SL}}]
  set next [lindex $order [expr {[lsearch $order $flavour] + 1}]]
  if {$next eq ""} {
    return ""
  }
  return $stem$next
}

proc region_levels {entry} {
  set levels {}
  set driver [[$entry getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clk_core_delay_* [[$driver getInst] getName]]} {
    set levels [linsert $levels 0 [list [$driver getInst]]]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set level [list [$entry getInst]]
  while {[llength $level]} {
    lappend levels $level
    set next {}
    foreach inst $level {
      set out [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
      foreach iterm [input_iterms [output_net $inst $out]] {
        set load [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$load getMaster] getName]]} {
          lappend next $load
        }
      }
    }
    set level $next
  }
  return $levels
}

proc swap_level {level direction} {
  set swapped {}
  foreach inst $level {
    set master [flavour_master $inst $direction]
    if {$master ne ""} {
      lappend swapped $inst [[$inst getMaster] getName]
      $inst swapMaster [$::db findMaster $master]
    }
  }
  return $swapped
}

proc trim_region {name entry sinks target tolerance} {
  set levels [region_levels $entry]
  set mean [region_mean $sinks]
  set start $mean
  set swaps 0
  foreach level $levels {
    if {abs($mean - $target) <= $tolerance} {
      break
    }
    set direction [expr {$mean < $target ? "slower" : "faster"}]
    while {abs($mean - $target) > $tolerance} {
      set swapped [swap_level $level $direction]
      if {![llength $swapped]} {
        break
      }
      set trial [region_mean $sinks]
      if {abs($trial - $target) >= abs($mean - $target)} {
        foreach {inst master} $swapped {
          $inst swapMaster [$::db findMaster $master]
        }
        break
      }
      set mean $trial
      incr swaps [expr {[llength $swapped] / 2}]
      if {($mean < $target) != ($direction eq "slower")} {
        break
      }
    }
  }
  puts [format "Region %-5s %5d sinks, mean insertion %.1f ps, trimmed to %.1f ps with %d flavour swaps" \
    $name [llength $sinks] $start $mean $swaps]
}
