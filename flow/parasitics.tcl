proc write_parasitics {prefix} {
  set tech [ord::get_db_tech]

  # via resistance
  # setRC.tcl set 2 ohms a cut in the database, and the technology LEF gives 20, which sign-off uses.
  set lef_db [odb::dbDatabase_create]
  odb::read_lef $lef_db $::tech_lef
  foreach layer [[$lef_db getTech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      [$tech findLayer [$layer getName]] setResistance [$layer getResistance]
    }
  }
  odb::dbDatabase_destroy $lef_db

  # corners
  # The kit's rules are nominal only. The corner files scale every capacitance by the spread of its
  # other rule sets, 1.12 at the slow corner and 0.88 at the fast one. Each adjust_rc scales the
  # values as extracted, not the last adjusted ones.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef ${prefix}_typ.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${prefix}_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${prefix}_fast.spef
}
