# Routing obstructions over every pin of the pool that the router must leave alone: on Metal1 as far
# as a wire would shut the pin in, and on Metal2 over each of its tracks, as far as a via on another net
# would. A pin on a net of the design (the clock and reset of a spare flop) or on one of the open nets
# stays free.
proc pool_obstructions {spares open_nets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set metal1 [$tech findLayer [lindex $::spare_obstruction_layers 0]]
  set metal2 [$tech findLayer [lindex $::spare_obstruction_layers 1]]
  set obstructions {}
  foreach inst $spares {
    lassign [$inst getLocation] origin_x origin_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && (![string match ${::spare_prefix}* [$net getName]] || [$net getName] in $open_nets)} {
        continue
      }
      set x0 Inf
      set y0 Inf
      set x1 -Inf
      set y1 -Inf
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq $metal1} {
            set x0 [expr {min($x0, [$shape xMin])}]
            set y0 [expr {min($y0, [$shape yMin])}]
            set x1 [expr {max($x1, [$shape xMax])}]
            set y1 [expr {max($y1, [$shape yMax])}]
          }
        }
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      set x0 [expr {$origin_x + $x0}]
      set x1 [expr {$origin_x + $x1}]
      set y0 [expr {$origin_y + $y0}]
      set y1 [expr {$origin_y + $y1}]
      set middle [expr {($x0 + $x1) / 2}]
      lappend obstructions [odb::dbObstruction_create $block $metal1 [expr {$x0 - 200}] $y0 [expr {$x1 + 200}] $y1]
      lappend obstructions [odb::dbObstruction_create $block $metal2 [expr {min($x0 - 300, $middle - 370)}] \
        [expr {$y0 - 150}] [expr {max($x1 + 300, $middle + 370)}] [expr {$y1 + 150}]]
    }
  }
  return $obstructions
}
