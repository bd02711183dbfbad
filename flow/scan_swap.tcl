proc scan_twin {master} {
  if {[regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $master -> edge drive library]} {
    return SDF$edge${drive}_$library
  }
  return ""
}

# The platform's scan_replace crashes on this kit, so each flop is rebuilt by
# hand under its own name. SI stays open until the chains are stitched after
# the first global placement.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "no scan_en net to hold the scan enables"
  }

  set swapped 0
  set unswapped {}
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    set twin [scan_twin [$old_master getName]]
    if {$twin eq ""} {
      if {[string match DFF* [$old_master getName]]} {
        dict incr unswapped [$old_master getName]
      }
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "scan twin $twin of [$old_master getName] is not in the libraries"
    }

    set name [$inst getName]
    $inst rename "${name}__unswapped"
    set flop [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set new_iterm [$flop findITerm $pin]
      if {$new_iterm eq "NULL"} {
        error "$twin has no pin $pin of [$old_master getName]"
      }
      $iterm disconnect
      $new_iterm connect $net
    }
    odb::dbInst_destroy $inst
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }

  puts "Scan swap: $swapped flops replaced by scan flops"
  dict for {master count} $unswapped {
    puts "Scan swap: $count $master have no scan twin and stay outside the chains"
  }
}
