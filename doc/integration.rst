Argali-REN integration notes
============================

``ren`` is delivered as a hard block with its own supply grid up to M9. The
chip places one block in each core, with the decoder to its north, the
dispatch queues to its south and the ROB to its east, which matches the pin
edges given in the Argali-REN floorplan and budgets, section Pins. The
function at the ports is given in the Argali-REN interface specification.

Views
-----

``make handoff`` collects the views of a built release under
``build/handoff/``, in a folder for each revision. The target and its files
exist once the release has been built. The speed grade 1000 gets its views
in the same way, from its own layout and constraints (section Speed grade
1000).

=========  ===============  ==========================================================
view       corner or mode   content
=========  ===============  ==========================================================
GDS                         layout of the block
LEF                         abstract with pins, obstructions and the M9 supply straps
Liberty    SS, TT, FF       timing at the pins, func mode
netlist                     routed netlist with the scan chains stitched
SPEF                        parasitics of the routed block
SDC        func, shift      constraints of each mode
=========  ===============  ==========================================================

The banks are the ASAP7 flow platform's ``fakeregfile_32x46``, which comes as
LEF, a typical-corner Liberty and a Verilog model, without a layout. The GDS
therefore has no layout inside the eight bank instances, and every Liberty
view of the block times the banks with the typical model.

Each Liberty view is written with the block's clocks propagated and holds the
block's clock tree, so the chip times it with its own clocks propagated to the
``clk`` and ``hclk`` pins. Port delays then count from the clock edge at the
block's pin. With ideal clocks at the chip, the views move every port figure
by the block's insertion delay and must not be used for sign-off. The input
arcs hold the block's 5% derates, while the output arcs are written
without them and take the chip's own. The views were written without an input
driver, so the chip times its drivers into the block itself.

Each view is written in a session of its own that holds the libraries of its
corner alone. With several corners loaded, the fast view can get the slow
clock-to-output time, which would hide hold misses at the chip.
The views are also written from the func constraints without their
``set_driving_cell`` line, because the model writer would otherwise count the
driving cell of the clock pins into every arc and show the chip more hold
than the block has.

The specification's port budgets count from the mean clock arrival at the
block's registers. To place them on the views, each input delay is raised
and each output delay lowered by that arrival, taken late for setup inputs
and hold outputs and early for the others.

=======  =================  =================  ===============
corner   ``clk`` (ps)       ``hclk`` (ps)      run
=======  =================  =================  ===============
SS       246.6 to 285.3     71.9 to 85.8       handoff-a0-2
TT       179.1 to 208.2     54.0 to 64.2       handoff-a0-2
FF       140.4 to 164.7     43.6 to 51.5       handoff-a0-2
=======  =================  =================  ===============

Placed this way, the output figures read up to 17.8 ps (``clk``) and 6.9 ps
(``hclk``) pessimistic at SS, the only corner where this was measured,
because the flat block removes the pessimism of the clock path that it shares
with its reference register.

The model writer leaves out some arcs of the block, among them the arc from
CON to SN inside the full adders behind ``dsp_credit``, so the model as
written reads more setup slack at those inputs than the block has. A margin
step of the view build therefore times each model, before it becomes a view,
in a top that only wires its ports through, with the constraints and in the
manner of the readback below. Every port figure at which the model reads more
slack than the flat block in the session that wrote the model is moved by the
difference, rounded up to 0.01 ps, in the model's own arc:

==========  =====  ===============================================
port        check  arc that is moved
==========  =====  ===============================================
input       setup  setup check to the capturing clock, raised
input       hold   hold check to the capturing clock, raised
output      setup  late clock-to-output arc, lengthened
output      hold   early clock-to-output arc, shortened
==========  =====  ===============================================

The step is repeated until a round finds no such figure, at most three times,
and the view is written only then. The chip derates the output arcs, so a
shortened early arc can leave a remainder for a second round. Each moved
timing group carries a comment with the amount and the figure, and the
library comment gives the number of groups moved. The amounts are kept in
``build/h/<revision>/margin_<corner>.txt``. Because the step moves only
figures that read optimistic, a port at which the model is pessimistic keeps
its figure.

In runs handoff-a0-4 and handoff-b0-3 the step moved 342 to 404 timing groups
a corner, all in the first round. All but seven moved by 0.41 ps or less. The
seven are listed below for revision A0, and B0 differs by 0.05 ps at most.

