set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm test_se]
if {$enable_port eq "NULL"} {
  utl::error FLW 811 "no test_se port"
}
set enable_net [$enable_port getNet]

# every plain flop becomes its scan twin of the same drive and vt
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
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

    # shift input waits on the enable until the chains are stitched after global placement
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $enable_net
    incr swapped
  } elseif {[$master isSequential] && ![string match ICG* $name] && ![string match SDFH* $name]} {
    lappend left "[$inst getName] ($name)"
  }
}

utl::info FLW 813 "scan swap: $swapped flops to SDFH"
if {[llength $left] > 0} {
  utl::error FLW 814 "[llength $left] flops have no scan twin: [lrange $left 0 9]"
}
