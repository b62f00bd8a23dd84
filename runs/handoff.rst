Hand-off views of revision A0 (run handoff-a0-2)
================================================

The views were written from the signed-off A0 database
(``build/flow/results/asap7/ren/base/6_final.odb`` and the GDS of the same
build) with ``make handoff-a0 HANDOFF_THREADS=4``, with ``HANDOFF_VIEWS`` and
``HANDOFF_CHECKS`` set to folders of the run's own. Every script of
``flow/handoff`` ran in a session of its own with four threads, one corner a
session. The make ended with the abstract readback passed and the timing
model readback failed at SS and at FF, on the five and three port figures
listed below.

Views
-----

==============================  ========  ===============================================
file                            size      content
==============================  ========  ===============================================
``ren.odb``                     153 MB    routed database, copied
``ren.gds``                     104 MB    layout, copied
``ren.lef``                     120 kB    abstract, keep-out open on M1 to M4
``ren_ss.lib``                  2.0 MB    timing model at SS, func mode
``ren_tt.lib``                  2.0 MB    timing model at TT, func mode
``ren_ff.lib``                  2.1 MB    timing model at FF, func mode
``ren.v``                       11.0 MB   routed netlist
``ren_ss.spef`` and the others  123 MB    parasitics, one file a corner
``ren_func.sdc``                324 kB    func mode, port budgets resolved at SS
``ren_shift.sdc``               325 kB    shift mode, port budgets resolved at SS
==============================  ========  ===============================================

The three timing models are the same files, byte for byte, as those that the
scripts of run handoff-a0 write from this database. The fault was in the
readback, not in the models.

Cause
-----

The old readback timed the model in a top whose port delays were moved by
the clock arrival at the flat block's reference pins. Four checks were made
on the A0 database, each in a session of its own at SS and at FF.

Derates. The model's setup and hold arcs at the inputs already hold the 5%
derates, and a derate set at the top does not change them. Its output arcs
are written without derates. The old readback left the derates out of the
top, so the outputs read 5% fast. With the clocks at the port, setup at the
``clk`` outputs read -76.7 ps against -107.2 ps flat at SS, and hold 383.2
against 363.6. With the derates kept at the top, the outputs agree within
1 ps. The derates are therefore not counted twice. They were missing once.

Clock reconvergence pessimism removal. With the port delays counted from
the clock at the port, turning the removal off changes no port figure of the
flat block, because a port path has no common clock path. With the delays
counted from a reference pin, the flat output paths share the tree with the
reference pin and get 17.8 ps (``clk``) and 6.9 ps (``hclk``) of credit at
SS, which a model cannot give. The inputs get none.

Reference pins. The old script took the clock arrival as the arrival at the
first point of the worst path from the reference pin. That point is the
register's output, so the clock-to-output delay was added (380.2 ps against
285.3 ps at ``u_rename.r_old[9]`` for ``clk`` at SS). For ``hclk`` the worst
path was a crossing bounded with ``-ignore_clock_latency``, so the early
figure (157.0 ps) came out above the late one (97.3 ps). These two errors
and the missing derates account for the 60 to 160 ps of run handoff-a0.
With the arrivals that ``report_arrival`` gives (246.6 and 285.3 ps for
``clk``, 71.9 and 85.8 ps for ``hclk`` at SS) and the derates kept, the
moved comparison agreed within 1 ps apart from the output credit above and
the misses listed below.

Constant outputs. The 24 pins without arcs are bits 34:32 of each lane of
``dsp_uop``, the low bits of the record field, which hold the lane number.
Each is driven in ``ren.v`` by a ``TIEHIx1_ASAP7_75t_L`` or
``TIELOx1_ASAP7_75t_L`` cell alone (``dsp_uop[34:32]`` = 0 to
``dsp_uop[426:424]`` = 7), and the model marks each with ``same_signal``
as the constant. A constant output has no timing arc, so nothing is missing.

Fix
---

The model is written and the flat figures are taken in one session, from the
func constraints without ``set_driving_cell``, read as before the tree, so
that every port delay counts from the clock at the port, with the clocks
propagated. The readback top reads the same constraints with the 5% derates
kept (only the bank's own derate, which names a library that the top lacks,
is left out), and propagates its clocks. With ideal clocks at the top, the
model moves every figure by its clock tree arcs (setup at the ``clk``
inputs read 202.1 ps against 406.8 ps flat at SS).