=======================  =====  ========  ========  ========
port                     check  SS (ps)   TT (ps)   FF (ps)
=======================  =====  ========  ========  ========
``dsp_credit[0]``        setup  +6.25     +6.26     +6.47
``dsp_credit[1]``        setup  +20.96    +14.35    +10.89
``dsp_credit[2]``        setup  +6.64     +4.55     +3.62
``dsp_credit[3]``        setup  +6.25     +4.54     +3.62
``rst_n`` to ``clk``     setup  +236.74   +169.99   +132.48
``hresetn`` to ``hclk``  setup  +27.99    +28.61    +24.46
``scan_en`` to ``hclk``  setup  +71.40    +53.62    +43.78
=======================  =====  ========  ========  ========

The last three are bounds set with ``-ignore_clock_latency``, and the model
had folded the clock latency at the capturing register into their arcs. With
the margin, the views give the flat figure under the same bound, and they
read pessimistic by that latency when the chip times these inputs as
ordinary ``clk`` or ``hclk`` paths.

With every port delay counted from the clock at the pin, the views of all
three corners then give the flat block's setup and hold slack, or less, at
every port of both revisions, and within 1 ps except at ``ahb_hreadyout``.
There the views read hold 16.5 ps short at SS and 7.3 ps short at FF (runs
handoff-a0-4 and handoff-b0-3), and 10.2 ps short at TT (run handoff-tt-1).
The views time the gates behind that pin as if inputs that
carry one signal switched together, which the flat block does not do on that
path, where those inputs turn at different times. The minimum
clock-to-output time is therefore short, on the safe side for hold at the
chip, and may stand. The readback still reports it as a miss, since it fails
on any figure more than 5 ps off in either direction.

The shift mode has no Liberty view.

Clocks
------

=========  ========  ==========  ============================================
clock      period    frequency   drives
=========  ========  ==========  ============================================
``clk``    1.176 ns  850 MHz     rename logic, counters and debug window
``hclk``   2.5 ns    400 MHz     AHB-Lite slave and its side of the crossing
=========  ========  ==========  ============================================

The two clocks are asynchronous to each other. The specification's limits
allow 35 ps of setup uncertainty and 8 ps of hold uncertainty on each clock.
In scan shift both clocks run at 10 ns. Either clock may stop while both
resets are high and no access to a ``clk`` register is in progress. Renaming
goes on without ``hclk``, and ``ID`` reads go on without ``clk``.

Resets
------

``rst_n`` and ``hresetn`` are active low and may be asserted at any time.
Inside the block each is synchronized by two flops in its own domain, and
every control register resets synchronously from that synchronizer, so both
clocks must run while either reset is low. Either reset may be applied alone,
and the other domain keeps working.

===========  =================================
reset        minimum length
===========  =================================
``rst_n``    16 ``clk`` and 8 ``hclk`` cycles
``hresetn``  8 ``hclk`` and 16 ``clk`` cycles
===========  =================================

The lengths are those of the Argali-REN specification, section Clocks, resets
and test. Both counts hold at once, so at the functional clocks each reset
lasts at least 20 ns.

Decode transfers start when ``dec_ready`` rises after ``rst_n``. An AHB-Lite
transfer may start in the first cycle after ``hresetn`` rises and is held with
``ahb_hreadyout`` low until the slave leaves reset.

Port timing
-----------

The external delays are the specification's limits. The minimum applies to
hold and the maximum to setup, and each is measured from the clock edge at
the port. The chip's wiring and the neighbouring units must fit within the
maximum.

====================  ==========  ==================  ==================
ports                 clock       input delay         output delay
====================  ==========  ==================  ==================
``dec_*``             ``clk``     0 to 530 ps         0 to 530 ps
``rob_*``             ``clk``     0 to 645 ps
``dsp_*``             ``clk``     0 to 590 ps         0 to 590 ps
``ahb_*``             ``hclk``    0 to 1,000 ps       0 to 1,000 ps
``scan_*``, func                  0 to 40% of period  0 to 40% of period
every port, shift     10 ns       0 to 40% of period  0 to 40% of period
====================  ==========  ==================  ==================

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every port with a
load of 5 fF. A chip driver that is weaker, or a load that is larger, is
outside the block's timing views.

Scan
----

=======  ==================  ===================  ==========
chains   inputs              outputs              clock
=======  ==================  ===================  ==========
0 to 7   ``scan_in[7:0]``    ``scan_out[7:0]``    ``clk``
8        ``scan_in[8]``      ``scan_out[8]``      ``hclk``
=======  ==================  ===================  ==========

``scan_en`` must be held at 0 in function. It is also the test enable of
every clock gate in the block, so a 1 forces the gated clocks on as well as
shifting the chains. No chain crosses a domain or ends on the first stage of a
synchronizer. The scan outputs are tied low in the RTL, so only the netlist
drives them.

