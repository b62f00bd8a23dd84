Argali-REN floorplan and budgets
================================

The block ``ren`` is laid out as two mirrored halves around a central spine.
The lo half of the design sits in the west and the hi half in the east, each
with its map, its checkpoint halves, its four history banks and its commit
logic. The free list, the pick register and the fire logic sit between the
halves, where both maps can be reached. Decode enters on the north edge,
dispatch leaves on the south edge and the ROB enters on the east edge, so each
port group is registered by the stage beside it.

Outline
-------

The outline was derived once, from the netlist of synthesis run synth-ckpt3,
and has been frozen since the netlist freeze of revision A0. The flow no
longer derives it, so an ECO netlist or a later A0 netlist leaves the die, the
core, the keep-out and the bank columns where they are. Only the placement
regions still follow the netlist.

The core holds the standard cells and the eight banks at a utilization of
46%, with a width to height ratio of 1.6:1. The height is rounded to whole
rows (0.27 um) and the width to whole sites (0.054 um). The die adds a margin
of 8 rows on every side for the pins::

    A_cell  = 6,527.1 um2 (synth-ckpt3, slow-corner Liberty areas)
    A_macro = 8 x 6.08 um x 16.8 um             = 817.2 um2
    A_core  = (A_cell + A_macro) / 0.46         = 15,965.8 um2
    H       = sqrt(A_core / 1.6) = 99.89 um     -> 370 rows   = 99.90 um
    W       = A_core / H         = 159.82 um    -> 2960 sites = 159.84 um
    die     = (159.84 + 2 x 2.16) x (99.90 + 2 x 2.16) = 164.16 x 104.22 um

==========  ===============================================  ==============
item        box (um)                                         area (um2)
==========  ===============================================  ==============
die         0, 0 to 164.16, 104.22                           17,108.8
core        2.16, 2.16 to 162.00, 102.06                     15,968.0
keep-out    60.048, 45.900 to 72.144, 58.320                 150.2
==========  ===============================================  ==============

The figures are the settings ``DIE_AREA``, ``CORE_AREA`` and ``KEEPOUT_BOX``
of the flow, and the target check fails when a placed or final DEF differs
from them by 1 nm or more. The specification's limit on the die area is
17,109 um2.

Keep-out
--------

A box of 12 x 12 um is kept free for the core's thermal and process monitor.
Its centre lies 40% of the core width from the west edge, at half the core
height (66.096, 52.110 um). Its edges are moved outward to the site and row
grid, which gives the frozen box of 12.096 x 12.420 um above.

* The placement rows are cut at the box.
* Nothing is drawn on M1 to M4 inside it. A routing blockage on M1 to M4
  covers the box from the floorplan to the final DEF. The finish stage deletes
  every routing blockage before it writes the final DEF, so a hook of that
  stage puts the keep-out back just ahead of the write.
* Signals of the block may cross it on M5 to M7.
* Supply straps may pass over it, but none steps down to a lower layer inside
  it.

Regions
-------

==========================  ==========================================================
region                      content
==========================  ==========================================================
north band                  stages D and C, slots 0 to 3 from west to east
north-west corner           AHB-Lite slave, crossing, registers and counters
centre west                 lo map and its checkpoint halves, placed around the
                            keep-out
centre east                 hi map and its checkpoint halves
centre, east of keep-out    free list, pick register and fire logic, between the
                            two maps
west edge                   lo banks (lanes 0, 2, 4, 6), lo commit, lo retirement map
east edge                   hi banks (lanes 1, 3, 5, 7), hi commit, hi retirement
                            map, recovery
south band                  stage O, lo lanes in the west and hi lanes in the east
==========================  ==========================================================

The read data of each bank is registered beside it, and commit sits next to
its own column so that the records are applied without crossing the block.
Recovery sits with the hi banks on the east edge, close to the ROB pins that
start it.

Bank columns
------------

Each column holds four ``fakeregfile_32x46`` macros of 6.08 x 16.8 um, stacked
along the core edge with gaps of 2.016 um and placed flush with the edge. The
gap is 2 um rounded up to a whole M4 track (48 nm), because the banks' signal
pins lie on M4 and have no access point off the track grid. A column is
4 x 16.8 + 3 x 2.016 = 73.2 um long, which leaves 26.7 um of the core
height for the north and south bands. The lo banks stand at x = 2.16 um and
the hi banks at x = 155.92 um, with their lower edges at y = 15.408, 34.224,
53.04 and 71.856 um (``BANK_COLUMN_X`` and ``BANK_COLUMN_Y``).

