proc scan_enable_groups {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$groups / 2}]
  set size [expr {int(ceil(double([llength $sorted]) * $first / $groups))}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$size - 1}]] $first] \
    [scan_enable_groups [lrange $sorted $size end] [expr {$groups - $first}]]]
}

# a SPEF reader takes a net's node NAME:N for a pin of an instance NAME, so cells and nets are named apart
proc scan_enable_buffer {master name loads x y} {
  set inst [odb::dbInst_create $::block $master ${name}_buffer]
  set net [odb::dbNet_create $::block $name]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set core [$::block getCoreArea]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setPlacementStatus PLACED
  lappend ::scan_enable_buffers $inst
  return $input
}

# scan enable tree, eight loads a buffer up to a root beside the pad
set scan_enable_pad NULL
foreach iterm [[[$block findBTerm $scan_enable_port] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set scan_enable_pad [$iterm getInst]
  }
}
set scan_enable_net [[$scan_enable_pad findITerm p2c] getNet]

set loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list {*}[lrange [$iterm getAvgXY] 1 2] $iterm]
  }
}
set load_count [llength $loads]

set level 0
set buffer_count 0
set scan_enable_buffers {}
while {[llength $loads] > $scan_enable_fanout} {
  set master [[ord::get_db] findMaster [lindex $scan_enable_masters [expr {min($level, [llength $scan_enable_masters] - 1)}]]]
  set groups [scan_enable_groups $loads [expr {int(ceil(double([llength $loads]) / $scan_enable_fanout))}]]
  set loads {}
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]] / [llength $group])}]
    set input [scan_enable_buffer $master scan_enable_${level}_$index [lmap item $group {lindex $item 2}] $x $y]
    lappend loads [list $x $y $input]
    incr index
    incr buffer_count
  }
  puts "scan enable: level $level, [llength $groups] [$master getName] cells"
  incr level
}

set pad_point [lrange [[$scan_enable_pad findITerm p2c] getAvgXY] 1 2]
set root_input [scan_enable_buffer [[ord::get_db] findMaster $scan_enable_root_master] scan_enable_root \
  [lmap item $loads {lindex $item 2}] {*}$pad_point]
$root_input connect $scan_enable_net
incr buffer_count

# setup repair would take the tree apart on the constant scan enable of the functional mode
foreach inst $scan_enable_buffers {
  $inst setDoNotTouch 1
}
puts "scan enable: $load_count loads under $buffer_count buffers in [expr {$level + 1}] levels"
