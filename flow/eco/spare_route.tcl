read_db $::env(START_ODB)

# a metal-only change keeps every cell and the fill, so no filler step follows
detailed_route -output_drc $::env(REPORTS)/drt.rpt -droute_end_iter 64 -verbose 1
write_db $::env(END_ODB)