======  ===============  ===========  ===============  ==================
column  lanes            orientation  pins face        edge
======  ===============  ===========  ===============  ==================
lo      0, 2, 4, 6       MY           east             west
hi      1, 3, 5, 7       R0           west             east
======  ===============  ===========  ===============  ==================

The macro has its signal pins on M4 along one long side and obstructs M1 to
M4 over its whole area. Its supply pins are horizontal M4 stripes, which are
picked up by the M5 straps. The gaps match the macro halo and are kept free of
cells.

Pins
----

==========  =============================================================
edge        ports
==========  =============================================================
north       ``dec_valid``, ``dec_op``, ``dec_ready``
north-west  ``ahb_*``, ``hclk``, ``hresetn``
east        ``rob_ret_valid``, ``rob_ret_idx``, ``rob_flush_valid``,
            ``rob_flush_idx``, ``rob_flush_all``
south       ``dsp_valid``, ``dsp_uop``, ``dsp_credit``
==========  =============================================================

The south edge carries 460 pins and the north edge 197 decode pins besides the
88 of the AHB-Lite corner. The plan fixes no edge for ``clk``, ``rst_n``,
``scan_en``, ``scan_in`` and ``scan_out``.

Layers and power grid
---------------------

Signals are routed on M2 to M7, and M1 is used for pin access only. M8 and M9
carry supply only.

============  ==========================================================
layer         supply
============  ==========================================================
M1, M2        rails along the standard-cell rows
M5, M6        sparse straps, also connecting the banks' M4 supply pins
M8, M9        mesh over the whole core
M9            the block's supply pins (VDD and VSS straps)
============  ==========================================================

The grid must keep the static drop within 3% of the supply on each rail. The
block's analysis is the sign-off's. It feeds each net at the block's M9 pins,
takes the activity of the workload simulated on the final netlist at the
typical corner (0.70 V), and adds 1.5 mW to the Liberty power of each bank,
12 mW for the eight. A bank then draws about 6.2 mW.

The final report of the flow analyses the same grid at the slow corner
(0.63 V), also fed at the M9 pins. Its hook sets 0.06 transitions per
``clk`` cycle on every net, which gives the standard cells the workload's
12.4 mW, and adds the same 1.5 mW to each bank. With the stock activity of
0.1 the report put 109 mW into the standard cells and printed a drop of over
35%, which says nothing about the grid. The report's figure still differs
from the sign-off's, because its supply is lower and because it takes the
layer resistances of the flow's RC settings, where the sign-off takes the
kit's. Only the sign-off's figure is held to the limit.

========================  =======  =======  ===============  ===============  ================
analysis                  corner   power    drop on VDD      drop on VSS      run
========================  =======  =======  ===============  ===============  ================
sign-off                  TT       62.2 mW  2.54% (17.8 mV)  2.36% (16.5 mV)  signoff-a0-final
final report, stock       SS       147 mW   35.7% (225 mV)   36.6% (231 mV)   flow-run18
final report              SS       62.0 mW  2.72% (17.1 mV)  2.46% (15.5 mV)  flow-report-1
========================  =======  =======  ===============  ===============  ================

Both analyses find the worst drop on VDD at the supply pin of
``u_log.g_bank[3]`` in the east column (159.0, 42.8 um).

Timing budgets
--------------

The ``clk`` period is 1,176 ps at SS. The specification's limits take 35 ps of
setup uncertainty, and the plan applies a late derate of 5% to the path, so a
register-to-register path in ``clk`` has (1,176 - 35) / 1.05 = 1,087 ps of
delay before derating, clock-to-output and setup included. A port path has the
period less the external delay and the uncertainty, derated the same way.

=====================  =============================================  ========  ==========================================
path                   arithmetic                                     budget    consequence
=====================  =============================================  ========  ==========================================
register to register   (1,176 - 35) / 1.05                            1,087 ps
decode input           (1,176 - 530 - 35) / 1.05                      582 ps    D sits on the north edge
dispatch output        (1,176 - 590 - 35) / 1.05                      525 ps    O registers sit on the south edge
ROB input              (1,176 - 645 - 35) / 1.05                      472 ps    registered on the east edge
AHB-Lite ports         (2,500 - 1,000 - 35) / 1.05                    1,395 ps  registered in the north-west corner
bank read              218 ps typical x 1.10                          240 ps    read data registered beside the bank
=====================  =============================================  ========  ==========================================

