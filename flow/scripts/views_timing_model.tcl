# ------------------------------------------------------------------
# views_timing_model.tcl   Liberty model of a routed database, one corner
# ------------------------------------------------------------------

# The kit's SIMPLE libraries put timing groups on output pins, and each
# one would print a warning that says nothing about the design.
suppress_message STA 1212

# Only this corner's libraries are read. With several corners loaded,
# the fast model took its clock-to-output delays from the slow corner.
foreach library $::env(VIEWS_LIBRARIES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name tex_sampler_$::env(VIEWS_CORNER) -cell_name tex_sampler \
  $::env(VIEWS_LIBERTY)
