ECO runs of revision B0 (eco1, eco2)
====================================

Both ECOs start from the A0 database that ``make`` rebuilds at the netlist
freeze. Its DEF and netlist were compared with those of run release-a0
(the layout of run signoff-a0-final) and are equal line for line, apart from
the header. Each ECO is a gate module in ``eco/gates``, mapped to cells on
its own and spliced into the start netlist by the registers, nets and pins
that ``eco/eco1.spec`` and ``eco/eco2.spec`` name. The spliced netlist is
proved equal to the patched sources before any layout work, and the routed
netlist is proved again afterwards. The timing figures below are the router's
own, from its finish report, and not the sign-off's.

Reserve (eco1)
--------------

Run eco1-a put fire rule 8 as it then stood, the lagging free count compared
with ``need + 4`` or ``need + 12``, in front of the hold bit's input to the
fire decision. It was equal to its RTL before and after routing, but the
26 gates of the comparison added about 300 ps to the fire decision, which is
the least slack of the block::

  cells added 75 (26 gates, 49 of the timing repair), moved 0, removed 0, resized 0
  worst setup slack -150.9 ps, TNS -33.5 ns (router's finish report)
  route: 0 violations; scan shift: PASS, 9 chains, 6,037 flops

The worst path ran from ``u_free.free_count[1]`` through five gates of the
comparison into the hold term at 715 ps, where the rest of the fire decision
needs about 560 ps. Two changes followed. Rule 8 now takes every group's need
as eight and compares with 12, or 20 after a fire at the last edge, which is
two gate levels. The gates join the fire decision at the last OR that the
hold bit enters (net ``_031953_``, which is the hold bit ORed with other
conditions that stop the fire), four gate levels later than the hold bit's
own input.

Run eco1-b, with commit c6496bc's scripts on the working tree of the rule as
committed in bb36b1b::

  gate module: 12 cells; spliced netlist against the reserve RTL: EQUIVALENT
  cells added 25 (12 gates, 13 of the timing repair), moved 0, removed 0, resized 0
  worst setup slack +8.9 ps, hold +16.3 ps (router's finish report)
  route: 0 violations; scan shift: PASS, 9 chains, 6,037 flops
  routed netlist against the reserve RTL: EQUIVALENT

The setup margin of 8.9 ps is the router's estimate. Sign-off times the
layout on its own extraction and has not been run on it.

Zero idiom (eco2)
-----------------

The first form of the zero idiom gave 191 to later ops of the same group
through the intra-group override. As gates in the frozen netlist it needs the
tag forced into 24 source and 6 old-tag overrides and every later lane's pick
position moved down, and synthesis computes those positions for the
overrides from intermediate sums with no register name. The zero idiom is now
honoured only for the last op of a group, and renaming reads the pick
register through a view whose positions from ``need`` on read 191
(specification, section Revision B0).

Four proofs of the spliced netlist failed on the way, each on the record of a
lane a few dozen cycles after the start:

============================================  =========================================
form of the splice                            cause
============================================  =========================================
new tag forced at the root of each lane's     in-group override left out, zero writer
tag tree, override positions moved            positions moved through unnamed sums
new tag forced, last op only                  tree inputs bound in the wrong polarity
pick register view, last op only              clock inverters (``CKINVDC``) not followed
                                              in the tree, and the view's inputs bound
                                              to the register's complement output
============================================  =========================================

The first two rows compared from any power-up state. Tag 191 is also kept
out of the free vector from power-up on, because there the register could
hold 191 free.

The last form passed once the proof started from the reset of both clock
domains and was given no hints. From an arbitrary power-up the crack
register, which has no reset, can hold a group whose positions reach past its
need, and the view then differs, so the comparison from any power-up state
ended INCONCLUSIVE ("no relation between the registers was found; name the
reset"). The hints of the A0 synthesis describe the A0 logic; with them the
proof from the reset also ran out of its budget after 1,249 s, and without
them it took under two minutes.

Run eco2-a started from the layout of run eco1-b. Its first try forced the
free count's new reset value of 127 at the register's input, which put a gate
at the end of the free count's 192-bit sum and missed setup by 73.6 ps with
293 cells. The free-count register now keeps loading 128 while the reset is
held (specification, section Revision B0), and the run gave::

  gate module: 126 cells, and 64 inverters for the pick bits that reach renaming
  in both polarities (190 spliced cells); spliced netlist against the B0 RTL,
  from the reset: EQUIVALENT
  cells added 286 (190 gates and inverters, 96 of the timing repair), moved 1,
  removed 0, resized 0, so 287 of the 300 allowed
  worst setup slack +5.7 ps, hold +16.9 ps (router's finish report)
  route: 0 violations; scan shift: PASS, 9 chains, 6,037 flops
  routed netlist against the B0 RTL, from the reset: EQUIVALENT

The moved cell is ``_050888_``, an inverter on one of the pick register's
trees, which the legalizer moved by 0.27 um although every start cell was
locked, and the sign-off's frozen check failed on it (run signoff-b0a). Why
it moved was not found then (the cause is given under run eco2-c below). The
stage put any moved start cell back and legalized the patch again. Run eco2-b,
the same ECO with that step::

  cells added 286, moved 0 (one put back), removed 0, resized 0
  worst setup slack +5.6 ps, hold +16.8 ps (router's finish report)
  route: 0 violations; scan shift: PASS, 9 chains, 6,037 flops

Moved start cell (eco2-c)
-------------------------

The inverter ``_050888_`` was not moved by the legalizer. The ECO script set
the start cells LOCKED only around ``detailed_placement`` and kept them from
the timing repair with ``set_dont_touch`` alone, which keeps a cell's
connections but not its place. ``repair_design`` put a slew buffer on
the new net ``eco2_pick_view_8_n`` into the 0.16 um gap beside the inverter,
which was still PLACED, and pushed the inverter 0.27 um to the left to make
room. The first comparison with the start positions came after the next
legalization, so the move was reported there. That legalization itself moved
no cell (its total displacement was 0.0 u).

The stage was run again on the layout of run eco1-b with the position,
status and orientation of ``_050888_`` and the number of start cells away
from their start position printed after every step. The inverter kept its
instance, status and orientation (MX) throughout, was LOCKED and in place
before and after both legalizations, and moved only in ``repair_design``
(``dnt`` is the dont-touch flag, and the database id of 117 shows that the
instance was never made anew)::

  probe: after global_route -start_incremental 2: _050888_ INVx2_ASAP7_75t_L PLACED 82512 83430 MX dnt=1 id=117
  row: before repair_design: 82512 82728 _050888_ INVx2_ASAP7_75t_L PLACED
  row: before repair_design: 82890 83484 _068915_ AO332x1_ASAP7_75t_R PLACED
  probe: after repair_design: _050888_ INVx2_ASAP7_75t_L PLACED 82242 83430 MX dnt=1 id=117
  probe: after repair_design: 1 start cells off origin: {_050888_ PLACED (82512 83430 MX)->(82242 83430 MX)}
  row: after repair_design: 82242 82458 _050888_ INVx2_ASAP7_75t_L PLACED
  row: after repair_design: 82458 82890 load_slew29695 BUFx5_ASAP7_75t_R PLACED
  row: after repair_design: 82890 83484 _068915_ AO332x1_ASAP7_75t_R PLACED

The same run with every start cell LOCKED during ``repair_design`` and
``repair_timing`` left all of them in place, with the same worst slacks
before routing (+3.5 ps setup, +19.9 ps hold).

The ECO script now sets every start cell LOCKED once, after the fillers are
removed and before the patch is spliced, and gives each its own status back
just before the database is written. The put-back step is gone. In its place
the stage compares every start cell's position and orientation with the start
after each legalization and after the repair, and stops with an error on any
difference, because the cause lies in the script and a move now means a new
fault. A copy of the script that unlocks the start cells around the repair,
as before, stopped at that check on the same inputs::

  eco: 1 start cells moved by repair
  start cells moved by repair: _050888_ (82512 83430 MX to 82242 83430 MX)

Run eco2-c is the ECO 2 stage with the changed script on the layout of run
eco1-b, from the same splice, taken through the route, the final report and
the cell comparison as ``eco/layout.mk`` does, with the steps run by hand::

  eco: 0 start cells moved by legalization
  eco: 0 start cells moved by repair
  eco: 0 start cells moved by legalization
  cells added 285, moved 0, removed 0, resized 0 (PASS: 285 cells added or moved, limit 300)
  routed netlist against the B0 RTL, from the reset: EQUIVALENT

==============================  ==================  ==================
figure                          run eco2-b          run eco2-c
==============================  ==================  ==================
start cells moved               1, put back         0
cells added                     286                 285
of the timing repair            96                  95
worst setup slack               +5.6 ps             +4.35 ps
worst hold slack                +16.8 ps            +16.86 ps
route violations                0                   0
scan shift                      PASS                PASS
==============================  ==================  ==================

The slacks are the router's finish report. With the start cells locked, the
slew buffers find other sites, the setup repair starts from 20 failing
ends instead of 31 and ends with one buffer fewer, and the setup margin is
1.25 ps smaller.

Because the ECO script is an input of both stages, ``make`` redoes ECO 1 as
well. Both were run again in a separate build folder with the changed script,
ECO 1 from the A0 layout (run eco1-c) and ECO 2 on that layout (run eco2-d).
The splice of ECO 2 came out the same as for eco2-c, and no start cell moved
in either stage:

=====================================  ==================  ==================
figure                                 run eco1-c          run eco2-d
=====================================  ==================  ==================
cells added (gates, timing repair)     25 (12, 13)         291 (190, 101)
cells moved, removed, resized          0, 0, 0             0, 0, 0
worst setup slack                      +10.28 ps           +8.17 ps
worst hold slack                       +16.26 ps           +16.96 ps
route violations                       0                   0
scan shift                             not run             PASS
routed netlist against its RTL         not run             EQUIVALENT
=====================================  ==================  ==================

Run eco2-d leaves 9 of the 300 cells allowed, against 15 in run eco2-c, and
the two ECOs together add 316 cells.

Zero idiom on every op (eco2-trials)
------------------------------------

The requirements rename every marked op as a zero idiom, wherever it stands in
its group. ECO 2 does so only for the last valid op, and three ways of doing
it for every op were counted against the 300 cells of one ECO (run
eco2-trials, ``make eco-trials``). Their sources are in ``eco/trials``. The
first two are gate modules for the layout of ECO 1, and every count is of
cells before any timing repair, which added half as many again to ECO 2.

=================================  ==========================  ===============
method                             cells                       result
=================================  ==========================  ===============
pick register expanded in front    450 spliced (386 gates,     equal to its
of renaming                        64 inverters)               RTL from reset
zero marks of the overrides        799 gates and 24 flops      counted only
registered in the crack stage
fan-in cones of the changed        16,015                      counted only
registers, from a resynthesis
=================================  ==========================  ===============

Expanded pick register. The crack stage is left as in revision A0, so every
lane keeps its pick position, and only ``need`` leaves out the lanes of zero
idioms. Renaming reads the pick register through a view in which the
positions of zero-idiom lanes read 191 and every other position reads the
next tag of the pick register in order. The view is the one change of the
trial sources (``eco/trials/zero-every-op.patch``), and the spliced netlist
was proved equal to them from the reset. It is a full shifter of eight 8-bit
positions behind the pick register, and it misses its own 150 ps budget by
302 ps before any wire, so it would also cost the most repair of the three.

Registered zero marks. The crack stage counts pick positions over the lanes
that take a tag and, for each of the 24 overrides, finds the youngest older
writer and registers whether it is a zero idiom. Renaming forces 191 into the
new tag of each zero-idiom lane and into each marked override. The crack
register's inputs of the overrides come from compares that synthesis merged
with the skid-buffer selection, with no net of their own, so the gate module
compares the register numbers again. That and the 32 forced 8-bit values give
the count.

Resynthesized cones. Synthesis of the trial sources gave 50,711 cells. The
registers whose inputs the change alters (the need, the rename register, the
map and the checkpoints, and bit 191 of the free vector) have 16,015 cells in
their fan-in cones, which a patch made from the resynthesis would copy.

A cheaper form was followed on paper and given up before a gate module. It
kept the A0 positions of zero idioms among the first two ops as holes in the
pick register and gave later zero idioms a position past ``need``. The frozen
netlist fixes the positions of the first two ops: the position of lane 0 is a
constant, that of lane 1 is the write bit of lane 0 on the same net as the
override compares, and the override positions of the last op read only two
bits from lanes 2 and 3. Holes in turn need the free list to take the tags of
the fire from one count and mark them in flight from another, and the
synthesized free list derives both from one set of gates.

The zero idiom stays limited to the last op of a group, with ECO 2 as before,
and the limit stands in ``signoff/pending`` with the count of the expanded
pick register.

Throughput with zero idioms (workload-zero)
------------------------------------------

The B0 testbench's workload (``+test=workload +revision=b0``, seed 1) was run
in the simulator on the patched sources with 0, 10 (its default) and 50
percent of the ops marked on the reserved bit (``+zero_pct``). Groups are
full, as decode sends them, and only a marked last op is renamed as a zero
idiom:

===============  ======================  ===================  ===============
marked ops       half micro-ops a cycle  zero-idiom lanes     rename latency
===============  ======================  ===================  ===============
0%               8.000                   0                    4
10%              8.000                   624                  4
50%              8.000                   2,928                4
===============  ======================  ===================  ===============

Marked ops in other positions take a tag as ordinary ops, so the rate stays
at 8.0 whatever the share. The bench does not count those.

Sign-off
--------

Run signoff-b0a, on the first layouts, failed frozen on the moved inverter
and on the exception names, which match no change because added cells are
not changes, and gate simulation and equiv on the B0 netlist: that netlist
had no rule of its own and came from older patches. Run signoff-b0b passed
every check but the pending row of equiv, whose items all passed. The row
was removed, and run signoff-b0c (commit 918fcbf) gave::

  SIGNOFF PASS ren_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  setup_slack_ns=0.027197 hold_slack_ns=0.009745 power_mw=62.472 eco_cells=311

The target check of the own checks read 56.06% utilization in run signoff-b0b,
because the ECO runs had rewritten the floorplan figures from their own
netlist. The ECO runs now get the A0 netlist, and ``make checks-b0`` passed
on the same layouts: four-state reset, scan shift, target check 23 of 23 and
both ECO counts. The four-state reset then ran on the patched RTL and the
resynthesized netlist only, not on the netlist of the ECO layout.

Reset check on the ECO netlist
------------------------------

The reset check now runs on the netlist of the routed ECO 2 database, the
one that goes to GDS, besides the RTL and the resynthesized netlist, and its
own fault ties one reset input of a copy of that netlist. Every cell of the
netlist (275 kinds, scan flops, clock tree buffers and tie cells among them)
has a model, and a cell without one stops the simulator with an error, which
fails the check. Run checks-b0-eco (``make checks-b0`` on the working tree
over commit f4f599c)::

  xprop: PASS on RTL, 9 runs
  xprop: PASS on build/b0/eco2/ren.v, 9 runs
  xprop: input A of _051954_ (OR2x2_ASAP7_75t_R) tied to 0, the reset of u_dispatch.dsp_valid[0]$_SDFF_PP0_, which drives dsp_valid[0]
  xprop: PASS, the bench failed 1 of 9 runs of the netlist copy with the reset tied off
  scan shift: PASS on build/b0/eco2/ren.v, 9 chains, 6037 flops
  targets: 23 passed, 0 failed
  xprop: PASS on build/b0/synth/ren.v, 9 runs

All three passing subjects read ``STATUS`` as 0x179 and give the signature
08f43b0213bfc4b2, so the ECO netlist leaves no checked output unknown after
reset. In the copy with the reset tied off, the gate joins the reset to the
flush term that clears both the dispatch valid bits and the decode skid
count, and the four-state run sees ``dec_ready`` unknown in 73 samples,
``dsp_valid`` in 71 and ``ahb_hrdata`` in 1. The eight random starts
of the copy pass, so the four-state run alone finds this fault.

Not run
-------

- The timing of either ECO by the sign-off, until run signoff-b0.
- The sign-off on the layouts of runs eco2-c, eco1-c and eco2-d.
- Scan shift and the routed proof of run eco1-c.
- A proof of the zero idiom from any power-up state, which cannot hold.
- Proofs of the registered zero marks and of the resynthesized cones, and the
  timing repair and layout of any trial.
- A zero-idiom op in the reset testbench, until run xprop-zero-1 below.

Reset check with a zero idiom (run xprop-zero-1)
------------------------------------------------

The reset testbench now sends a second group after the first, with bit 15 of
the last op's payload set, so the zero-idiom logic of B0 runs from the reset
state too. It requires 12 micro-ops from the two groups. Run xprop-zero-1 is
``scripts/xprop.py`` on the working tree over commit 02670b9 with the
changed bench, on each subject:

==========================================  =======  ==================
subject                                     result   signature
==========================================  =======  ==================
A0 RTL                                      pass     280b269a165db8b1
B0 RTL (``--replace`` of the patched files)  pass     a7eed9050f47402f
B0 ECO 2 netlist                            pass     a7eed9050f47402f
B0 ECO 2 netlist, reset cut                 fails    as it must
==========================================  =======  ==================

Each passing subject ran nine times (four-state and eight random starts) with
12 micro-ops seen and no unknown sample. B0's signature differs from A0's,
because the marked op takes the zero tag in B0, and the ECO 2 netlist gives
the signature of the B0 RTL. The copy of the ECO netlist with the reset of
``dsp_valid[0]`` tied off failed one of its nine runs.
