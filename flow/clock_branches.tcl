# ============================================================================
# clock_branches.tcl : buffered branches under wide tree nets
# ============================================================================

# The builder stops its H-tree at regions of 15 clusters and drives the
# last level as one star, whose far leaves see over 100 ps of wire. Each
# tree net with more than PRS_BRANCH_LOADS buffer loads is split into local
# groups of at most that many, each behind a buffer of its own at the
# group's centre.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set limit $::env(PRS_BRANCH_LOADS)

proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_loads [lrange $sorted $half end] $limit]]
}

set wide {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] && ![string match clk_* [$net getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getInst] $x $y]
    }
  }
  if {[llength $loads] > $limit} {
    lappend wide [list $net $loads]
  }
}

set added 0
foreach entry $wide {
  lassign $entry net loads
  set index 0
  foreach group [split_loads $loads $limit] {
    set pins [lmap load $group {
      get_pins -of_objects [get_cells [[lindex $load 0] getName]] -filter "direction == input"
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / $units}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / $units}]
    set name "[$net getName]_branch$index"
    insert_buffer -buffer_cell $::env(PRS_BRANCH_CELL) -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name $name
    incr index
    incr added
  }
}
puts "clock_branches: [llength $wide] wide tree nets, $added branch buffers"
