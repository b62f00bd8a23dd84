Revision A1 by the metal-only stage (runs a1-eco-1, signoff-a1-1, a1-route-2 to a1-route-4)
===========================================================================================

Run a1-eco-1 is ``make GRADE=1000 a1-eco`` on the working tree of commit
db32ea8, on the grade's base of run signoff-g1000-2 (``runs/signoff-g1000-2.rst``).
The stage maps the gate module ``eco/gates/reserve_registered.sv`` onto the
spare masters (``tools/eco_spare_gates.tcl``, 300 ps with the fire input 220
ps late), assigns each gate to the nearest free spare of its master by the
places of its fan-in and fan-out (``flow/eco/spare_splice.py``), proves the
rewired netlist equal to the A1 sources from reset, rewires the routed base
database by instance and net names, destroys the wires of the touched nets
alone, routes them globally and in detail, and writes the views and GDS
(``flow/eco/spare_apply.tcl``, ``flow/eco/spare_route.tcl``). Run
signoff-a1-1 is ``make signoff-a1`` on the same tree.

Earlier attempts on the way
---------------------------

* The first proof of the registered form ended INCONCLUSIVE after 1,385 s:
  the spare flop took the complement of the rule (``D = ~reserve_next``, its
  QN into the entry), and the proof pairs registers of the same polarity
  only. The gate module now gives the rule itself, and a spare inverter
  follows the flop.
* The second ended INCONCLUSIVE after 1,400 s with every spare flop unpaired.
  The A1 sources loaded the rule's register from ``fire``, the layout from the
  D net of the R valid register, which is ``fire`` with the synchronous reset
  folded in; the two registers then differ for one cycle after a reset edge,
  where nothing reads them. The A1 sources now load it from ``fire & ~rst``
  (``eco/a1-reserve.patch``), and proof a1-proof-2 passes on them (below).
* The third ended INCONCLUSIVE in the same way. The proofs now read a copy of
  the netlist in which the spare flop carries the name of the register that
  it stands for (``flow/eco/name_flops.py``; the copy differs in that
  instance name alone), and pair the two by name.

Spares used
-----------

21 of the 346 free spares (19 gates, one flop and the inverter after it),
325 left:

=================  ==========================================================  ====
cluster            cells                                                       used
=================  ==========================================================  ====
``fire_free``      OAI21 2, INV 2, AOI21 1, NAND3 1                            6
``fire_pick``      INV 2, the flop ``spare_fire_pick_29``, AOI22 1, OAI21 1,   6
                   AOI211 1
``fire_entry``     XNOR2 3, NAND3 1, INV 1 (after the flop)                    5
``grid_4_3``       NAND2 1, XNOR2 1                                            2
``grid_3_1``       AOI21 1                                                     1
``grid_4_2``       XNOR2 1                                                     1
=================  ==========================================================  ====

Left by type: INV 52, NAND2 32, NOR2 33, AOI21 28, OAI21 27, AOI22 26, BUF
27, XNOR2 34, NAND3 4, NOR3 6, AOI211 5, OAI211 6, and 45 free scan flops on
``clk``. The flop's D pin leaves its tie for ``a1_reserve_next``, and the
entry gate's B pin leaves ``fire_entry_tie_hi`` for ``a1_reserve_next_inv``;
the tie-high cell then drives nothing.

Nets and layers
---------------

The stage touched 54 nets (``reports/touched_nets.txt``): 17 register
outputs and the R valid register's D net that the rule reads, 20 new nets of
the change, the flop's output, the entry's old tie-high net and 14 tie-low
nets that lost loads.
It held every cell: 136,043 cells, fill included, with the same master,
place, orientation and status. Detailed routing ended with no violation.

The sign-off's frozen check counted 90 rerouted nets and no cell added,
removed, resized or moved; the base layers, ports, pins, pin order, outline,
clock tree and the layers V7 to V9 with M8 and M9 are unchanged. The 36 nets
beyond the 54 are untouched signal nets to which the detailed router added a
short patch or jog beside a new wire (an M2 patch, an M4 segment); no clock
net is among them. The router's help says that wires already in the design
may be moved to make way. Three other routes of the same touched nets, each
from the database after global routing (``5_1_grt.odb``), with
``detailed_route`` as in ``flow/eco/spare_route.tcl`` and one change:

=============  ===========================================================  =========  ==========
run            change                                                       rerouted   untouched
=============  ===========================================================  =========  ==========
a1-eco-1       none                                                         90         36
a1-route-2     ``set_dont_touch`` on every untouched signal net             90         36
a1-route-3     ``-first_nets`` with every untouched signal net              104        50
a1-route-4     ``set_net_routing -layers M4-M7`` (and M6-M7) on the         314, 329   260, 275
               touched nets