The dispatch output budget also has to carry the clock insertion delay of the
O registers, so they are placed at the pins.

Bank read. The macro has a typical-corner timing view only, with a read access
of 218 ps. The budget adds 10% for the missing slow view and takes 240 ps.

Pick loop. The pick register is refilled in the same cycle that the firing
group takes tags from it. The lowest free tags are found in eight segments of
24 bits, each searched on its own, and a shift-and-merge select joins the
segment results with what is left in the pick register. The loop must fit in
one register-to-register budget.

Map loop. The fire decision and the pick register drive the write enables of
all 64 map entries, and the map values return to the rename logic in the next
cycle. On the planned regions of the outline the farthest entries are 95 to
109 um away in each direction (Manhattan distance), not the 70 um first
assumed. The budget takes about 100 um each way unless the two map halves are
shaped around the free list, and the map loop report of the placed timing run
replaces this estimate.

Early clock tap. The banks are clocked from a tap about 60 ps ahead of the
registers that launch into them at SS, so the 50 ps hold of the banks is paid
from the setup slack of the short write paths. The tap shrinks to about 34 ps
at FF, so hold into the banks is judged at FF with the tap as built.

Clocking
--------

``clk`` has one tree. Its gated branches behind ``ren_cg`` (map entries,
checkpoint halves, retirement map entries and pipeline registers) are balanced
with the ungated sinks, and the bank clock pins hang on the early tap. ``hclk``
has a tree of its own in the north-west corner. In scan shift both clocks run at
10 ns with ``scan_en`` set, which also enables every ``ren_cg`` gate.

Units
-----

The flop and cell counts below are estimates from the plan, to be replaced by
the synthesis figures.

==============================  ==========================================  ===================  ===================
module                          content                                     flops (estimate)     cells (estimate)
==============================  ==========================================  ===================  ===================
``ren_decode``                  skid buffer, crack register, compares       700                  3,500
``ren_map`` x 2                 32 map entries of one half                  256 each             7,500 each
``ren_ckpt`` x ``NUM_CKPT``     map copy (512) and allocation-since (192)   704 a copy           2,500 a copy
``ren_free``                    free and in-flight vectors, pick register   460                  6,000
``ren_log``                     bank control, row pointers                  200                  2,000
``ren_recover``                 flush adjustment, restore, walk             120                  2,500
``ren_commit``                  retirement map, commit pointer              560                  4,000
``ren_dispatch``                dispatch register, credit count             470                  2,000
``ren_ahb``, ``ren_cdc``,       slave, crossing, registers, counters        450                  2,500
``ren_csr``
total at ``NUM_CKPT`` = 4                                                   about 6,300          about 47,500
==============================  ==========================================  ===================  ===================

Room for revision B0
--------------------

Revision B0 adds the allocation reserve and the zero idiom as functional
changes on the routed A0 database, in the fire logic, the free list and the
crack stage. The first global placement keeps the density of the free-list and
decode regions at 50% (``SPARSE_REGIONS``), but the limit is lifted before
legalization and the timing repairs, and the crack stage ends denser than the
core. The measurements below show that the room and the clock leaves are
still ample for both changes.

Room on the A0 layouts
~~~~~~~~~~~~~~~~~~~~~~

The room was measured on the final databases of flow-run16 and of the A0
layout with the frozen outline, run flow-run17 (called a0 below).
The router runs ``flow/eco_room.tcl`` with the database, its SDC and its SPEF
named in ``ECO_DATABASE``, ``ECO_SDC`` and ``ECO_SPEF``, and the script writes
its figures to the file named in ``ECO_REPORT``. It stops with an error on a
database that is not placed or not routed, or when a scan flop is missing from
the chains.

Only the registers keep their names after synthesis, so each area is found from
its registers and the logic ahead of them.

========  ==============================================================  ==========  =====
area      cells                                                           flow-run16  a0
========  ==============================================================  ==========  =====
decision  ``u_rename.r_valid``, the clock gate ``u_rename.u_cg`` and the  103         105
          whole logic cone of the fire decision
pick      ``u_free.pick`` and ``u_free.pick_count``, with two logic       331         326
          levels ahead of them
free      every ``u_free`` register, with two logic levels ahead          2,294       2,305
crack     the crack register (``u_decode.c_*``, ``u_decode.g_crack``)     956         970
          and ``u_decode.u_crack_cg``, with two logic levels ahead
========  ==============================================================  ==========  =====

