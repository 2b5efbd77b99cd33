set netlist $::env(CONE_NETLIST)
set out $::env(CONE_OUT)

proc read_list {path} {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not $names {}]
}

# instance name without the suffix of the synthesised flop type
proc register {name} {
  regsub {^rip_tile/} $name {} name
  regsub {\.IQN\.[dq]$} $name {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

proc pattern {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

# cell functions of the SS libraries that synthesis maps to
set lib_dir $::env(ASAP7_LIB_DIR)
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt SS library in $lib_dir, found [llength $found]"
    }
    lappend libs {*}$found
  }
}
foreach lib $libs {
  yosys read_liberty -ignore_miss_func $lib
}

# the clock gates' latch comes as a state table, which read_liberty skips, so they stay boxes
foreach lib [lsearch -all -inline $libs *_SEQ_*] {
  yosys read_liberty -lib -nooverwrite $lib
}

# a netlist written with its taps and fillers has cells without function or pins
yosys read_verilog $netlist
yosys delete t:TAPCELL_* t:FILLER* t:DECAP*
yosys hierarchy -check -top rip_tile
yosys flatten -noscopeinfo
yosys opt_clean
yosys cd rip_tile

# functional mode
yosys delete -port w:test_se
yosys connect -set test_se 1'b0

# cut every flop at its state
# DFFHQN and SDFH both hold IQN, so the cut needs no inversion; only ports and states keep
# their names, so that each cut is named after its flop
yosys rename -hide w:* i:* o:* %u %d w:*.IQN %d
yosys expose -evert-dff

# fold test_se through its buffers
yosys opt -fast

# names a cone input can be matched to
yosys select -write $out/cuts.txt i:*
set file [open $out/names.txt w]
foreach name [read_list $out/cuts.txt] {
  puts $file [register $name]
}
close $file

yosys select -write $out/next.txt o:*.IQN.d
set found {}
foreach name [read_list $out/next.txt] {
  set register [register $name]
  if {[regexp {^u_buffer\.syndrome\[\d+\]$} $register]} {
    yosys rename [regsub {^rip_tile/} $name {}] $register.next
    lappend found $register
  }
}

# only the syndrome cones are kept
yosys delete -port o:* o:u_buffer.syndrome*.next %d
yosys opt_clean
yosys select -write $out/support.txt o:* %ci* i:* %i
foreach name [read_list $out/support.txt] {
  if {[string match *.IQN.q $name]} {
    set register [register $name]
    if {[info exists state($register)]} {
      error "two flops for register $register: $state($register) and $name"
    }
    set state($register) $name
    yosys rename [regsub {^rip_tile/} $name {}] $register
  }
}
yosys delete -port i:* o:* %ci* %d
yosys opt_clean
yosys design -save cones

# one cone per register
set file [open $out/registers.txt w]
foreach register [lsort -dictionary $found] {
  regexp {\[(\d+)\]} $register -> bit
  yosys design -load cones
  yosys cd rip_tile
  yosys delete -port o:* o:[pattern $register].next %d
  yosys opt_clean
  yosys delete -port i:* o:* %ci* %d
  yosys opt_clean

  # a flop, latch or box left in the cone has no function here
  set boxes [list t:*]
  foreach type {BUF NOT AND NAND OR NOR XOR XNOR ANDNOT ORNOT MUX NMUX} {
    lappend boxes t:\$_${type}_ %d
  }
  yosys select -write $out/syndrome_$bit.boxes {*}$boxes
  yosys check -assert

  yosys select -write $out/syndrome_$bit.inputs i:*
  yosys write_blif $out/syndrome_$bit.blif
  puts $file $register
}
close $file
