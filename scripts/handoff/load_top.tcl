proc need_file {path} {
  if {$path eq "" || ![file isfile $path]} {
    puts "Error: input file '$path' is missing"
    exit 1
  }
}

# libraries
set corner $::env(HANDOFF_CORNER)
set lib_dir $::env(HANDOFF_LIB_DIR)
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                  OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    need_file $lib_dir/asap7sc7p5t_$name
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
need_file $::env(HANDOFF_TILE_LIB)
read_liberty $::env(HANDOFF_TILE_LIB)

need_file $::env(HANDOFF_TOP_ODB)
read_db $::env(HANDOFF_TOP_ODB)

# parasitics go in before the constraints, because the port budgets count from the mean arrival of the built tree
need_file $::env(HANDOFF_TOP_SPEF)
read_spef $::env(HANDOFF_TOP_SPEF)
set ::clock_tree_built 1

# mode and corner
set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::env(TILE_VIEWS) [file dirname $::env(HANDOFF_TILE_LIB)]

# commands named in HANDOFF_SKIP are dropped, and each must be met at least once
set skipped {}
if {[info exists ::env(HANDOFF_SKIP)]} {
  set skipped $::env(HANDOFF_SKIP)
}
foreach command $skipped {
  set calls($command) 0
  rename $command ::handoff_kept_$command
  proc ::$command {args} "incr ::calls($command)"
}
need_file $::env(HANDOFF_SDC)
read_sdc $::env(HANDOFF_SDC)
foreach command $skipped {
  rename ::$command {}
  rename ::handoff_kept_$command ::$command
  if {$calls($command) == 0} {
    puts "Error: the constraints hold no $command to leave out"
    exit 1
  }
  puts "left out $calls($command) $command commands"
}
set_propagated_clock [all_clocks]