Free room is the row length within 10 um of these cells that no cell covers
once the fill and decap cells are removed. Tap cells count as covered. A small
gate is taken as a NAND2x1 (6 sites, 0.087 um2), so the allocation reserve
needs about 720 sites (10.5 um2) and the zero idiom about 1,500 sites
(21.9 um2). A flop slot is a free gap as wide as an SDFHx1 (25 sites). Each
cell of the table gives flow-run16 first and a0 second.

==========  =============  ===============  =================  =============
area        utilization    free area (um2)  free sites         flop slots
==========  =============  ===============  =================  =============
decision    54.6%, 50.1%   2,807, 2,693     192,501, 184,715   3,331, 3,288
pick        43.3%, 36.9%   1,673, 1,560     114,766, 106,973   2,177, 2,062
free        48.4%, 46.8%   5,153, 4,700     353,394, 322,325   6,447, 5,816
crack       62.1%, 57.7%   1,354, 1,575     92,894, 107,991    1,557, 1,826
whole core  55.1%, 54.9%   6,620, 6,651
==========  =============  ===============  =================  =============

The smallest room, at the crack stage of flow-run16, holds 62 times the sites
that the zero idiom needs in all, so room is not short in any area. Note that
the crack stage is denser than the core as a whole in both layouts, although
the decode region carries the sparse density. That limit acts only on the
global placement after the scan stitch and is removed before legalization,
and the timing repair after it adds cells without the limit. The pick register
and the free list are sparser than the core.

A new flop joins the clock leaf of the register beside it that has the same
clock gate. The slew with three more flops is the present slew scaled by
(loads + 3) / loads, which overstates it because part of the slew does not
grow with the load. The clock pin slew limit is 60 ps at the typical corner.

==========  ====================  =======================  =====  ========  ========  ===========  ==========
layout      register              leaf                     loads  TT (ps)   SS (ps)   TT, 3 more   load/limit
==========  ====================  =======================  =====  ========  ========  ===========  ==========
flow-run16  ``u_rename.r_valid``  clknet_leaf_94_clk       19     24.5      34.9      28.4         4.4%
flow-run16  ``pick_count``        clknet_leaf_103_clk      28     25.8      33.9      28.6         1.9%
flow-run16  ``free_count``        clknet_leaf_35_clk       27     26.6      35.2      29.6         1.9%
flow-run16  ``c_need``            clknet_leaf_5__006415_   26     25.3      36.7      28.2         4.9%
flow-run16  ``c_count``           clknet_leaf_2__006415_   25     23.3      34.2      26.1         4.5%
a0          ``u_rename.r_valid``  clknet_leaf_70_clk       17     22.7      30.4      26.7         4.3%
            and ``pick_count``
a0          ``free_count``        clknet_leaf_68_clk       15     23.6      35.1      28.3         6.4%
a0          ``c_need``            clknet_leaf_2__006413_   51     32.7      45.0      34.6         4.8%
a0          ``c_count``           clknet_leaf_3__006413_   54     31.4      43.6      33.2         4.7%
==========  ====================  =======================  =====  ========  ========  ===========  ==========

Of the clock nets that reach a register of these areas, 53 in flow-run16 and
52 in a0, all but two stay at or below 35 ps at the typical corner with three
more flops, and none uses more than 8% of its driver's Liberty load limit. The
two others must not take a new flop. The clock gate ``u_rename.u_cg`` hangs on
a trunk net of the tree (clknet_leaf_0_clk, 40.8 ps now and 61.2 ps by the
bound in flow-run16), and ``u_decode.u_crack_cg`` has a net of its own in
flow-run16 (58.0 ps by the bound) and shares one with a skid buffer gate in a0
(63.0 ps by the bound). No setting of the flow needs to change for revision B0.

The scan chains run through the areas as follows. A new flop is stitched in
after the region register next to it. The SDFHx1 flops have only an inverted
output, so every flop added to a chain inverts what that chain shifts out
behind it, and the chain flush test must expect the new polarity.

========  ===================  ===========  ===================================================
area      chains (flow-run16)  chains (a0)  neighbours of ``u_rename.r_valid``
========  ===================  ===========  ===================================================
decision  5                    5            ``u_rename.r_src[163]`` and ``u_rename.r_src[190]``
                                            in flow-run16, ``u_rename.r_old[19]`` and
                                            ``u_free.pick[15]`` in a0
