# minimum step
# The kit's LEF has no MINSTEP, so the router passes 5 nm steps. Two of them a short rise apart
# (a 0.20 um Via1_YY pad under a 0.21 um Via2_YX pad, the wire 5 nm off their axis) left a
# 0.2099 um notch against M2.b's 0.21 um. An edge under 10 nm beside an edge under 50 nm is
# therefore marked and repaired, and the single 5 nm ledge of a Via2_YX pad stays legal. The
# plain MINSTEP field would be read as an outside-corner rule that never reports.
# The router reads the technology once a session: source this before its first command.
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set minstep_layers {Metal2 Metal3 Metal4 Metal5}
foreach name $minstep_layers {
  set rule [odb::dbTechLayerMinStepRule_create [$tech findLayer $name]]
  $rule setMinStepLength [expr {round(0.01 * $micron)}]
  $rule setMinAdjLength1 [expr {round(0.05 * $micron)}]
  $rule setMinAdjLength1Valid 1
}

# The database keeps the platform's technology, so the rule goes again before it is written.
proc remove_minstep_rules {} {
  foreach name $::minstep_layers {
    foreach rule [[$::tech findLayer $name] getTechLayerMinStepRules] {
      odb::dbTechLayerMinStepRule_destroy $rule
    }
  }
}
