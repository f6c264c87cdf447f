# ROUTE SETTINGS
# Long wires are cut at 60 um, with slew and capacitance margins. The incremental mode failed at the top
# too (run r21), so what the first repair leaves is repaired by the timing ECO on extracted wires.
set placement_margin 45
set incremental_repair 0
set wire_repair {-max_wire_length 60 -slew_margin 20 -cap_margin 20}
