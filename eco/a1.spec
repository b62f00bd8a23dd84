# revision A1 of the speed grade: fire rule 8 into the fire entry of the base, on spare cells alone
# the gates read the complement outputs of the registers named here
input free_count_n register u_free.free_count[7:0]
input r_valid_n register u_rename.r_valid
input head_n register u_log.head[4:0]
# the oldest row in flight is the row of the next record to commit
input tail_n register u_commit.next_idx[7:3]
# the tie-high input of the entry gate takes the rule
output reserve_ok pin fire_entry B
