# clock nets are routed on M5, at a third of the platform's average wire resistance
set_wire_rc -clock -layer M5
