# SPARE CELLS
# The clusters go into the free sites of the legal level while every other
# cell is held, so that they displace no logic that placement and repair
# put. Placed ahead of repair, they moved the engine's port timing by 10 to
# 15 ps. They are then fixed, and every spare but the flop is dont-touch;
# the flop stays free, because the tree builder stops on a dont-touch flop.

# Instances of a cluster, in the order in which they stand in their row:
# the tie cell in the middle, so that its net is short both ways.
proc spare_members {} {
  set members {}
  foreach {name master} $::spare_cells {
    lappend members [list $name $master]
  }
  lassign $::spare_tie tie_name tie_master
  set middle [expr {[llength $members] / 2}]
  linsert $members $middle [list $tie_name $tie_master]
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "spares: no cell $name in the libraries"
  }
  return $master
}

proc spare_cluster_width {} {
  set width 0
  foreach member [spare_members] {
    incr width [[spare_master [lindex $member 1]] getWidth]
  }
  return $width
}

# AREA BY QUERY
# Boxes, in database units, where no spare may stand: every hardened block
# or SRAM grown by spare_halo, and every hard placement blockage (the
# notch of the top).
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::spare_halo]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The hardened blocks of the level: {name index x1 y1 x2 y2}, in database
# units, with the index from the name's g_engine[N] where it has one.
proc spare_blocks {} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set index ""
    regexp {g_engine\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    set box [$inst getBBox]
    lappend blocks [list [$inst getName] $index [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $blocks
}

# The y of the inner corner of the top's L, recorded by its floorplan.
proc spare_notch_y {} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] notch_y]
  if {$property eq "NULL"} {
    fail "spares: the floorplan recorded no notch_y"
  }
  ord::microns_to_dbu [$property getValue]
}

# A region's box {x1 y1 x2 y2} in database units.
#   core    the core's box; rows and keep-outs leave the SRAMs out
#   corner  from the core's south-west corner to the column's east edge
#           and the notch
#   strip   over the short arm's engines, from their north edge to the notch
#   gap     between the notch and the lowest column engine
#   chAB    between column engines eA and eB
# The column engines stand on the core's west edge, the short arm's on its
# south edge.
proc spare_region_box {region} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $::spare_halo]
  if {$region eq "core"} {
    return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  }
  set column {}
  set arm {}
  foreach entry [spare_blocks] {
    lassign $entry name index x1 y1 x2 y2
    if {$x1 == [$core xMin]} {
      lappend column $entry
    } elseif {$y1 == [$core yMin]} {
      lappend arm $entry
    }
  }
  if {![llength $column] || ![llength $arm]} {
    fail "spares: region $region needs engines in a column and an arm, found [llength $column] and [llength $arm]"
  }
  set column [lsort -integer -index 3 $column]
  set column_x2 [tcl::mathfunc::max {*}[lmap entry $column {lindex $entry 4}]]
  set notch_y [spare_notch_y]
  switch -regexp -matchvar match -- $region {
    {^corner$} {
      return [list [$core xMin] [$core yMin] $column_x2 $notch_y]
    }
    {^strip$} {
      set x1 [tcl::mathfunc::min {*}[lmap entry $arm {lindex $entry 2}]]
      set y1 [tcl::mathfunc::max {*}[lmap entry $arm {lindex $entry 5}]]
      return [list $x1 [expr {$y1 + $halo}] [$core xMax] $notch_y]
    }
    {^gap$} {
      return [list [$core xMin] $notch_y $column_x2 [expr {[lindex $column 0 3] - $halo}]]
    }
    {^ch([0-9])([0-9])$} {
      lassign $match - low high
      for {set i 1} {$i < [llength $column]} {incr i} {
        if {[lindex $column $i-1 1] eq $low && [lindex $column $i 1] eq $high} {
          return [list [$core xMin] [expr {[lindex $column $i-1 5] + $halo}] \
            $column_x2 [expr {[lindex $column $i 3] - $halo}]]
        }
      }
      fail "spares: no channel between column engines e$low and e$high"
    }
  }
  fail "spares: unknown region $region"
}

