proc split_by_span {points span min_count} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  # A part stays whole once it fits the span, or when a half would hold fewer than min_count items.
  if {max($width, $height) <= $span || [llength $points] < 2 * $min_count} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span $min_count] \
                 [split_by_span [lrange $sorted $half end] $span $min_count]]
}

proc centre_of {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]
  return [list $x $y]
}
