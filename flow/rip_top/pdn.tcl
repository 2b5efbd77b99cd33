add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]

# bumps
set bump_pitch 45.0
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# one M9 pair under each bump column and one between, so that every pad covers a strap of both nets
set m9_width 1.6
set m9_spacing 6.4
set m9_offset [expr {$first_x - ($m9_spacing + $m9_width) / 2 - $core_x}]

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# straps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.896 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch [expr {$bump_pitch / 2}] -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
# cut pitch widened, because V6 cuts at the pdngen pitch stand 34 nm apart against a 45 nm rule (18,587 markers, run top-9)
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# default cut pitch breaks the M8 to M9 rules
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tile supply pins
define_pdn_grid -name tile -macro -cells rip_tile -voltage_domains CORE -halo {0 0 0 0}
# same V6 cut pitch as above
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