The comparison is now made for every port. An input gets a setup and a hold
figure for each clock that captures a path from it, an output one of each for
its worst path, and the clock ports are left out. A figure whose path is
launched by another clock or by none (a crossing or a reset input) is listed
as ``bound`` and not judged, because its bound ignores clock latency, which
the model has folded into its arcs. The tolerance is 5 ps. 1,476 figures are
judged at each corner, and 3 are listed as bounds.

Results
-------

The largest difference (model minus flat) of each group, before and after.
Before is the readback of run handoff-a0 run again on the A0 database, which
compared the worst figure of each group. After compares each port.

=====================  ==========  ==========  ==========  ==========
difference (ps)        SS before   SS after    FF before   FF after
=====================  ==========  ==========  ==========  ==========
setup, clk input       -77.8       +21.0       -58.5       +10.9
setup, clk output      +146.3      -0.9        +80.9       -0.6
setup, hclk input      -23.5       -0.1        -14.7       -0.0
setup, hclk output     +35.3       -0.6        +48.7       -0.5
hold, clk input        +83.1       +0.1        +48.7       +0.1
hold, clk output       -42.6       -0.8        -32.0       -0.4
hold, hclk input       +85.2       +0.1        +32.0       +0.1
hold, hclk output      -68.1       -16.5       -22.9       -7.3
=====================  ==========  ==========  ==========  ==========

Apart from the misses below, every judged figure is within 0.9 ps at SS and
0.6 ps at FF. The TT model was compared by hand with the same script and
gave the same picture (largest 14.4 ps at ``dsp_credit[1]``, -10.2 ps at
``ahb_hreadyout``, all others within 0.6 ps).

Misses
------

===================  =====  =======  =======  ==================================
port                 check  SS (ps)  FF (ps)  cause
===================  =====  =======  =======  ==================================
``dsp_credit[1]``    setup  +21.0    +10.9    adder arc from CON to SN dropped
``dsp_credit[0]``    setup  +6.3     +6.5     the same
``dsp_credit[2]``    setup  +6.7     +3.7     the same
``dsp_credit[3]``    setup  +6.2     +3.6     the same
``ahb_hreadyout``    hold   -16.5    -7.3     joint inputs in the model (below)
===================  =====  =======  =======  ==================================

The worst ``dsp_credit`` paths pass from the CON output to the SN output
inside ``FAx1_ASAP7_75t_L`` cells, and the model leaves that arc out. With it
disabled in the flat block (``set_disable_timing -from CON -to SN`` on the
FAx1 cells), the four flat figures at SS equal the model's to 0.1 ps. The
model is therefore optimistic there, by up to 21.0 ps at SS. This was
checked at SS only.

At ``ahb_hreadyout`` the model reads hold 16.5 ps short of the flat block,
which is on the safe side. The model marks the pin ``behind_joint_inputs``,
and ``ahb_hresp``, marked the same, agrees within 0.8 ps. Timing the flat
block with inputs of a gate switching one by one did not change its
figure. The cause was found later, in the model (run handoff-joint,
below).

Bounds
------

=====================  ======  =======  =======
path                   check   SS (ps)  FF (ps)
=====================  ======  =======  =======
``rst_n`` to ``clk``   setup   +236.7   +132.5
``hresetn`` to hclk    setup   +28.0    +24.4
``scan_en`` to hclk    setup   +71.4    +43.8
=====================  ======  =======  =======

Each is a ``set_max_delay -ignore_clock_latency`` bound, and the model is
optimistic by about the clock latency at the capturing register. The flat
slack of each is at least 530.9 ps.

Cause at ``ahb_hreadyout`` (run handoff-joint)
----------------------------------------------

``make handoff-joint-a0 HANDOFF_THREADS=4`` on commit 1f22215 (the probe is
``tools/joint_probe.tcl``), and ``make handoff-joint-b0`` on the
views of run handoff-b0-2 (below), wrote the SS and FF
models of each database again in sessions of their own, with the
inputs of a gate that carry one signal timed one by one, in place of the
model writer's default (as switching together), and ran the same
readback on them. The flat figures are those of the views' own sessions.

