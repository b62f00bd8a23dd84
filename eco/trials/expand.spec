# trial: expanded pick register in front of renaming
input write dnet u_decode.c_write[7:0]
input zero_payload dnet u_decode.c_op[43,87,131,175]
output need dpin u_decode.c_need[3:0]
input c_write_n register u_decode.c_write[7:0]
input zero_n register u_decode.c_op[43,87,131,175]
input pick qtree u_free.pick[63:0]
output pick_view toward-all pick u_rename.r_dst[*] u_rename.r_src[*] u_rename.r_old[*] g_map[*].u_map.g_entry[*].value[*] u_ckpt.g_ckpt[*].g_half[*].g_entry[*].held[*]
output free_top_next dpin u_free.free_vec[191]