# The free stretches of a row within x1 to x2: {x1 x2} pairs in database
# units, on the row's site grid, outside every keep-out.
proc row_stretches {row x1 x2 keepouts} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set free [list [list [expr {max($x1, [$box xMin])}] [expr {min($x2, [$box xMax])}]]]
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    if {$ky2 <= [$box yMin] || $ky1 >= [$box yMax]} continue
    set next {}
    foreach stretch $free {
      lassign $stretch a b
      if {$kx2 <= $a || $kx1 >= $b} {
        lappend next $stretch
        continue
      }
      if {$kx1 > $a} {
        lappend next [list $a $kx1]
      }
      if {$kx2 < $b} {
        lappend next [list $kx2 $b]
      }
    }
    set free $next
  }
  # Onto the site grid, inwards.
  set snapped {}
  foreach stretch $free {
    lassign $stretch a b
    set a [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
    set b [expr {$origin + (($b - $origin) / $site) * $site}]
    if {$b > $a} {
      lappend snapped [list $a $b]
    }
  }
  return $snapped
}

# The row nearest a height whose free stretches within x1 to x2 take count
# clusters, with the stretches that are wide enough for one.
proc spare_row {y x1 x2 y1 y2 count width keepouts} {
  set candidates {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y1 || [$box yMax] > $y2} continue
    lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set stretches {}
    set room 0
    foreach stretch [row_stretches $row $x1 $x2 $keepouts] {
      lassign $stretch a b
      if {$b - $a >= $width} {
        lappend stretches $stretch
        incr room [expr {($b - $a) / $width}]
      }
    }
    if {$room >= $count} {
      return [list $row $stretches]
    }
  }
  fail "spares: no row near y [ord::dbu_to_microns $y] um has room for $count clusters"
}

# The start of each of count clusters spread evenly along the stretches,
# each in the middle of its share and inside its stretch.
proc spread_starts {stretches count width site origin} {
  set total 0
  foreach stretch $stretches {
    lassign $stretch a b
    incr total [expr {$b - $a}]
  }
  set starts {}
  for {set i 0} {$i < $count} {incr i} {
    set at [expr {($i + 0.5) * $total / $count}]
    foreach stretch $stretches {
      lassign $stretch a b
      if {$at <= $b - $a} break
      set at [expr {$at - ($b - $a)}]
    }
    set start [expr {$a + $at - $width / 2.0}]
    set start [expr {min(max($start, $a), $b - $width)}]
    lappend starts [expr {$origin + round(($start - $origin) / double($site)) * $site}]
  }
  return $starts
}