pick      2, 3, 4, 5           3, 4, 5
free      0 to 5               0 to 6
crack     5, 6, 7              5, 6, 7
========  ===================  ===========  ===================================================

The chain order differs between the two layouts, so an ECO reads the chains
from the database it changes. Routing room, the slack of the fire decision and
of the pick loop with the new logic, and the skew that added loads bring were
not measured here.

Speed grade 1000
----------------

The speed grade runs the function of revision A0 with ``clk`` at 1.0 GHz
(1,000 ps at SS) in the outline of A0, as a drop-in for the same slot. Its
netlist and layout are built from the A0 RTL with the constraints and flow
settings in ``grade1000/``, and it is signed off as ``ren_1000``. Outline,
keep-out, pins, bank columns, layers, regions, scan and the clock tree are
those of A0. The sign-off holds the die area between 17,108 and 17,109 um2.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The 46% starting utilization sized the A0 core from the A0 netlist. The grade
keeps that core, so its utilization there is its own figure. Synthesis at
1.0 ns gives 50,885 cells against 50,505 for A0, and the grade fills 46.03% of
the core at the floorplan against 45.86% for A0. The target check reports
this figure for the grade instead of holding it to 46%, because the frozen
die, core and keep-out and the die-area goal of the sign-off hold the outline.

Timing budgets
~~~~~~~~~~~~~~

The external delays of the ports stay at 530, 645 and 590 ps and 1.0 ns,
because the wires beyond the pins do not speed up with the clock. Every core
port is registered at the edge, so the shorter cycle comes out of the time
inside the block.

=====================  ==============================  ========  ========
path                   arithmetic at 1,000 ps          grade     A0
=====================  ==============================  ========  ========
register to register   (1,000 - 35) / 1.05             919 ps    1,087 ps
decode input           (1,000 - 530 - 35) / 1.05       414 ps    582 ps
dispatch output        (1,000 - 590 - 35) / 1.05       357 ps    525 ps
ROB input              (1,000 - 645 - 35) / 1.05       305 ps    472 ps
AHB-Lite ports         (2,500 - 1,000 - 35) / 1.05     1,395 ps  1,395 ps
bank read              218 ps typical x 1.10           240 ps    240 ps
=====================  ==============================  ========  ========

The worst paths of A0 at sign-off are the pick loop and the map loop, with
43.0 ps to spare at 1,176 ps. Such a path takes 1,176 - 35 - 43 = 1,098 ps with
its clock skew, and at 1,000 ps it must lose 133 ps, about 12% of its delay.
The trial at 1.0 ns (run g1000-trial) showed that timing repair finds this
with SLVT and sizing alone: the pick loop ended with +36.8 ps and the map loop
with +94.5 ps at SS, and the ports became the closest class (ROB input
+27.4 ps).

Vt and sizing
~~~~~~~~~~~~~

Flops and clock cells stay LVT, and timing repair picks LVT, RVT or SLVT for
logic. The cap is 35% of the cells in SLVT. A0 uses 9.1% (of 65,085 cells);
the trial used 18.0% (of 67,067), so about half the cap is left for later
repair.

Power and drop
~~~~~~~~~~~~~~

At 1.0 GHz each bank draws its Liberty power scaled with the clock plus the
specification's 1.77 mW, about 7.3 mW, and the eight banks draw 58.4 mW. The
standard cells draw the 12.4 mW of A0 scaled to 14.6 mW, so the grade starts
near 73 mW. The A0 grid reads 2.54% at 62.2 mW, 0.29 mV per mW, and reaches
3% near 73.5 mW.

The A0 layout of run clean-12 was analysed with its powers scaled by 1.18
(73.4 mW) and the grid rebuilt with each change (run ir-study). The worst drop
sits at the VDD pins of the east banks, which lie 13 to 19 um east of the last
VDD strap on M9, so their current runs along M8 and then down the M7 pair over
the column.

==============================================  ================  ================
grid                                            VDD at 73.4 mW    VSS at 73.4 mW
==============================================  ================  ================
A0                                              2.99%             2.79%
M8 pairs 2.0 um wide every 6.0 um               2.92%
two M7 pairs over each bank column              2.42%
three M7 pairs over each bank column            2.25%             2.07%
three pairs and the wider M8 pairs              2.16%
==============================================  ================  ================

Halving the resistance of one layer at a time moved the worst drop by 0.78
points for M8, 0.14 for V7, 0.11 for M7, 0.07 for M6 and less for the rest.
M8 cannot gain much, because it is at most 2.0 um wide and a long M8 wire
needs 1.0 um of space, which allows a sixth more metal per net than now. More
M7 pairs over the bank columns take the banks' current from more M8 straps
through more V7 arrays. Four pairs do not fit in the 6.08 um column.

