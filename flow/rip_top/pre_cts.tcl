source [file join [file dirname [info script]] .. clock_rc.tcl]

# the test input of the APB clock mux is taken off the tree and reconnected after it, because
# the builder treated it as an untraceable macro sink (CTS-0179) and put 26 delay buffers in front,
# which clocked the APB registers 590 ps late in capture and shift (run top-10)
set block [ord::get_db_block]
set top_clock [[[$block findInst u_clkctl.u_gate_top.u_icg] findITerm GCLK] getNet]
set ::apb_test_clock {}
foreach iterm [$top_clock getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK"} continue
  lappend ::apb_test_clock [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
if {[llength $::apb_test_clock] != 1} {
  utl::error FLW 895 "expected one APB clock mux input on [$top_clock getName], found [llength $::apb_test_clock]"
}
utl::info FLW 896 "APB clock mux input [join [lindex $::apb_test_clock 0] /] off [$top_clock getName] for the tree"
