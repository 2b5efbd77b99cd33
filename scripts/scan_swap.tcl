set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
if {[info exists ::env(SCAN_ENABLE_PIN)]} {
  lassign [split $::env(SCAN_ENABLE_PIN) /] enable_inst enable_pin
  set enable_net [[[$block findInst $enable_inst] findITerm $enable_pin] getNet]
} else {
  set enable_port [$block findBTerm test_se]
  if {$enable_port eq "NULL"} {
    utl::error FLW 811 "no test_se port"
  }
  set enable_net [$enable_port getNet]
}

# flops kept off the chains
set scan_keep {}
if {[info exists ::env(SCAN_KEEP_TCL)]} {
  source $::env(SCAN_KEEP_TCL)
}
set kept {}

# scan twins
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set reason ""
  foreach {pattern why} $scan_keep {
    if {[regexp $pattern [$inst getName]]} {
      set reason $why
      break
    }
  }
  if {$reason ne "" && [string match DFF* $name]} {
    lappend kept [list [$inst getName] $reason]
  } elseif {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]

    # swapMaster refuses a master with more pins, so the flop is made again under its own name
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }

    # SI hangs on the enable net until the chains are stitched after global placement
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $enable_net
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name] && ![string match SDFH* $name]} {
    lappend left "[$inst getName] ($name)"
  }
}

utl::info FLW 813 "scan swap: $swapped flops to SDFH, [llength $kept] kept off the chains"
if {[llength $kept] > 0} {
  set file [open $::env(REPORTS_DIR)/scan_off_chain.rpt w]
  puts $file "# written by scripts/scan_swap.tcl: flops kept off the scan chains"
  foreach item [lsort -index 0 $kept] {
    puts $file [format "%-50s %s" {*}$item]
  }
  close $file
}
if {[llength $left] > 0} {
  utl::error FLW 814 "[llength $left] flops have no scan twin: [lrange $left 0 9]"
}