The grade takes three M7 pairs over each bank column and keeps the rest of the
A0 grid, with the M9 straps that are the supply pins. The worst drop then
costs 0.22 mV per mW, so 3% is reached near 98 mW if every current grows
alike. The banks' share is fixed, so the power allowance is taken as 95 mW,
which leaves the standard cells about 36 mW against the 14.6 mW expected.

The two new pairs on each column take 2 x 2 x 25 = 100 of the 2,497 M7 tracks
across the core, 4%. They lie over the bank columns, where there are no
pins, logic or ports.

Spare cells and the fire entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's base carries spare cells so that a late functional change can be
made in signal wires and vias alone (Argali-REN specification, section
Revision A1 of the speed grade). ``flow/spares.tcl`` places them after global
placement, before legalization, and finds what it needs by query: the fire
entry's loads, the registers ``u_free.free_count``, ``u_free.pick``,
``u_commit`` (west and east halves) and ``u_ahb``, and the core's free sites
between fixed cells, macros and blockages. Its report is
``reports/.../spares.txt`` of the flow. Figures below are those of run
a1-eco-1 (``runs/a1-eco.rst``).

Sets. Three kinds of cluster, all logic in SLVT at the smallest drive, flops
the scan flop ``SDFHx1`` in LVT like the rest of the registers:

==============  =====================================================  =====  ======  ========
cluster         cells                                                  ties   cells   um2
==============  =====================================================  =====  ======  ========
fire (3)        NAND3 2, NOR3 2, AOI211 2, OAI211 2, XNOR2 5, INV 3,    6      36      3.22
                NAND2 3, NOR2 3, AOI21 2, OAI21 2, AOI22 1, BUF 1,
                scan flop 2
path (3)        INV 4, NAND2 2, NOR2 2, AOI21 2, OAI21 2, AOI22 2,      4      24      2.19
                XNOR2 2, BUF 2, scan flop 2
grid (18)       INV 2, NAND2, NOR2, AOI21, OAI21, AOI22, XNOR2, BUF     2      13      1.46
                1 each, scan flop 2
==============  =====================================================  =====  ======  ========

In all 414 cells in 24 clusters: 300 logic spares, 48 scan flops (46 on
``clk``, 2 on ``hclk``) and 66 tie-low cells, 42.47 um2, 0.55% of the logic
area at placement (7,702.5 um2) and 0.52% of that of the final layout
(8,235.6 um2), against the budget of 1.5% (``SPARE_AREA_PCT``, which the
placement script and the target check both hold).

Sizing. Rule 8 in its registered form (revision A1) maps onto 19 spare gates,
one spare flop and one spare inverter after it (``eco/gates/reserve_registered.sv``,
mapped by ``tools/eco_spare_gates.tcl``; the scan flop has an inverted output
alone): INV 5 (the one after the flop among them), XNOR2 5, OAI21 3, AOI21 2,
NAND3 2, AOI22 1, NAND2 1, AOI211 1 and the flop. Three such changes take NAND3 6 of 6, XNOR2 15 of 39, INV 15 of
57, OAI21 9 of 30, AOI211 3 of 6, the flop 3 of 46 on ``clk``, and every other
type less than a third, so the set holds rule 8 twice over and one change of
the same size elsewhere. The three fire clusters alone hold one mapping and
all of a second but one inverter. A1 takes 4 of its 21 cells from the grid
clusters ``grid_3_1``, ``grid_4_2`` and ``grid_4_3``, which lie nearer than a
fire cluster to where their fan-in and fan-out put them, and no cell of A1 is
more than 24.1 um from that place (run a1-eco-1).

Clusters. The fire clusters sit at the fire entry (91.6, 92.2), at the mean
place of the free count (81.9, 36.5) and at that of the pick register
(88.2, 58.2); the path clusters at the west and east halves of the commit
stage (21.0, 44.6 and 146.9, 33.9) and at the AHB-Lite registers (6.8, 92.3,
on ``hclk``). The grid has a pitch of 27 um (``SPARE_GRID_PITCH``): 6 columns
of 26.6 um and 4 rows of 25.0 um over the core, of which the 6 nodes that lie
within half a pitch of a data-flow cluster are left out. Each cell lands on
the nearest free site within four rows of its cluster's point, so none sits in
the keep-out, the bank columns or their blockages. The target check measures
the largest distance from a core cell to the nearest spare: 20.5 um on the
final layout (20.3 um at placement), against the plan's "about 20 um", which
the check takes as 22 um.