Power
-----

The supply pins are the VDD and VSS straps on M9. The block routes no signal
above M7 and uses M8 and M9 for its supply mesh only.

The static drop of the block is signed off within 3% of the supply on each
rail, measured from the M9 straps. The requirements assume 1.5 mW for each
bank. Sign-off adds the specification's 1.5 mW for each bank to the 4.7 mW
that the bank's own timing view gives, so it judges the drop at 6.2 mW a bank,
which bounds the case of 1.5 mW. The grid is sized for the larger figure. The
drop of the chip's grid down to the straps adds to the block's own, so the 3%
per rail is shared between the block and the chip's levels. The chip's grid
must be sized for the part that the block's sign-off figure leaves.

Keep-out
--------

A box of 12 x 12 um inside the block is kept for the core's thermal and
process monitor, at the position given in the Argali-REN floorplan and
budgets, section Keep-out. The block has no rows and no shapes on M1 to M4
inside the box, and no supply strap steps down into it. Signals of the block
may pass over it on M5 to M7. The wiring and supply of the monitor are not
part of the block's plan and must be agreed with the chip.

Throughput
----------

The block sustains eight half micro-ops per cycle only if the ROB retires
each micro-op within eight ``clk`` cycles of sampling it at the dispatch port
(Argali-REN specification, section Throughput). In revision B0 the bound is
seven cycles, derived below.

The 32 dispatch credits cover four fires of eight micro-ops. A fire takes its
credits two edges before its micro-ops are sampled, and a credit sampled on
``dsp_credit`` at one edge can serve a fire at the next, so each credit must
be sampled at the first ``clk`` edge after its micro-op. A receiver that
returns credits four cycles after sampling limits the block to 32 / 7, about
4.6 half micro-ops per cycle.

Revisions
---------

Revision A0 is the first release. Revision B0 adds the allocation reserve and
the zero idiom, made as functional changes on the routed A0 database, so it
keeps the outline, pins and supply grid of A0.

The chip's decode sets the reserved bit (op bit 47, which becomes payload
bit 15 of each micro-op) only with revision B0. Revision A0 passes the bit
through with no other effect.

Speed grade 1000
----------------

The speed grade has the function, ports and pin order of revision A0 with
``clk`` at 1.0 GHz (1.000 ns at SS), and it fits the same slot: the die, core,
keep-out, pin edges, bank columns and M9 supply straps are those of A0, and
the chip joins it as it joins A0. ``hclk`` and scan shift are unchanged.

The external delays that the chip leaves at the core ports stay 530 ps
(decode), 645 ps (ROB) and 590 ps (dispatch) at 1.0 GHz, so the chip's wires
beyond the pins must meet the same budgets as with A0. Every count that the
interface gives in cycles stays as it is, among them the rename latency of
four cycles and the ROB's retire bound in ``clk`` cycles, which at 1.0 GHz is
a shorter time.

The grade draws about 73 mW on the workload, of which 58 mW are the banks',
and its grid has two more M7 pairs over each bank column than A0's, which
changes no pin. Its views come from its own layout under
``build/handoff/g1000`` and must be used in place of A0's, since its clock
tree and timing arcs differ.

Revision A1 of the speed grade
------------------------------

Revision A1 is the speed grade 1000 with fire rule 8 of revision B0 (the
allocation reserve, without the zero idiom and with all 128 tags), made in
metal alone on the grade's base with spare cells (Argali-REN specification,
section Revision A1). Its die, core, keep-out, pins, pin order, bank columns,
clock tree, supply grid and the layers V7 to M9 are the base's, so the chip
joins it as it joins the grade. Its views come from its own layout under
``build/handoff/a1`` and replace the grade's: the rewired nets change the
arcs and the loads behind the pins, although no pin moves.

Rule 8 takes a registered form in A1, and that costs a cycle of the ROB's
bound. A1 keeps eight half micro-ops per cycle only when the ROB retires each
micro-op within six ``clk`` cycles of sampling it at the dispatch port,
against eight in revision A0 and seven in revision B0. A tag comes back six
edges plus the ROB's retire time after its fire; with eight tags taken at
every edge the registered rule wants 28 free tags behind two fires, so the
retire time plus six must be at most (128 - 28) / 8 = 12.5, that is 12
edges (same section). A slower ROB lowers the rate and does not stall the
block. The rename latency stays four cycles. Decode keeps the reserved op bit
47 clear, since A1 has no zero idiom; a set bit passes to payload bit 15 with
no other effect, as in revision A0.

