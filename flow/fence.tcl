# Cells added after placement join the lane fence that they sit in or whose cells they drive, so that legalization
# keeps them beside their loads instead of pushing them out of the exclusive region.
proc join_fences {before} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set group ""
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 region_group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set group $region_group
      }
    }
    if {$group eq ""} {
      set groups {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach other [$net getITerms] {
          set other_group [[$other getInst] getGroup]
          if {$other_group ne "NULL"} {
            dict set groups [$other_group getName] $other_group
          }
        }
      }
      if {[dict size $groups] == 1} {
        set group [lindex [dict values $groups] 0]
      }
    }
    if {$group ne ""} {
      $group addInst $inst
      incr joined
    }
  }
  return $joined
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}