The flat hold path at SS runs from ``u_ahb.state[0]`` through an OA21, an
OAI21 and a NOR2 to the output buffer, and reaches the pin at 251.4 ps
falling (252.6 rising). The register's output reaches two inputs of that
cone by paths of different length, so the flat block does not time them as
switching together, and its figure is the same with either setting (243.4
ps). The model writer does: the pin is marked ``behind_joint_inputs``, and
the first output arc's fall delay at the smallest slew and load is 232.1 ps
with the default and 249.3 ps with the probe.

================================  ==========  ==========  ==========  ==========
figure                            SS default  SS probe    FF default  FF probe
================================  ==========  ==========  ==========  ==========
``ahb_hreadyout`` hold (ps)       -16.5       -0.2        -7.3        -0.0
figures beyond 5 ps               5           38          3           30
largest at the inputs (ps)        +21.0       +21.0       +10.9       +10.9
================================  ==========  ==========  ==========  ==========

With the probe, the hold figure of ``ahb_hreadyout`` agrees, and 34 input
figures at SS (28 at FF) become optimistic by up to 18.0 ps on hold
(``rob_ret_idx``, ``ahb_haddr``) and 20.7 ps on setup (``ahb_haddr[5]``),
because the flat block does time those inputs as switching together. The
views therefore keep the default, which is pessimistic at one output and
within 1 ps at the inputs but ``dsp_credit``. ``ahb_hresp``, marked the
same, has no reconvergent cone and agrees in both. B0 gave the same figures (38 and 30 beyond 5 ps,
``ahb_hreadyout`` -0.2 and -0.0 ps). The readback of the probe's models is
no check of the views.

Readback of a wrong model
-------------------------

The check failed, as it must, on two wrong SS models. With the FF model in
its place, 1,422 of the 1,476 figures differed by more than 5 ps. With the
hold tables of ``dec_valid[0]`` raised by 10 ps, that figure failed
(``hold clk from clk flat -136.1 model -146.1 difference -10.0``) beside the
five misses above.

The abstract readback passed as in run handoff-a0: 785 signal pins against
785 port bits, VDD and VSS on M9 alone, the keep-out open on M1 to M4 and
covered on M5 to M7.

Revision B0 (run handoff-b0)
----------------------------

``make -k handoff-b0 HANDOFF_THREADS=2`` wrote the same views from the routed
database of run eco2-b, the layout of run signoff-b0c. The abstract readback
passed (785 signal pins against 785 port bits, the keep-out open on M1 to
M4). The Liberty readback failed on the same figures as in revision A0: at
SS on ``dsp_credit[0..3]`` setup (+6.2 to +20.9 ps) and ``ahb_hreadyout``
hold (-16.5 ps), at FF on three of them (largest +10.9 ps and -7.3 ps). All
other figures of 1,476 per corner differ by less than 1 ps.

Both revisions from a clean build (runs handoff-a0-3 and handoff-b0-2)
----------------------------------------------------------------------

From the databases of run clean-11 (``make gds`` and ``make signoff`` into
an empty build folder, ``release-11.rst``), ``make -k handoff-a0 HANDOFF_THREADS=4`` on commit
83a80b9 and ``make -k handoff-b0 HANDOFF_THREADS=4`` on commit 1f22215 (whose
changes to the hand-off rules add the probe and leave the views' recipes as
they were) wrote the views of both revisions. The
abstract readback passed in both (785 signal pins against 785 port bits, the
keep-out open on M1 to M4). The Liberty readback failed in both on the same
figures as runs handoff-a0-2 and handoff-b0, to 0.1 ps: at SS
``dsp_credit[0..3]`` setup +6.2 to +21.0 ps and ``ahb_hreadyout`` hold -16.5
ps, at FF ``dsp_credit[0..1]`` +6.5 and +10.9 ps and ``ahb_hreadyout`` -7.3
ps, of 1,476 figures a corner.

Not run
-------

- The shift mode has no timing model and no readback of its SDC.
- The readback of port budgets counted from the mean register arrival is not
  part of the check. It was made by hand at SS only.
- The adder arc was confirmed at SS only.
- The GDS was copied and not read back.

Margin on the Liberty views (runs handoff-a0-4 and handoff-b0-3)
----------------------------------------------------------------

