# EXTRACTION
# The extractor takes each cut layer's resistance from the technology, which
# the LEF leaves at zero: these are the platform's via resistances in ohms,
# as its setRC.tcl gives them to the estimator. The timer then reads the
# extracted SPEF back; annotated straight from the extractor in the same
# session, the routed partition read +21.6 ps at SS, and -35.2 ps from the
# same wires written and read back, which is what sign-off reads.
proc extract_routed {platform_dir spef} {
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
