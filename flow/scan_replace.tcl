source flow/kit.tcl
open_stage 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# RESET SYNCHRONIZERS
# The two flops behind each reset port stay plain. They are found as the flop that takes the port, and
# the flop that takes that one, through buffers and inverters alone.
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set synchronizers {}
foreach stage {first second} {
  foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] eq "" || $inst in $synchronizers} continue
    set driver [driver_of [[$inst findITerm D] getNet]]
    if {($stage eq "first" && $driver in $::env(RESET_PORTS)) || ($stage eq "second" && $driver in $synchronizers)} {
      lappend synchronizers $inst
    }
  }
}
foreach inst $synchronizers {
  puts "Reset synchronizer, left plain: [$inst getName]"
}

# SCAN FLOPS
# A flop cannot take a master with more pins, so each one is rebuilt under its own name on the same nets.
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable
}

set replaced 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq "" || $inst in $synchronizers} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable
  incr replaced
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master isSequential] && ![string match SDFH* [$master getName]]
      && $inst ni $synchronizers} {
    puts "Not scanned: [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "Scan flops: $replaced, reset synchronizer flops: [llength $synchronizers], other sequential cells: $plain"

save_stage 2_2_scan
