source flow/kit.tcl
set ::clock_tree_built 1
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef
read_sdc constraints/$::env(DESIGN)/func.sdc
source $::env(RC_TCL)

# M8 and M9 have no resistance in the platform's settings, which stops the analysis. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# POWER
# The typical corner with the default activity of one transition in ten cycles on every net. A hardened
# block's timing view carries no power, so the top's figure leaves out the current of the slices.
report_power > $::env(REPORTS)/ir_power.rpt

# LIMIT
# The drop that the sign-off allows this level, read from its limits.
set limits [open signoff/$::env(DESIGN).limits.toml]
if {![regexp -line {^ir_drop_pct\s*=\s*([\d.]+)} [read $limits] -> limit]} {
  error "signoff/$::env(DESIGN).limits.toml gives no ir_drop_pct"
}
close $limits

# SOURCES
# The slice is fed along its M6 pins, a point every 1.08 um, as the top's straps feed it. The top is fed
# at its bumps, the points that the sign-off configuration lists on the M9 straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_points {net} {
  set points {}
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [expr {[$box xMin] / double($::dbu)}]
        set x1 [expr {[$box xMax] / double($::dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        for {set x [expr {$x0 + 0.54}]} {$x < $x1} {set x [expr {$x + 1.08}]} {
          lappend points [list $x $y]
        }
      }
    }
  }
  return $points
}
proc bump_points {net} {
  set file [open $::env(IR_SOURCES)]
  set text [read $file]
  close $file
  set start [string first "\n$net = \[" $text]
  set end [string first "\n\]" $text $start]
  if {$start < 0 || $end < 0} {
    error "$::env(IR_SOURCES) lists no sources of $net"
  }
  set body [string range $text $start $end]
  set points {}
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $body] {
    lappend points [list $x $y]
  }
  return $points
}

# DROP
set supply 0.7
set failed 0
foreach net {VDD VSS} volts [list $supply 0] {
  set points [expr {$::env(IR_SOURCES) eq "" ? [pin_points $net] : [bump_points $net]}]
  if {![llength $points]} {
    error "no sources for $net"
  }
  set sources $::env(REPORTS)/ir_$net.vsrc
  set file [open $sources w]
  foreach point $points {
    puts $file [format "%.3f, %.3f, 1, %g" {*}$point $volts]
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $volts
  tee -variable log [list analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(REPORTS)/ir_$net.csv]
  if {![regexp {Worstcase IR drop: ([-\d.e+]+) V} $log -> drop]} {
    error "the analysis of $net gave no worst drop"
  }
  set percent [expr {100.0 * $drop / $supply}]
  puts [format "IR %s %s %.3f%% of %.2f V from %d sources, limit %.1f%%" $::env(DESIGN) $net $percent $supply \
    [llength $points] $limit]
  if {$percent > $limit} {
    set failed 1
  }
}
if {$failed} {
  error "the drop is over the limit of $limit%"
}
