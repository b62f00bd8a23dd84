Revision C0 ren_c0: sources, placement, global route and closure
================================================================

Revision C0's sources (A0's RTL with B0's reserve patch and ``c0/zero.patch``)
synthesized, placed and routed in A0's outline with ``make VARIANT=c0`` into
``build/c0``, at four threads. Every run repeats exactly at four threads. The
runs up to c0-flow-4 ran on the working tree between commits e2fd7cc and
5f814d9, the later ones on the commits named.

=================  ==================  =================================================  ============================================
run                stage reached       change against the run before                      result
=================  ==================  =================================================  ============================================
c0-synth-1         synthesis           C0's sources, A0's script and constraints          50,213 cells (A0 50,497), 6,071 flops
c0-bench-1         bench               B0's bench with every marked op a zero idiom       15 of 16 items; B0's directed override
                                                                                          test fails on C0's rule, as it must
c0-flow-1          global placement    the grade's spares and entry, crack and map        spares: no register matches
                                       clusters at their registers                        ``u_decode.g_crack[0]`` (escaped brackets)
c0-flow-2          global placement    cluster queries that take escaped brackets         573 spares in 27 clusters, 0.64%; targets
                                                                                          29 passed
c0-equiv-1         proof               none (c0-flow-2's placed netlist)                  EQUIVALENT to C0's sources
c0-early-1         early sign-off      none (c0-flow-2's placed DEF)                      PARTIAL, 5 passed
c0-flow-3          clock tree          none                                               +39.8 ps after repair, hold +20.0 ps
c0-grt-1           global route        none                                               1 edge over by 1 track before repair, none
                                                                                          after; map clusters at the banks' edge
c0-flow-4          GDS                 map clusters at the drivers of the rename          no overflow after repair, 0 violations,
                                       register's tag bits (586 spares, 28 clusters)      +39.4 ps at the flow's report
c0-trial-m4-1      GDS                 no M4 hold-back in global route                    2 edges over by 2 tracks, +27.5 ps; dropped
c0-layout-2        sign-off, layout    none (c0-flow-4's layout, bench groups left out)   23 passed, goals not measured; +46.5 ps SS,
                                                                                          hold +13.9 ps FF, 2.54% / 2.36%
handoff-c0-2       views               none (c0-flow-4's layout)                          LEF pass; 1,476 port figures at SS, TT and
                                                                                          FF, none beyond 5 ps (largest 0.8 ps)
c0-flow-5          GDS                 none, at commit 85a54d9 in a folder of its own     final DEF equal to c0-flow-4's
c0-drop-1          drop at the tree    drop analysis of c0-flow-5's tree database         PSM-0069: 16 cells beside the keep-out cut
                                                                                          off from VSS
c0-flow-6          GDS                 rows beside the keep-out free of cells over its    1 edge over by 1 track after repair,
                                       span (commit dfe71da)                              0 violations, +22.6 ps at the flow's report
c0-drop-2          drop at the tree    none (c0-flow-6's tree database)                   2.72% VDD, 2.47% VSS at 61.6 mW
compact-recheck-1  final DEF           the derivative's settings with short comments      final DEF equal to release 1.5's
c0-flow-7          GDS                 C0's clusters added after the grid, so that no     612 spares in 30 clusters, reach 20.2 um;
                                       grid node is left out for them (commit of this     3 edges over by 1 track at the keep-out's
                                       change)                                            corners, 0 violations, +43.3 ps
c0-drop-3          drop at the tree    none (c0-flow-7's tree database)                   2.72% VDD, 2.47% VSS at 61.5 mW
ci16-1             CI                  commit dfe71da, clean clone, empty HOME            21 passed, 1 failed: C0's spare reach
                                                                                          24.7 um at placement (c0-flow-6's layout)
g1000-recheck-1    final DEF           spares script with C0's clusters (unused here)     final DEF equal to release 1.5's
=================  ==================  =================================================  ============================================

Sources and synthesis
---------------------

The zero mark is decided in stage C from the op's ``dst_en`` and reserved
bit and held in the crack register beside each pick position, so ``need`` and
the pick positions reach stage R registered as in A0, and tag 191 is forced by
one gate level after the pick register's select. Synthesis gave 50,213 cells,
284 fewer than A0's (``python3 scripts/unit_cells.py build/synth/ren.v
build/c0/synth/ren.v``, logic counted to the registers it feeds)::

  unit                   A0          C0      A0 to C0
  g_map[*]            8,155       8,201           +46
  u_ckpt              6,334       5,791          -543
  u_commit            5,351       5,661          +310
  u_csr               1,581       1,504           -77
  u_decode            1,366       1,426           +60
  u_free             15,735      15,939          +204
  u_recover             543         588           +45
  u_rename            7,421       7,090          -331
  all                50,505      50,221          -284

Synthesis maps each build afresh, so units that C0 does not change (the
checkpoints, the commit stage) move by a few hundred cells either way, as the
runs of synth-ckpt3 showed between checkpoint counts. The new logic shows in
decode (+60 cells, 32 flops of zero marks beside the pick positions) and in
the free list (the free count register and tag 191 held out).

Spares and the fire entry
-------------------------

The first query for the crack clusters matched no register because the
database escapes the brackets of generated names (c0-flow-1). In c0-flow-2 the
map clusters sat at the mean place of the rename register's tag bits, which
lie beside the bank columns (19.6 and 145.2 um), far from the forcing gates;
from c0-flow-4 on they sit at the mean place of the cells that drive those
bits, which are the forcing gates themselves (30.0, 72.4 and 141.6, 64.2 um).
The entry gate has one load in the fire decision (``fire entry: 1 loads of
u_csr.hold behind fire_entry``).

Global route
------------

c0-grt-1 left one M4 edge one track over at the keep-out's south-west corner
(59.3, 45.6) um before the repair steps of the route stage, and none after.
c0-flow-4 started with none, had four after the design repair and none after
the timing repair. Taking the M4 hold-back off (c0-trial-m4-1) left two edges
and lost 12 ps, and was dropped. The rows beside the keep-out, kept empty from
c0-flow-6 on, moved the placement enough that the route ends with one edge
one track over at (69.0, 66.1) um, north of the keep-out, with free tracks,
and detailed routing ended with 0 violations. CI on that commit (ci16-1)
then failed C0's spare reach at placement, 24.7 um from a port buffer at the
east edge: the hi map's cluster, counted like any other, had taken the place
of the grid node there. With C0's clusters added after the grid (c0-flow-7)
the reach is 20.2 um, and the route ends with three edges one track over, one
at each of three corners of the keep-out, as in A0, the grade and the
derivative; detailed routing ended with 0 violations and the flow's report
read +43.3 ps.

Rail rows beside the keep-out
-----------------------------

The drop analysis of c0-flow-5's tree database stopped on 16 cells in the two
row strips beside the keep-out, under its span, where the flow cuts the rail
on the box's edge. The final DEF of c0-flow-5 still had 12 logic cells there
(A0's final layout has 4), while the sign-off's grid check reported every
shape connected and LVS passed. C0 keeps those strips free of cells, as the
derivative does, and the drop before routing could then be measured
(c0-drop-2, 2.72% VDD and 2.47% VSS at 61.6 mW).

Unchanged configurations
------------------------

The derivative's settings lost their long comments and ``flow/spares.tcl``
gained C0's clusters behind ``SPARE_ZERO_CLUSTERS``. The derivative and the
grade, rebuilt from scratch at the new commit's code, gave final DEFs equal to
release 1.5's apart from the header (compact-recheck-1, g1000-recheck-1).
