read_db $::env(START_ODB)

detailed_route -output_drc $::env(REPORTS)/drt.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(END_ODB)
