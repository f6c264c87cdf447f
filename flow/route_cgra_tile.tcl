# ROUTE SETTINGS
# Global routes read about 43 ps below the placement wires after the tree (run r21), so the first repair
# keeps that margin, and the incremental mode, which then ran through, finishes it.
set placement_margin 45
set incremental_repair 1
set wire_repair {}
set repair_moves {}