=============  ===========================================================  =========  ==========

Putting the base's wires of the 36 nets back with ``read_def -incremental``
was tried too and does not serve: on the base itself it leaves all 36 nets
open at a pin. The goal ``a1_nets_rerouted`` (90 against 54) therefore
stands in ``signoff/pending``.

Timing and proofs
-----------------

* Global-route estimate of the stage at SS: through the entry +83.0 ps of
  setup (from ``spare_fire_pick_29`` to ``u_free.free_vec[50]``) and +129.5
  ps of hold; worst setup of the whole block -13.4 ps and hold +19.8 ps by
  that estimate, which the extracted figures below replace.
* The flow's final report: setup +5.68 ps, hold +16.6 ps (base: +22.46 and
  +16.7).
* The proof of the rewired netlist before layout: EQUIVALENT in 62 s; after
  routing: EQUIVALENT in 60 s (mode reset, both clocks' resets held four
  ticks, registers free). The same proof before layout, on the same inputs,
  was still searching after 120 to 1,300 s in three later runs, and ended
  INCONCLUSIVE after 1,482 s in the first A1 part of run clean-14; guided by
  the stages of the A1 sources' synthesis (``--stages build/a1/synth/stages``,
  commit e3e5522) it ended EQUIVALENT in 26 s. The stage now always runs it
  guided.
* Proof a1-proof-2 (``make a1-proof`` on the A1 sources loaded from
  ``fire & ~rst``): rule 8 holds at every fire, k-induction passed in 357 s;
  the mutants fire27, fire19 and idle19 fail it (BMC).
* Bench a1-bench-4 (``make a1-bench``, same sources): 16 of 16 items, 8.0
  half micro-ops per cycle, latency 4.

Sign-off (run signoff-a1-1)
---------------------------

``SIGNOFF FAIL ren_1000_a1: 27 passed; failed: frozen, goals, record``. The
frozen check failed on the configuration: ``layers`` listed M1 to M7 and
'via' as the layers free to change, and the check reads them as the layers
that must stay; it now lists V7, M8, V8, M9 and V9, and the same check then
passed 11 of 11 (``--only frozen,goals``). Goals failed on
``a1_nets_rerouted`` alone (above), and record on the missing row, which
the release run writes. Figures:

=====================  ==================  ==================
figure                 grade base          A1
=====================  ==================  ==================
setup at SS            +29.6 ps            +27.8 ps
hold at FF             +15.2 ps            +15.2 ps
hold at SS             +35.5 ps            +35.3 ps
setup at FF            +160.2 ps           +160.3 ps
shift setup at SS      +534.3 ps           +534.3 ps
static drop            2.24%               2.24%
power                  72.8 mW             72.8 mW
wire length            746,255 um          746,941 um
DRC                    0                   0
stock-class markers    18,629              18,652
=====================  ==================  ==================

The base's figures are those of run signoff-g1000-2.

Own checks of A1 (runs a1-mutant-1 and a1-gates-proof-1)
--------------------------------------------------------

Run a1-mutant-1 is the own check ``a1-mutant`` of ``make signoff-a1`` on the
same tree: ``tests/cases/a1_off_by_one.sv`` (28 replaced by 27 behind a fire
with a group in R) mapped and spliced as A1 is (24 spares), and proved from
reset against the A1 sources. It must end NOT-EQUIVALENT and ended::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1419 s; no-proof no relation between the registers was found

with no trace found that parts the designs: they differ only with the free
count at 27, some thirteen fires after reset. The same proof from any
power-up (mode replace) ends INCONCLUSIVE for the real netlist too, since the
two designs agree only in states that the reset reaches, so it cannot stand
in. The check stays in as a listed miss.

Run a1-gates-proof-1 is ``make GRADE=1000 a1-gates-proof`` on commit
0fd4ea4's tree: rule 8's proof of ``make a1-proof`` with the rule's register
loaded by the change's gate module as mapped on the spare masters, each cell
taken as its Liberty function (``tests/formal/a1_gates_flat.tcl``), in place
of the sources' expression. With the gates of run a1-eco-1 the proof passes
by k-induction in 244 s; with the mapped gates of the off-by-one case it
fails on rule 8's assertion at step 17 (BMC, 227 s).

Run a1-mutant-2 is the same off-by-one proof guided by the stages of the A1
sources' synthesis (``make GRADE=1000 build/a1/mutant/rejected`` on commit
e3e5522's tree). It ended INCONCLUSIVE as well, after the whole budget, with
no trace found; the guidance that settles the real netlist's proof in 26 s
does not find the thirteen fires that the difference needs.