The readback of runs handoff-a0-3 and handoff-b0-2 found the views
optimistic at ``dsp_credit[0..3]`` setup by up to 21.0 ps, because the model
writer drops the CON to SN arc of the full adders behind those inputs. The
writer has no option that keeps that arc, so the view build gained a margin
step. ``flow/handoff/liberty.tcl`` now writes the model into the check folder
as ``written_<corner>.lib``, and ``flow/handoff/margin.tcl`` times it in the
readback top (``flow/handoff/model_top.tcl``, which the readback now shares).
Every port figure that reads more slack than the flat figure of the writing
session is moved by the difference, rounded up to 0.01 ps, in the model's own
arc (``flow/handoff/arcs.tcl``). The step repeats until a round finds nothing
and only then writes ``ren_<corner>.lib``. The flat and model figures are now
written to 0.001 ps, so that differences below the old 0.1 ps print are seen.
The integration notes, section Views, describe the step for the chip.

``make -k handoff-a0 handoff-b0 HANDOFF_THREADS=4``, with ``-o`` on the A0
and B0 databases and GDS so that no layout step could start, wrote the views
of both revisions into empty ``build/handoff`` and ``build/h`` folders, from
the same databases as runs handoff-a0-3 and handoff-b0-2, with the margin
step on top of commit f4f599c. The written A0 models equal, byte for byte,
the views of the old scripts on the same database. Each corner needed one
round of moves and a second round that found nothing:

.. code-block:: text

     dsp_credit[1]        setup clk  from clk  flat   389.716 model   410.670 shift  +20.96 setup
     rst_n                setup clk  from none flat  1139.587 model  1376.320 shift +236.74 setup
   round 1: 363 arcs shifted at ss, largest 236.74 ps
   round 2: 0 arcs shifted at ss, largest 0.00 ps

======  ======  ==============  ============  ===========  ===========
view    moved   by 0.01 ps      0.02 to 1 ps  above 1 ps   round 2
======  ======  ==============  ============  ===========  ===========
A0 SS   363     346             10            7            0
A0 TT   358     312             39            7            0
A0 FF   390     303             80            7            0
B0 SS   342     325             10            7            0
B0 TT   357     311             39            7            0
B0 FF   404     317             80            7            0
======  ======  ==============  ============  ===========  ===========

The seven moves above 1 ps are the four ``dsp_credit`` inputs and the bounds
of ``rst_n``, ``hresetn`` and ``scan_en``, listed in the integration notes.
The bounds were listed and not judged before, and now agree as well, which
leaves the views pessimistic by the clock latency for a chip that times those
inputs as ordinary clocked paths. The other moves above 0.01 ps are all
late output arcs, at most 0.41 ps (``dsp_uop[220]`` setup at SS).

The readback then failed at SS and at FF in both revisions on
``ahb_hreadyout`` hold alone, which is pessimistic and stays listed:

.. code-block:: text

   FAIL  ahb_hreadyout        hold  hclk from hclk flat    243.4 model    226.9 difference  -16.5
   bound rst_n                setup clk  from none flat   1139.6 model   1139.6 difference   -0.0
   largest difference setup clk input        -0.0 ps at dec_valid[1]
   1476 port figures compared at ss, 1 beyond 5.0 ps

The most optimistic and most pessimistic difference (model minus flat) of
the judged figures, from the figure files to 0.001 ps. Before is the readback
of runs handoff-a0-3 and handoff-b0-2.

=======  ========  ===========  ===========  ===========  ===========  ===========
view     figures   beyond 5 ps  beyond 5 ps  optimistic   optimistic   pessimistic
                   before       after        before (ps)  after (ps)   after (ps)
=======  ========  ===========  ===========  ===========  ===========  ===========
A0 SS    1,476     5            1            +21.0        0.000        -16.480
A0 FF    1,476     3            1            +10.9        0.000        -7.303
B0 SS    1,476     5            1            +21.0        0.000        -16.480
B0 FF    1,476     3            1            +10.9        0.000        -7.303
=======  ========  ===========  ===========  ===========  ===========  ===========

The three bounds read -0.003 to -0.007 ps after the margin, against +24.4 to
+236.7 ps before. Apart from ``ahb_hreadyout``, every judged figure is within
0.94 ps at SS (``dsp_uop[271]`` setup) and 0.56 ps at FF, as before.

Two points of the machine's tool notes on block views were checked against
the scripts and logs. Both were already right, and neither changed the views.