Ties, outputs and flops. Each cluster's inputs are held low by tie cells of
their own (at most twelve inputs a tie, on nets ``spare_CLUSTER_tieN_lo``), and
every output is open, so a change cuts only a tie. The scan flops take their
domain's clock port net before the clock tree is built, so the tree gives each
an ungated leaf of that domain: never the banks' early tap, never a map
entry's gated leaf. The chain stitcher puts the ``clk`` flops in chains 0 to 7
and the two ``hclk`` flops in chain 8, with their data inputs on a tie. The
spares are FIXED from placement on and marked do-not-touch (the flops after
stitching), so no repair step sizes, moves, buffers or uses them; the target
check fails if any is not FIXED. The spares report and the target check count
them apart from the logic.

Fire entry. ``flow/fire_entry.tcl`` finds the hold register's loads that reach
the fire decision and moves them behind an AND2 (``fire_entry``), whose
second input a tie-high cell (``fire_entry_tie``, net ``fire_entry_tie_hi``)
holds at its neutral value. ``flow/spares.tcl`` places the gate and its tie at
the mean place of those loads, FIRM, before legalization. The placed netlist
is proved equal to the A0 RTL (``make GRADE=1000 equiv``), and the gate is
timed with the base. Revision A1 moves the tie-high input onto the output of
a spare flop of the ``fire_entry`` cluster.

Revision C0
-----------

Revision C0 is synthesized from its own sources and laid out in A0's outline,
regions, pins, bank columns and grid, with ``c0/config.mk`` on top of A0's
settings. Its utilization at the floorplan is 45.8% of A0's core, reported and
not held, since the die-area goal holds A0's outline from both sides.

Spares. ``flow/spares.tcl`` places the grade's set (fire, path and grid
clusters, the fire entry) and, with ``SPARE_ZERO_CLUSTERS``, six clusters for
a late fix of the zero idiom, which touches every lane: one at the mean place
of each op slot's crack register bits (``u_decode.g_crack`` of lanes 2k and
2k + 1) in the north band, and one at the mean place of the cells that drive
each map half's bits of the rename register's new and old tags, which are the
gates that force tag 191. Each holds eight inverters, eight NAND2 and eight
NOR2 gates and two each of AOI21 and OAI21, in SLVT at the smallest drive,
with their ties, and no flop. They are added after the grid, so that their
narrow sets leave every grid node in place (in run c0-flow-6 the hi map's
cluster took the place of the grid node at the east edge, and a port buffer
there was 24.7 um from a spare). Figures of run c0-flow-7:

================  ===================  =======  ========
cluster           place (um)           cells    um2
================  ===================  =======  ========
crack_0 to 3      87.2, 60.8, 84.3,    33 each  1.79
                  106.6 at y 94 to 98
map_lo, map_hi    31.2, 74.4 and       33 each  1.79
                  135.9, 62.9
fire (3)          at the entry, the    36 each  3.22
                  free count and the
                  pick register
path (3), grid    as in the grade      24, 13   2.19,
(18)                                            1.46
================  ===================  =======  ========

In all 612 cells in 30 clusters, 53.23 um2, 0.70% of the logic area at
placement against the budget of 1.5%. The target check holds the area, the
reach (no core cell more than 22 um from a spare), the six clusters' eight
copies of a gate type, and the fire entry (``--fire-entry``: an AND2 between
the hold register and the fire decision, its second input on the tie-high
cell alone, both fixed).

Rows beside the keep-out. As in the compact derivative, the two row strips
beside the keep-out stay empty over its span (``KEEPOUT_RAIL_ROWS``), because
the flow cuts the rail on the box's edge there and the drop analysis of the
tree's database found 16 cells cut off from VSS (run c0-drop-1).

Power. C0 keeps A0's grid. Its power on the workload is B0's within 1%, and
the drop before routing is 2.72% VDD and 2.47% VSS at 61.6 mW (run c0-drop-2,
``make placed-drop-c0``).

Compact derivative
------------------

The compact derivative ``ren_compact`` lays out revision A0's netlist in the
core's compact slot, with its settings in ``compact/config.mk``
(architecture, section Compact derivative). Everything that this section
does not name is A0's flow.

