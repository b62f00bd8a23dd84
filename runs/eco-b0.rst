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
it moved was not found. The stage now puts any moved start cell back and
legalizes the patch again. Run eco2-b, the same ECO with that step::

  cells added 286, moved 0 (one put back), removed 0, resized 0
  worst setup slack +5.6 ps, hold +16.8 ps (router's finish report)
  route: 0 violations; scan shift: PASS, 9 chains, 6,037 flops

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
both ECO counts.

Not run
-------

- The timing of either ECO by the sign-off, until run signoff-b0.
- A proof of the zero idiom from any power-up state, which cannot hold.
