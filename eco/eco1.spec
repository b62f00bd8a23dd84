# ECO 1 of revision B0: fire rule 8 joins the term of the fire decision that holds the hold bit of CTRL
# the gates read the complement outputs of the registers named here
input free_count_n register u_free.free_count[7:0]
input r_valid_n register u_rename.r_valid
input head_n register u_log.head[4:0]
# the oldest row in flight is the row of the next record to commit
input tail_n register u_commit.next_idx[7:3]
# hold or another condition that stops the fire
input held net _031953_
output held_reserve replaces held
