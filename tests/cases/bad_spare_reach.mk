# a reach from each core cell to the nearest spare cell shorter than the grid gives
export SPARE_REACH_UM = 15
