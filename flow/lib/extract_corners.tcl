# Parasitics of the routed database, one set a corner: typical on the kit's
# rules, slow and fast with the capacitance scaled by 1.12 and 0.88 (the
# factors of the top's ECO extraction, eco_extract.tcl). adjust_rc scales what
# is stored, so each corner is extracted afresh. Writes PREFIX_typ.spef,
# PREFIX_slow.spef and PREFIX_fast.spef.
array set corner_rc_factor {typ 1.0 slow 1.12 fast 0.88}

proc extract_corners {prefix {corners {typ slow fast}}} {
  global platform_dir corner_rc_factor
  define_process_corner -ext_model_index 0 typical
  foreach corner $corners {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set factor $corner_rc_factor($corner)
    if {$factor != 1.0} {
      adjust_rc -cc_factor $factor -gndc_factor $factor
    }
    file delete ${prefix}_$corner.spef
    write_spef ${prefix}_$corner.spef
  }
}
