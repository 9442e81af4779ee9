# ------------------------------------------------------------------
# views_lef.tcl   Abstract LEF of a routed database
# ------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

# Each layer the block uses is blocked over the whole outline, as in the
# ORFS abstract. The top then routes around the block and not between
# its wires.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