- One session a corner. The rule for ``ren_%.lib`` runs ``liberty.tcl`` once
  for each corner, and ``load.tcl`` reads the libraries of that corner alone.
  The log of the FF view in run handoff-a0-4 lists the 15 FF cell libraries
  and the bank's, and no SS or TT file. The early arc from ``clk`` to
  ``dsp_uop[220]`` at the smallest slew and load is 235.39 ps in the FF view
  against 441.65 ps in the SS view, and hold at the ``clk`` outputs agrees
  with the flat block within 0.4 ps at FF.
- No driving cell. ``constraints/func.sdc`` has one ``set_driving_cell``
  line, on all inputs and so on ``clk`` and ``hclk`` too. ``liberty.tcl``
  drops it before the model is written, and the readback top reads the same
  file. ``liberty.tcl`` now also stops if the constraints that it writes
  still name ``set_driving_cell`` anywhere.

The readback must still fail on a bad view. ``make handoff-bad-a0
handoff-bad-b0`` lowers the setup check of ``dec_valid[0]`` in a copy of each
SS view by 10 ps (``tests/cases/bad_liberty_arc.tcl``) and runs the
unchanged readback on it. It failed in both, as it must:

.. code-block:: text

   FAIL  dec_valid[0]         setup clk  from clk  flat    430.8 model    440.8 difference   10.0
   1476 port figures compared at ss, 2 beyond 5.0 ps

``make handoff-joint-a0``, run again because the readback top moved into a
file of its own, gave the same figures as run handoff-joint (38 and 30
figures beyond 5 ps, ``ahb_hreadyout`` -0.2 and -0.0 ps). Its models get no
margin.

Not checked:

- The TT views are not read back. Their margin step's second round found
  nothing above the flat block, but their pessimistic side was not compared.
- Each move is measured at the readback's input slew (no driver) and output
  load (5 fF) and added to the whole table. Where the missing adder arc grows
  faster with the chip's slew or load than the table does, the view can
  still be optimistic there.
- The margin was not repeated with the chip's own constraints.

Views of run clean-12 (handoff-a0-5, handoff-b0-4)
--------------------------------------------------

``make -k handoff HANDOFF_THREADS=4`` on the clean checkout of commit 04ec284
wrote the views of both revisions from the layouts of run clean-12, and
``make handoff-bad-a0 handoff-bad-b0`` ran the bad-view case on them. The LEF
readback passed in both. The margin step found nothing more to raise after
its second round, or its third for the B0 SS view, where the second round
raised one arc by 0.01 ps.

========  ===========  ==========================  =================  =================
view      figures      margin, first round         beyond 5 ps        most optimistic
========  ===========  ==========================  =================  =================
A0 SS     1,476        363 arcs, largest 236.74    1 (-16.5 ps)       0.0 ps
A0 FF     1,476        390 arcs, largest 132.48    1 (-7.3 ps)        0.0 ps
B0 SS     1,476        353 arcs, largest 236.77    1 (-16.5 ps)       0.0 ps
B0 FF     1,476        393 arcs, largest 132.49    1 (-7.3 ps)        0.0 ps
========  ===========  ==========================  =================  =================

The one figure beyond 5 ps is ``ahb_hreadyout`` hold in every view, on the
safe side, and the readback fails on it as before. The largest margins are
those of the reset and scan bounds. The bad-view case failed in both
revisions, as it must::

  FAIL  dec_valid[0]         setup clk  from clk  flat    430.3 model    440.2 difference   10.0

Readback at TT (run handoff-tt-1)
---------------------------------

The TT views were written and moved by the margin step, but the hand-off
targets read back only the SS and FF views. Each revision's target now also
needs the TT readback, so that all three shipped Liberty views are compared
with the flat block. The readback script is the same at every corner.

On commit 2358322, ``make -k handoff-a0 HANDOFF_THREADS=4`` and ``make -k
handoff-b0 HANDOFF_THREADS=4`` ran side by side into empty ``build/handoff``
and ``build/h`` folders, with ``-o`` on both databases and GDS. The layouts
were copies of those of run clean-12. The abstract readback passed in both
revisions. The Liberty readback failed at all three corners in both, on
``ahb_hreadyout`` hold alone, on the safe side:

.. code-block:: text

   FAIL  ahb_hreadyout        hold  hclk from hclk flat    164.9 model    154.7 difference  -10.2
   bound rst_n                setup clk  from none flat   1151.5 model   1151.5 difference   -0.0
   largest difference setup clk output       -0.5 ps at dsp_uop[35]
   1476 port figures compared at tt, 1 beyond 5.0 ps

