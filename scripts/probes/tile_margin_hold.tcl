# Hold at FF of the closed tile against the closure stage's own constraints, which carry the
# input margins that the top needs (flow/rip_tile/eco_margins.py): the worst path in full and
# the five worst endpoints. Run with OpenSTA from the repository root:
#   sta -no_splash -exit scripts/probes/tile_margin_hold.tcl
# It reads build/flow/results/asap7/rip_tile/eco (final netlist and base_6_eco.sdc) and the
# fast parasitics of the tile's sign-off run (build/signoff_tile/parasitics/FF.spef).
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set eco build/flow/results/asap7/rip_tile/eco
foreach pattern [list $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_FF_nldm_*.lib* \
    $lib_dir/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_FF_nldm_*.lib*] {
  foreach file [glob $pattern] { read_liberty $file }
}
read_verilog $eco/6_final.v
link_design rip_tile
read_sdc $eco/base_6_eco.sdc
read_spef build/signoff_tile/parasitics/FF.spef
set_propagated_clock [all_clocks]
report_checks -path_delay min -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
