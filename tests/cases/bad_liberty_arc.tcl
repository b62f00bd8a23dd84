# setup of dec_valid[0] to clk lowered by 10 ps, so that the view reads 10 ps
# above the flat block at that input
set shifts [dict create {dec_valid[0] clk setup} {-10.0 {bad case: setup lowered by 10 ps}}]
