# the retire mend: commit's flag of its step beyond the retire pointer is kept by a retire that names the
# record of the retire pointer again
# The flag's next state is (skip or flag) and not rob_ret_valid and not reset, with rob_ret_valid inverted on
# pin B of the cell that drives the flag.
input valid port rob_ret_valid
input index port rob_ret_idx[7:0]
input retire_n register u_commit.retire_idx[7:0]
output keep dcell u_commit.beyond B