The margin step at TT moved 358 arcs in A0 and 359 in B0 in its first round
(largest 169.99 and 170.01 ps, the ``rst_n`` bound) and found nothing in its
second. The differences (model minus flat) of the judged figures, from the
figure files to 0.001 ps:

=======  ========  ===========  =====================  ===========================  ===========
view     figures   beyond 5 ps  ``ahb_hreadyout``      most pessimistic otherwise   optimistic
                                hold (ps)              (ps)                         (ps)
=======  ========  ===========  =====================  ===========================  ===========
A0 SS    1,476     1            -16.480                -0.933 ``dsp_uop[271]``      0.000
A0 TT    1,476     1            -10.228                -0.547 ``dsp_uop[35]``       0.000
A0 FF    1,476     1            -7.303                 -0.553 ``dsp_uop[93]``       0.000
B0 SS    1,476     1            -16.480                -0.937 ``dsp_uop[271]``      0.000
B0 TT    1,476     1            -10.228                -0.543 ``dsp_uop[35]``       0.000
B0 FF    1,476     1            -7.303                 -0.554 ``dsp_uop[93]``       0.000
=======  ========  ===========  =====================  ===========================  ===========

The TT figure of ``ahb_hreadyout`` lies between those of SS and FF and has the
same cause, the joint inputs of the gates behind that pin (run handoff-joint).
It matches the -10.2 ps of the comparison by hand in run handoff-a0-2. The
three bounds read -0.0 ps at TT as at the other corners. The TT view is
therefore never optimistic and is pessimistic by more than 1 ps only at
``ahb_hreadyout``. The readback fails on that one figure, as at SS and FF,
and the miss stays listed.

The readback must still fail on a bad TT view. The bad-view case of
``make handoff-bad-a0``, with ``tests/cases/bad_liberty_arc.tcl`` applied to a
copy of the A0 TT view, was run once from the commands of that target with
the corner changed. It failed as it must, with 2 figures beyond 5 ps:

.. code-block:: text

   FAIL  dec_valid[0]         setup clk  from clk  flat    480.6 model    490.6 difference   10.0

The bad-view target itself still runs at SS alone.

Constraints of each revision
----------------------------

The speed grade 1000 (``ren_1000``) is the same RTL with ``clk`` at 1.000 ns
and constraints of its own for both modes. The scripts read
``constraints/func.sdc`` and ``constraints/<mode>.sdc`` by path, so the
constraints of each mode became a setting of the revision,
``HANDOFF_<revision>_SDC_<mode>`` in ``flow/handoff.mk``, passed to each
session as ``HANDOFF_SDC_<mode>``. A0 and B0 keep the files that they had.
The grade is revision ``g1000`` with the targets ``handoff-g1000`` and
``handoff-bad-g1000``, and ``make handoff`` now builds all three revisions.

=========  =============================================  ==================================
revision   layout                                         constraints, func and shift
=========  =============================================  ==================================
a0         ``build/flow/results/asap7/ren/base``          ``constraints/func.sdc``,
                                                          ``constraints/shift.sdc``
b0         ``build/b0/eco2``                              the same
g1000      ``build/g1000/flow/results/asap7/ren/base``    ``grade1000/constraints/func.sdc``,
                                                          ``grade1000/constraints/shift.sdc``
=========  =============================================  ==================================

The views of A0 and B0 were written before the change, by the scripts of
commit 02670b9 into folders of their own, and after it in run handoff-tt-1,
both from the same copied layouts. Every view is the same, byte for byte:

=================================  ===========  ===========  ============
file                               A0 (bytes)   B0 (bytes)   after
=================================  ===========  ===========  ============
``ren.lef``                        120,488      120,488      identical
``ren.v``                          11,013,556   11,064,877   identical
``ren_ss.lib``                     2,025,994    2,025,388    identical
``ren_tt.lib``                     2,059,500    2,060,528    identical
``ren_ff.lib``                     2,139,630    2,140,054    identical
``ren_func.sdc``                   324,136      313,048      identical
``ren_shift.sdc``                  325,174      314,086      identical
=================================  ===========  ===========  ============

The SPEF, database and GDS copies are identical as well, and so are the SS
and FF comparison files of the readback. The views before the change are in
turn the same files as those of runs handoff-a0-5 and handoff-b0-4.

