# revision A1 of the speed grade: fire rule 8 in its registered form, on spare cells alone
# The gates read the complement outputs of the registers named here, and the fire decision where it
# enters the D pin of the R valid register, with the synchronous reset folded in, as the A1 sources
# load the rule's register.
input free_count_n register u_free.free_count[7:0]
input r_valid_n register u_rename.r_valid
input head_n register u_log.head[4:0]
# the oldest row in flight is the row of the next record to commit
input tail_n register u_commit.next_idx[7:3]
input fire dnet u_rename.r_valid
# a free spare flop of the clk domain takes the next value of the rule, and its output, through a spare
# inverter (the scan flop has an inverted output alone), replaces the
# tie-high input of the entry gate
output reserve_next flop fire_entry B u_rename.reserve_ok