A1 is released as not signed off: its sign-off misses the goal on rerouted
nets, and its proof of a threshold one off ends undecided (README, section
Status). Neither concerns its function at the pins.

Compact derivative
------------------

``ren_compact`` is revision A0's RTL and netlist for the core's compact slot:
die 150.228 x 95.85 um (14,399.4 um2, against A0's 17,108.8 um2), core
145.908 x 91.53 um with the 2.16 um margin, and the keep-out of 12 um around
(60.523, 47.925) um, moved outward to the site and row grid to 54.486 to
66.528 um by 41.850 to 54.000 um (floorplan and budgets, section Compact
derivative). Function, clocks, port names, pin edges and pin order are A0's;
the pins lie on the same edges at the compact die's spacing, so the chip's
wires to them are shorter on the north and south edges. The bank columns
stand on the west and east core edges, and the M9 supply straps, which are the
block's supply pins, stand over the bank columns and evenly between them, at
a pitch of 19.975 um in place of A0's 21.6 um; the chip's bumps or straps
must land on those. Everything that this document gives for revision A0 at
the pins holds for the derivative, including the ROB's bound of eight cycles.
Its views come from its own layout under ``build/handoff/compact`` and
replace A0's in the compact slot.

Revision B0
-----------

Decode marks zero idioms with the reserved bit, op bit 47, in revision B0
only. A zero idiom is an op whose result is zero whatever its sources hold,
and decode sets the bit only together with ``dst_en``. In a system with
revision A0, decode keeps the bit clear. The block ignores it there apart
from passing it to payload bit 15, so a set bit has no effect on renaming,
but the receiver would then see payload bit 15 set on ordinary micro-ops.

The block renames an op as a zero idiom only when it is the last valid op of
its group, and renames a marked op anywhere else as an ordinary op. This
misses the requirement that every marked op is a zero idiom, because the
change did not fit one ECO on the frozen A0 netlist (Argali-REN design review,
finding B9). A marked op renamed as an ordinary op is still correct, since
its result is written to its own tag, but it takes a tag. Decode gets the
tag saving of every zero idiom by ending a group after one, which costs decode
width. Where decode keeps groups full, only zero idioms that happen to end a
group save a tag.

Tag 191 is the zero tag in revision B0. The register file must read physical
half 191 as zero and must never write it. A micro-op with payload bit 15 set
and ``dst_tag`` = 191 writes no result, and its credit and retire are as for
any micro-op. A micro-op with payload bit 15 set and any other ``dst_tag``
must execute and write its result as any micro-op.

The ROB bound follows from fire rule 1 (Argali-REN specification, section
Revision B0). A tag returns to the free vector six edges plus the ROB's retire
time after its fire, so with eight tags taken at every edge, eight times that
many tags are out. The pick register needs eight tags and the free vector
eight more for the next refill. With 127 free tags a tag must therefore be
back within (127 - 16) / 8 = 13.9, so 13 edges of its fire, against
(128 - 16) / 8 = 14 in revision A0, and the ROB must retire each micro-op
within seven ``clk`` cycles of sampling it at the dispatch port. Fire rule 8,
which counts returns two edges late and each fire as eight tags, also allows
13 edges, so it does not bind at the full rate.
Zero-idiom lanes take no tag and only relax the bound. The latency from the
decode transfer to the dispatch port stays four cycles.

Revision C0
-----------

``ren_c0`` is a full-layer revision in A0's slot: its views under
``build/handoff/c0`` replace B0's, with A0's outline, pins, pin order, bank
columns, keep-out and supply straps, so the chip's floorplan, bumps and wires
to the block do not change. Its function at the ports is revision B0's, with
one difference for decode: any op of a group may be marked as a zero idiom
with the reserved bit (op bit 47) and ``dst_en``, and every such op is renamed
as a zero idiom, wherever it stands in the group (Argali-REN specification,
section Revision C0). Decode need not end a group after a zero idiom to get
the tag saving, so groups can stay full. A marked op without ``dst_en`` is an
ordinary op.

Tag 191 is the zero tag, as in revision B0, and the register file must read
it as zero and never write it. A younger op of the same group that reads the
zero idiom's destination gets source tag 191, and a younger op that writes the
same half again has old tag 191, which its retirement does not free. The
block starts with 127 free tags, fire rule 8 holds four tags for the oldest
group, and the ROB must retire each micro-op within seven ``clk`` cycles of
sampling it at the dispatch port, as in revision B0.

The layout carries spare cells and a tie-held entry on the fire decision, so
that a later functional fix can be made on C0 in metal alone (Closure of
revision C0).
