# ------------------------------------------------------------------
# views_sdc.tcl   Hand-off constraints of one mode
# ------------------------------------------------------------------

# The kit's SIMPLE libraries put timing groups on output pins, and each
# one would print a warning that says nothing about the design.
suppress_message STA 1212

foreach library $::env(VIEWS_LIBRARIES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The port budgets count from the register nearest the mean clock
# arrival. It is looked up on reading and written out as a reference pin.
read_sdc $::env(VIEWS_MODE_SDC)

write_sdc -no_timestamp $::env(VIEWS_SDC)
