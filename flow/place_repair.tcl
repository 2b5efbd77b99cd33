source [file join [file dirname [info script]] feedthrough.tcl]

# setup repair with placement parasitics, ahead of legalisation, so placed timing is judged after it
repair_timing_helper -setup