Outline. It is derived as A0's was, from the areas of synthesis run
synth-ckpt3 (6,527.1 um2 of cells and 817.2 um2 of banks), at 55% starting
utilization and 1.6:1: (6,527.1 + 817.2) / 0.55 = 13,353.3 um2, a height of
sqrt(13,353.3 / 1.6) = 91.36 um rounded up to 339 rows (91.53 um), and a width
of 13,353.3 / 91.53 = 145.89 um rounded up to 2,702 sites (145.908 um). The
die adds A0's margin of 2.16 um on each side.

==========  ===============================================  ==========
item        box (um)                                         area (um2)
==========  ===============================================  ==========
die         0, 0 to 150.228, 95.850                          14,399.4
core        2.16, 2.16 to 148.068, 93.690                    13,355.0
keep-out    54.486, 41.850 to 66.528, 54.000                 146.3
==========  ===============================================  ==========

The keep-out is 12 um square around 40% of the core width and half its
height, (60.523, 47.925) um, with its edges moved outward to the site and row
grid, 12.042 x 12.150 um, and A0's rules. The specification's die-area goal
holds the die between 14,399 and 14,400 um2, and the target check holds die,
core and keep-out to these boxes (and fails on ``tests/cases/bad_compact_outline.mk``
and ``bad_compact_keepout.mk``). At the floorplan the netlist fills 54.83% of
the core (cells 6,505.8 um2 and banks 817.2 um2 of the netlist now in use).

Bank columns. Four banks a column on the west and east core edges, placed by
``flow/macros.tcl`` on whole M4 tracks, 73.248 um of the 91.53 um height:
x 2.16 and 141.988 um, y 11.088, 29.904, 48.72 and 67.536 um. That leaves
11.09 um below and 15.1 um above the columns.

Regions. The same query of ``flow/floorplan.py`` and ``flow/regions.tcl``
places A0's regions again with the compact figures, with one change of rule:
A0's rule stretches the lo map's slice over the keep-out, which in the
compact core would leave the free list, the hi map and the hi commit half
70 um of the 99 um they need. Here the five middle slices share the width
beside the keep-out, and the slice that holds its centre, the free list's, is
widened by the box and its clearance (``--keepout-joins-slice``); the free
list takes 65% like the other regions (``--density free=0.65``), since the
derivative carries no later functional change, and no region keeps sparse
corners. The regions' densities are 0.65 to 0.69, against up to 0.754 in
A0, and 1,728 um2 of the core stays outside the regions for the cells of no
region (A0 1,420 um2). The trials are in ``runs/compact.rst``.

Pins. A0's edges and order, spread by ``flow/pins.tcl`` on the compact die:
460 pins on the south edge over 146 um (3.2 per um, A0 2.9), 197 decode pins
on the north edge, the ROB's pins on the east edge beside the column, 88
AHB-Lite pins on M6 over the north part of the west edge beside the column,
and the 23 clock, reset and scan pins on M4 below the west column, in the
8.93 um from the core's edge to the column (about 2.3 um needed; the pin
script stops if they do not fit).

Grid. The grade's grid, with three M7 pairs over each bank column, and the M9
pairs, which are the block's supply pins, placed by query over the bank
columns: one pair centred over each column (5.200 and 145.028 um) and the
rest evenly between at 19.975 um, no further apart than A0's 21.6 um
(``PDN_M9_OVER_COLUMNS``). No M5 or M6 strap is added. The taps that the
tap column puts under the keep-out's span in the rows beside it, whose rail
stops at the box, move to the nearer side of the span, and those two row
strips hold no cell (``KEEPOUT_RAIL_ROWS``).

Routing budget. The core gives about 128 um of M2 to M7 track per um2. The
derivative's global route of its final layout (run compact-flow-5, the
layout of run clean-15) used M2 52%, M3 47%, M4 64%, M5 37%, M6 64% and M7
31% (A0 47, 43, 59, 32, 59 and 28%) for 814 mm of wire, with one gcell edge
one track over at the keep-out, as A0. The maps' halves and the free list
around the keep-out are where the layers' use peaks, as in A0, and 31.9% of
the die is above 100% of what detailed routing can fill (A0 13.8%); the
routed wire is 676 mm at sign-off (A0 735 mm).

Utilization. On the 55% basis (cells and banks over the core), the target
check reports 63.14% at placement and 66.28% on the final layout of run
clean-15, against the plan's figure of about 67% (design review C3); A0's
layout gives 53.34% and 56.29% on its own core.
