# usage: tclsh swap_gate.tcl NETLIST REGISTER OUT
lassign $argv netlist register out

set file [open $netlist]
set statements [split [read $file] ";"]
close $file

# instances, their pins and the drivers of nets
set flop ""
for {set index 0} {$index < [llength $statements]} {incr index} {
  set text [lindex $statements $index]
  if {![regexp {^\s*(?:\(\*[^*]*\*\)\s*)*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $text -> type name body]} {
    continue
  }
  if {$type in {module input output wire assign}} {
    continue
  }
  regsub {^\\} $name {} name
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)} $body] {
    dict set pins $pin $net
  }
  set cell($name) [list $index $type $pins]
  if {[dict exists $pins Y]} {
    set driver([dict get $pins Y]) $name
  }
  if {[regexp {^(DFF|SDF)} $type] && ($name eq $register || [string first "$register\$" $name] == 0)} {
    set flop $name
  }
}
if {$flop eq ""} {
  puts stderr "no flop for $register in $netlist"
  exit 1
}

# nearest XOR2 or XNOR2 behind the D pin, breadth first
set queue [list [dict get [lindex $cell($flop) 2] D]]
set seen {}
set target ""
while {[llength $queue] > 0 && $target eq ""} {
  set queue [lassign $queue net]
  if {$net in $seen || ![info exists driver($net)]} {
    continue
  }
  lappend seen $net
  set name $driver($net)
  lassign $cell($name) index type pins
  if {[regexp {^X(N?)OR2} $type]} {
    set target $name
    break
  }
  if {![regexp {^(DFF|SDF)} $type]} {
    dict for {pin input} $pins {
      if {$pin ne "Y"} {
        lappend queue $input
      }
    }
  }
}
if {$target eq ""} {
  puts stderr "no XOR2 or XNOR2 in the cone of $register"
  exit 1
}

# swap the function, same drive and threshold voltage
lassign $cell($target) index type
if {[string match XOR2* $type]} {
  set swapped [string map {XOR2 XNOR2} $type]
} else {
  set swapped [string map {XNOR2 XOR2} $type]
}
set text [lindex $statements $index]
set at [string first $type $text]
lset statements $index [string replace $text $at [expr {$at + [string length $type] - 1}] $swapped]

set file [open $out w]
puts -nonewline $file [join $statements ";"]
close $file
puts "$register: $target changed from $type to $swapped"
