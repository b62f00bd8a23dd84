# ECO 2 of revision B0: the zero idiom
# crack stage: lanes that write, valid lanes, and the reserved bit of each op as the crack register takes them
input write dnet u_decode.c_write[7:0]
input lane dnet u_decode.c_lane[7:0]
input zero_payload dnet u_decode.c_op[43,87,131,175]
# tag need over the lanes that take a tag
output need dpin u_decode.c_need[3:0]
# rename stage: every load of the pick register on the way to the rename, dispatch, map and checkpoint
# registers reads the view, and the free list keeps the register itself
input c_need_n register u_decode.c_need[3:0]
input pick qtree u_free.pick[63:0]
output pick_view toward-all pick u_rename.r_dst[*] u_rename.r_src[*] u_rename.r_old[*] g_map[*].u_map.g_entry[*].value[*] u_ckpt.g_ckpt[*].g_half[*].g_entry[*].held[*]
# free list
output free_top_next dpin u_free.free_vec[191]
