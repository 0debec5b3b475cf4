# Region groups for new cells

# Put each ungrouped buffer or inverter whose loads all lie in one region group into that group,
# until none is left. The tree and repair add buffers that join no group, and the legalizer would put
# them outside the region, in the first row past its edge (run P9's record). Logic stays where the
# placer left it: taking it in too overflowed the lane regions (run P10).
proc join_region_groups {} {
  set block [ord::get_db_block]
  if {[llength [$block getGroups]] == 0} {
    return
  }
  set joined 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master getType] ne "CORE"
          || ![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        continue
      }
      set target ""
      set mixed 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set group [[$load getInst] getGroup]
          if {$group eq "NULL" || ($target ne "" && [$group getName] ne [$target getName])} {
            set mixed 1
            break
          }
          set target $group
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
          set mixed 1
        }
      }
      if {!$mixed && $target ne ""} {
        $target addInst $inst
        incr added
      }
    }
    incr joined $added
    if {$added == 0} {
      break
    }
  }
  puts "groups: $joined buffers and inverters joined the region groups of their loads"
}
