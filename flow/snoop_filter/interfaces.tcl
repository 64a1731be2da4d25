# SOUTH EDGE
# The seven wide interfaces in the order of the neighbours' pins, west to east. Each takes a stretch of
# the edge in proportion to its pin count.
set south_interfaces {meta_req_ host_req_ meta_rsp_ host_rsp_ host_bi_ dev_req_ dev_rsp_}

proc south_stretches {interfaces left right} {
  set counts {}
  foreach prefix $interfaces {
    dict set counts $prefix 0
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach prefix $interfaces {
      if {[string match $prefix* [$bterm getName]]} {
        dict incr counts $prefix
      }
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set stretches {}
  set x $left
  foreach prefix $interfaces {
    set width [expr {($right - $left) * [dict get $counts $prefix] / double($total)}]
    dict set stretches $prefix [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  }
  return $stretches
}
