# the entry's second input cut from its tie cell
s/( fire_entry_tie H ) ( fire_entry B )/( fire_entry_tie H )/
