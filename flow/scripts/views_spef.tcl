# ------------------------------------------------------------------
# views_spef.tcl   Extracted parasitics of a routed database
# ------------------------------------------------------------------

# extract_parasitics drops the router's patches from the database in
# memory. The session therefore writes the SPEF and nothing else.
read_db $::env(VIEWS_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
