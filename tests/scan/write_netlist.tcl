foreach name {NETLIST_DB NETLIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "error: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(NETLIST_DB)]} {
  puts "error: $::env(NETLIST_DB) is missing"
  exit 1
}
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
