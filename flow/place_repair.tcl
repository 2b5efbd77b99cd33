source [file join [file dirname [info script]] feedthrough.tcl]

# setup repair before legalisation
repair_timing_helper -setup
