# flops left off the chains
set scan_keep {
  {^u_clkctl\.}
  "clock control (divider, capture window, gate enables, scan enable and the synchronizers of the update toggle and wrapper reset)"
  {^u_wir\.}
  "wrapper instruction and bypass registers on test_wrck"
  {^u_scan_retime\.}
  "scan retiming flops between the tile chains and the scan ports"
  {_sync\.stage\\\[0\\\]}
  "first stage of a synchronizer"
}
