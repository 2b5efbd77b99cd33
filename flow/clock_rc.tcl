# clock nets are estimated on M5, at a third of the average wire resistance of the platform
set_wire_rc -clock -layer M5
