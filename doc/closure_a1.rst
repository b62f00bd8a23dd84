Closure of revision A1 of the speed grade
=========================================

Revision A1 of the speed grade 1000 (``ren_1000_a1``) is the grade with fire
rule 8 in its registered form (Argali-REN specification, section Revision A1
of the speed grade), made as a metal-only change on the grade's base with
spare cells: the same cells in the same places, fill too, with signal wires
and vias changed alone. The spare cells and the fire entry of the base are
described in the Argali-REN floorplan and budgets, section Spare cells and the
fire entry.

Closure
-------

Three attempts decided the form of the change (``runs/a1-trials.rst``).
Rule 8 as revision B0 has it, combinational from the registers into the
entry, missed by 195.8 ps at global route (run a1-trial-1): the compare of
the free count and three hops between clusters take about 400 ps where the
fire decision needs the rule about 200 ps after the edge. Rule 8 then took a
registered form with its thresholds derived again (28 and 20 behind a fire,
20 and 12 without) and proved (run a1-proof-2), which passed at global route
with +133.5 ps through the entry on the base of run spares-1 (run
a1-trial-2). The metal-only stage of that form on the base that is released
(run a1-eco-1) gave +83.0 ps through the entry at global route, and +99.1 ps
on the sign-off's extracted layout at SS.

Then the proof of the rewired netlist could not pair the spare flop with the
sources' register, first because the flop took the rule's complement, then
because the sources loaded it from ``fire`` and the layout from ``fire``
with the reset folded in, then because its name differed
(``runs/a1-eco.rst``). The gate module gives the rule itself with a spare
inverter after the flop, the sources count no fire in reset as the valid bit
does, and the proofs read a copy of the netlist with the flop named after
the register. Even so the proof before layout passed in about a minute in
one run and ran out of its budget in the first clean run (clean-14); guided
by the stages of the A1 sources' synthesis, as the grade's own proofs are,
it passes in under half a minute.

Spares
------

A1 uses 21 spares: 19 gates (INV 4, XNOR2 5, OAI21 3, AOI21 2, NAND3 2,
AOI22 1, NAND2 1, AOI211 1), the scan flop ``spare_fire_pick_29`` and the
inverter after it:

=================  ==========================================================  ====
cluster            cells                                                       used
=================  ==========================================================  ====
``fire_free``      OAI21 2, INV 2, AOI21 1, NAND3 1                            6
``fire_pick``      INV 2, the flop, AOI22 1, OAI21 1, AOI211 1                 6
``fire_entry``     XNOR2 3, NAND3 1, INV 1 (after the flop)                    5
``grid_4_3``       NAND2 1, XNOR2 1                                            2
``grid_3_1``       AOI21 1                                                     1
``grid_4_2``       XNOR2 1                                                     1
=================  ==========================================================  ====

325 free spares are left: INV 52, XNOR2 34, NOR2 33, NAND2 32, AOI21 28,
BUF 27, OAI21 27, AOI22 26, NOR3 6, OAI211 6, AOI211 5, NAND3 4, and 45 scan
flops on ``clk``, besides the two ``hclk`` flops of the AHB-Lite cluster.

Nets and layers
---------------

The change touches 54 nets: 17 register outputs and the R valid register's
D net that the rule reads, 20 new nets, the flop's output (which also feeds
its chain), the entry's old tie-high net and 14 tie-low nets. Its wires lie
on M1 to M7 with their vias; M8, M9, V7 to V9, the rails, the straps, the
clock nets, the cells and the fill are unchanged, as the sign-off's frozen
check shows (0 cells added, removed, resized or moved; base layers, ports,
pins, pin order, outline, clock tree and V7 to V9 with M8 and M9 unchanged).
The frozen check counts 90 rerouted nets: the detailed router added short
patches beside the new wires to 36 untouched signal nets, none of them a
clock net. That misses the goal of 54 and stands in ``tb/pending``; the
three other routes tried are in ``runs/a1-eco.rst``.

Sign-off
--------

Run signoff-a1-1 (``make signoff-a1`` on the working tree of commit db32ea8)
passed 27 checks and failed frozen (the configuration's layer list, since
corrected, after which the frozen check passed alone), goals (the rerouted
nets) and record (no row yet).

=============================  ============================  ============================
figure                         grade base (signoff-g1000-2)  A1 (signoff-a1-1)
=============================  ============================  ============================
setup at SS                    +29.6 ps (pick loop)          +27.8 ps (``u_commit.next_idx[3]``
                                                             to ``u_recover.walk_row[2]``)
through the entry at SS        (tie)                         setup +99.1 ps, hold +251.8 ps
into the rule's flop at SS     --                            setup +424.3 ps, hold +143.4 ps
hold at FF                     +15.2 ps                      +15.2 ps
hold at SS                     +35.5 ps                      +35.3 ps
static drop                    2.24%                         2.24%
power                          72.8 mW                       72.8 mW
DRC, LVS                       0, pass                       0, pass
throughput, latency            8.0, 4 cycles                 8.0, 4 cycles (ROB at 6 cycles)
=============================  ============================  ============================

A1's worst setup path starts at a register whose output the rule now also
reads; its new loads cost that path 1.8 ps. Run clean-14 rebuilt A1 from a
clean checkout with the same final DEF and ended ``SIGNOFF OPEN ren_1000_a1:
27 passed; open: goals``, and its release run ended ``SIGNOFF FAIL
ren_1000_a1: 29 passed; failed: goals`` with the same figures (run
release-a1-14, ``runs/release-14.rst``): A1 ships in release 1.4 as not
signed off.

Own checks: the four-state reset on A1's netlist, the scan shift through all
nine chains with the flop in its chain, the target check on A1's final DEF,
``make a1-proof`` (rule 8 at every fire, and its three thresholds one off
failing), ``make a1-gates-proof`` (the same proof with the change's gates as
mapped on the spares loading the rule's register: it passes in 244 s, and
with the mapped gates of the threshold 27 for 28 it fails at step 17, run
a1-gates-proof-1), and the proof of the whole spliced netlist with that
threshold against the A1 sources, which must end NOT-EQUIVALENT. That last
one ended INCONCLUSIVE after 1,419 s with no trace found from reset (run
a1-mutant-1): a difference needs the free count at 27, some thirteen fires
after reset. It stays in ``make signoff-a1`` as a listed miss, so that target
ends with exit 1.

Hand-off
--------

The views of A1 (``make handoff-a1``) read back at SS, TT and FF with all
1,476 port figures within 5 ps of the flat block at each corner, and the LEF
readback passed (run handoff-a1-1).

Open
----

* The goal on rerouted nets: 90 against 54 (above).
* The proof of the spliced netlist does not decide the off-by-one case within
  its budget (run a1-mutant-1); the mapped gates' proof rejects it.
* The proofs pair the spare flop with the sources' register by a name given
  in a copy of the netlist; without it the proof found no relation within
  its budget.
* Rule 8's proof assumes that an empty log stays empty without a fire unless
  the recovery keeps busy high (``runs/a1-bench.rst``).