A missing constraints file stops the rule that reads it. With
``HANDOFF_A0_SDC_shift`` set to a file that does not exist, the netlist rule
stopped with ``no constraints constraints/missing.sdc``. The constraints
are prerequisites by wildcard, so that the grade's targets can be planned
before its files exist. ``make -n`` resolves ``handoff-g1000``,
``handoff-bad-g1000``, ``handoff-joint-g1000`` and ``handoff``, and ``make
handoff-g1000`` stops at ``no database
build/g1000/flow/results/asap7/ren/base/6_final.odb``.

Not run:

- The views of the grade, whose layout did not exist yet.
- The joint-input probe, which this change does not touch.
- The GDS was copied and not read back.

Views of the speed grade (run handoff-g1000-1)
----------------------------------------------

Run handoff-g1000-1 is ``make -k handoff-g1000 HANDOFF_THREADS=4`` and ``make
handoff-bad-g1000`` on the working tree over commit 3536dfb, from the layout
of run signoff-g1000. Every view was written, and every readback passed:

=======  ==========================  ==========================================
corner   port figures within 5 ps    largest difference
=======  ==========================  ==========================================
SS       1,476 of 1,476              -1.1 ps, ``dec_valid[1]`` setup
TT       1,476 of 1,476              -0.8 ps, ``dec_valid[1]`` setup
FF       1,476 of 1,476              -0.7 ps, ``dec_valid[1]`` setup
=======  ==========================  ==========================================

No figure reads optimistic. The margin step shifted 334 arcs at SS in its
first round, by up to 243.4 ps, one in its second and none in its third. The
LEF readback passed. ``ahb_hreadyout`` hold, which fails the readback of A0
and B0 by 7 to 17 ps, agrees within 0.2 ps at every corner of the grade: its
flat hold at SS is 279.5 ps and the model's 279.2 ps.

The bad-arc case failed as it must::

  FAIL  dec_valid[0]         setup clk  from clk  flat    378.1 model    388.0 difference    9.9

Release 1.3 views (runs handoff-a0-6, handoff-b0-5 and handoff-g1000-2)
-----------------------------------------------------------------------

These runs are ``make -k handoff-a0 handoff-b0 handoff-bad-a0
handoff-bad-b0`` and ``make -k handoff-g1000 handoff-bad-g1000`` with
``HANDOFF_THREADS=4`` on the checkout and layouts of run clean-13. Every view
of A0 and B0 (LEF, netlist, the three Liberty views and both SDC files) is
the same, byte for byte, as that of runs handoff-a0-5 and handoff-b0-4, and
every view of the grade as that of run handoff-g1000-1.

============  ======================================  ======================================  ==========================
readback      A0                                      B0                                      grade 1000
============  ======================================  ======================================  ==========================
LEF           pass                                    pass                                    pass
Liberty, SS   ``ahb_hreadyout`` hold -16.5 ps         ``ahb_hreadyout`` hold -16.5 ps         pass
Liberty, TT   ``ahb_hreadyout`` hold -10.2 ps         ``ahb_hreadyout`` hold -10.2 ps         pass
Liberty, FF   ``ahb_hreadyout`` hold -7.3 ps          ``ahb_hreadyout`` hold -7.3 ps          pass
bad arc       fails, ``dec_valid[0]`` +10.0 ps        fails, ``dec_valid[0]`` +10.0 ps        fails, ``dec_valid[0]`` +9.9 ps
============  ======================================  ======================================  ==========================

Each A0 and B0 readback fails on that one pessimistic figure alone, as in
``signoff/pending``, and every other figure is within 0.9 ps and none
optimistic.

Views of the grade's base with spares and of revision A1 (runs handoff-g1000-3 and handoff-a1-1)
------------------------------------------------------------------------------------------------

Run handoff-g1000-3 is ``make GRADE=1000 handoff-g1000`` on the layout of run
signoff-g1000-2, and run handoff-a1-1 is ``make handoff-a1`` on the layout of
run a1-eco-1 (revision ``a1``, database ``build/a1/eco/ren.odb``, the grade's
constraints), both on the working tree of commit db32ea8. Each Liberty view
is written in a session of its own corner. All 1,476 port figures of each
view read back within 5 ps of the flat block at SS, TT and FF, none of them
optimistic; the largest differences are 0.8 ps at SS, 0.5 ps at TT and
0.3 ps at FF in both, on ``dsp_uop`` setup. The LEF readback passed in both,
with 785 signal pins.
