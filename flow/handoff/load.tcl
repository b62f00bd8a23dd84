# libraries of one corner, then the routed database
set corner $::env(HANDOFF_CORNER)
switch $corner {
  ss { set libraries $::env(SLOW_LIB_FILES) }
  tt { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(BANK_LIB)] }
  ff { set libraries $::env(FAST_LIB_FILES) }
  default { error "unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

set out $::env(HANDOFF_DIR)
file mkdir $out
