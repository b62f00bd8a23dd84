Trials of fire rule 8 on the spares (runs a1-trial-1 and a1-trial-2)
=====================================================================

Before the grade's base with spares was kept, rule 8 was mapped onto the
spares it would use, rewired into the fire entry, routed and timed in a copy
of the routed base, as the architecture's section on spare cells and revision
A1 of the speed grade asks. Both trials ran the metal-only stage of
``eco/a1.mk`` (``make GRADE=1000 a1-eco``) on the base of run spares-1, in a
build folder of their own, as far as the global route of the touched nets and
the timing estimate of the stage at SS (``reports/grt_timing.txt`` of the
stage). Their build folders were on a machine that was later replaced; the
figures below are those that the stage printed.

Base of both trials (run spares-1)
----------------------------------

Run spares-1 built the grade at commit 9e332b7's flow with the spares and the
fire entry. Its report gave 427 spare cells in 25 clusters, 43.93 um2 or
0.57% of 7,717.7 um2 of logic, nine chains of 748 or 749 ``clk`` flops and
96 ``hclk`` flops, flow setup +22.46 ps and hold about +16 ps, no DRC
marker, the target check 23 of 23, and SLVT 18.8% of 67,172 cells; the placed
netlist was proved equal to the A0 RTL (``make GRADE=1000 equiv``). The
spare set as committed in 9e332b7 and rebuilt from it gives 414 spare cells
in 24 clusters (run a1-eco-1 below and ``runs/a1-eco.rst``); the two figures
differ, and the earlier one came from the working tree of that session,
which is not kept.

Attempt 1: rule 8 as B0 has it, combinational (run a1-trial-1)
-----------------------------------------------------------------

Commit cb1ac56, gate module ``eco/gates/reserve_entry.sv``: rule 8 of B0
(``rows == 0`` or the free count at least 12 with a group in R, else 20)
from the complement outputs of the free count, the R valid bit, the log head
and the commit's next row, into the tie-high input of the entry gate.

* 14 spares used, 41 nets touched.
* The spliced netlist was proved equal to the A0 RTL with B0's reserve patch,
  from reset.
* Global-route estimate at SS: **-195.8 ps**, on ``u_rename.r_valid`` through
  the spares to ``fire_entry/B`` and on to ``u_free.free_vec[42]``. The fire
  decision needs the rule about 200 ps after the clock edge, and the free
  count, the compare and three hops between clusters take about 400.

Miss. No choice of spare closes 196 ps: the compare of an 8-bit count is four
levels on its own and the registers it reads sit 30 to 60 um from the entry.

Attempt 2: rule 8 in a registered form (run a1-trial-2)
-------------------------------------------------------

The rule is decided one edge early into a spare flop of the ``clk`` domain
beside the entry, so that the fire decision reads a register through its
entry gate alone. By the next cycle a fire of this one can have taken eight
more tags while returns only add, so a fire raises both thresholds by eight:
``reserve_ok`` at the next edge is, after a fire, the free count at least 28
with a group in R and else 20; without a fire, no row in flight or the free
count at least 20 with a group in R and else 12. The thresholds are derived
in the specification's section on revision A1 and proved in run a1-proof-1
(``runs/a1-bench.rst``). The gate module ``eco/gates/reserve_registered.sv``
takes the fire decision from the D input of the R valid register and gives
the complement of the next value, because the spare scan flop has only an
inverted output.

* 22 spares used (21 gates and one flop, ``spare_fire_entry_28``), 55 nets
  touched.
* Global-route estimate at SS: worst setup **+3.7 ps** (a path that the
  change does not touch, as in the base), hold **+19.8 ps**; through the
  entry **+133.5 ps**.

Pass. This form is revision A1; the proofs, the detailed route and the
sign-off of its layout are in ``runs/a1-eco.rst``.
