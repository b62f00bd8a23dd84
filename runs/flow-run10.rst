Layout run flow-run10
=====================

The last overflow of the global route in run flow-run9 sits over and beside
the keep-out. This run tested whether fewer cells at its edges would clear it.
It used the netlist, floorplan and settings of flow-run9 and ran to global
route.

While the placement goes on without the regions, ``flow/scan_stitch.tcl``
also limited a ring of 4 um around the keep-out to 40% density, in the same
way as the sparse regions, and took the limit off again before legalization.

=======================================  ==========  ==========
figure                                   flow-run9   flow-run10
=======================================  ==========  ==========
overflow, first global route             6 edges     11 edges
overflow after repair                    6 edges     9 edges
worst slack after the tree (repair)      +22.7 ps    +23.8 ps
hold buffers after the tree              3,528       3,695
=======================================  ==========  ==========

The ring made the overflow worse, so the change was taken out again and the
run went no further than global route. Where the pushed cells went was not
examined.