proc place_cluster {cluster row x} {
  set block [ord::get_db_block]
  set net_name ${::spare_prefix}_${cluster}_tie_net
  if {[$block findNet $net_name] ne "NULL"} {
    fail "spares: net $net_name exists already"
  }
  set net [odb::dbNet_create $block $net_name]
  set y [[$row getBBox] yMin]
  set tie_name [lindex $::spare_tie 0]
  foreach member [spare_members] {
    lassign $member name master_name
    set inst_name ${::spare_prefix}_${cluster}_$name
    if {[$block findInst $inst_name] ne "NULL"} {
      fail "spares: instance $inst_name exists already"
    }
    set master [spare_master $master_name]
    set inst [odb::dbInst_create $block $master $inst_name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$name eq $tie_name ? [$mterm getIoType] eq "OUTPUT" : [$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$name ne "flop"} {
      $inst setDoNotTouch 1
    }
    dict set ::spare_sites $inst_name [list $x $y]
    incr x [$master getWidth]
  }
  $net setDoNotTouch 1
}

proc place_spares {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  put_spares
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  fix_spares
}

# Each cluster at the point of its region's grid, PLACED, for the legalizer.
proc put_spares {} {
  set ::spare_sites {}
  set width [spare_cluster_width]
  set keepouts [spare_keepouts]
  set clusters 0
  foreach {region grid} $::spare_regions {
    lassign $grid columns rows
    lassign [spare_region_box $region] x1 y1 x2 y2
    for {set j 0} {$j < $rows} {incr j} {
      set y [expr {$y1 + int(($j + 0.5) * ($y2 - $y1) / $rows)}]
      lassign [spare_row $y $x1 $x2 $y1 $y2 $columns $width $keepouts] row stretches
      set site [[$row getSite] getWidth]
      set starts [spread_starts $stretches $columns $width $site [[$row getBBox] xMin]]
      for {set i 0} {$i < $columns} {incr i} {
        place_cluster ${region}_$j$i $row [lindex $starts $i]
        incr clusters
      }
    }
    puts [format "spares: %s, %d x %d clusters in %.1f %.1f %.1f %.1f um" $region $columns $rows \
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
  }
  puts "spares: $clusters clusters, [dict size $::spare_sites] cells placed"
}

# All spare instances of the level, by name.
proc spare_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${::spare_prefix}_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Once the spares are legal: every spare is fixed, and the report gives how
# far the legalizer moved them from their sites.
proc fix_spares {} {
  set moved 0
  set farthest 0
  foreach inst [spare_insts] {
    $inst setPlacementStatus FIRM
    if {[info exists ::spare_sites] && [dict exists $::spare_sites [$inst getName]]} {
      lassign [dict get $::spare_sites [$inst getName]] x y
      lassign [$inst getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance} {
        incr moved
        set farthest [expr {max($farthest, $distance)}]
      }
    }
  }
  puts [format "spares: %d fixed, %d moved by the legalizer, at most %.3f um" [llength [spare_insts]] \
    $moved [ord::dbu_to_microns $farthest]]
  check_spares
}

# The plan against the layout: every cluster of every region is there with
# each of its cells, fixed, dont-touch but for the flop, every input on the
# cluster's tie net, every output open, and no other instance bears the
# prefix.
proc check_spares {} {
  set block [ord::get_db_block]
  set expected 0
  set problems {}
  set tie_name [lindex $::spare_tie 0]
  foreach {region grid} $::spare_regions {
    lassign $grid columns rows
    for {set j 0} {$j < $rows} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set cluster ${region}_$j$i
        set net [$block findNet ${::spare_prefix}_${cluster}_tie_net]
        foreach member [spare_members] {
          lassign $member name master
          set inst_name ${::spare_prefix}_${cluster}_$name
          incr expected
          set inst [$block findInst $inst_name]
          if {$inst eq "NULL"} {
            lappend problems "$inst_name is missing"
            continue
          }
          if {[[$inst getMaster] getName] ne $master} {
            lappend problems "$inst_name is [[$inst getMaster] getName], not $master"
          }
          if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend problems "$inst_name is [$inst getPlacementStatus], not fixed"
          }
          if {[$inst isDoNotTouch] != ($name ne "flop")} {
            lappend problems "$inst_name is [expr {[$inst isDoNotTouch] ? {} : {not }}]dont-touch"
          }
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set tied [expr {$net ne "NULL" && [$iterm getNet] eq $net}]
            set output [expr {[$mterm getIoType] eq "OUTPUT"}]
            if {$name eq $tie_name ? !$tied : ($output ? [$iterm getNet] ne "NULL" : !$tied)} {
              lappend problems "$inst_name/[$mterm getName] is not as planned"
            }
          }
        }
      }
    }
  }
  set found [llength [spare_insts]]
  if {$found != $expected} {
    lappend problems "$found instances bear the prefix ${::spare_prefix}_, the plan has $expected"
  }
  if {[llength $problems]} {
    puts [join [lrange $problems 0 19] \n]
    fail "spares: [llength $problems] departures from the plan"
  }
  puts "spares: $expected cells as planned"
}
