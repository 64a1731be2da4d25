source flow/kit.tcl
read_db $::env(RESULTS)/$::env(CHECK_STAGE).odb
source $::env(RC_TCL)

# CONSTRAINTS
# Every warning while the file is read counts as a fault: most say that a name matched nothing or that
# a command was left with nothing to act on.
set faults {}
tee -variable constraints_log -quiet [list read_sdc $::env(CHECK_SDC)]
foreach line [split $constraints_log \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend faults "constraint: $line"
  }
}

# ENDPOINTS
# check_setup prints nothing when every endpoint is constrained, else a count and the endpoints. Any
# other line is a fault too, but for STA-3793, which says that a block's timing model cannot follow
# constants on its pins into its own gates and tells nothing about endpoints.
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints}
foreach line [split $setup_log \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[string match {*STA-3793*} $line]} {
    puts "Passed over: $line"
    continue
  }
  lappend faults "endpoints: $line"
}

# VERDICT
foreach fault $faults {
  puts "CHECK FAIL $::env(CHECK_SDC) $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "CHECK PASS $::env(CHECK_SDC): constraints read clean, every endpoint constrained"
