Argali-REN design review
========================

The findings below were raised against the specification and the
implementation plan of Argali-REN. Findings R1 to R11 came from the first
review and S1 to S3 from a second review of the revised specification,
B1 to B9 concern revision B0, and G1 to G4 the plan of the speed grade 1000. Each
fix is now part of the Argali-REN specification, the Argali-REN interface
specification or the Argali-REN floorplan and budgets, at the section named in
the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 20 30 8 30 16

   * - id
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A flush that falls between the two halves of a wide op hangs commit.
     - Lo record 162 has retired and hi record 163 faults, so the flush names
       162. The walk undoes 163 only, commit waits at 162 for a hi record that
       will not retire, and a later flush-all waits for commit forever.
     - serious
     - A ``P`` on the lo record of a pair moves back one record, a retire
       pointer beyond ``P`` is pulled back to ``P``, and a flush-all treats a
       lo record without its hi as not retired (specification, Recovery).
     - ``test=review``, pair cases in both orders
   * - R2
     - A tag already returned by a walk can be returned again by a later
       restore or flush-all.
     - A walk frees tag ``t`` and leaves its in-flight bit set. ``t`` is given
       to a new writer, and a flush-all then frees it a second time while that
       writer still holds it, so two registers share one physical half.
     - serious
     - Every tag that goes back to the free list clears its in-flight bit,
       and a restore returns the allocation-since vector ANDed with the
       in-flight vector (specification, Renaming and Recovery).
     - ``test=review``, with a per-cycle check that no live tag is given out
       again
   * - R3
     - Records left in the banks by a flush or by an earlier use of a row stay
       valid and later free live tags.
     - A group of three lanes reuses row ``r`` and writes three banks only.
       Lanes 3 to 7 still hold valid records from the previous pass, and
       commit returns their old tags to the free list.
     - serious
     - Every fire writes all eight banks of its row, with empty lanes as
       invalid records, and recovery writes invalid records into the lanes
       after ``P`` (specification, History log and Recovery).
     - ``test=review``
   * - R4
     - With all 32 rows in flight a record index is ambiguous.
     - The head has reused the row of the last retired record, so a flush
       that names that record cannot be told from one naming the youngest
       record in flight.
     - serious
     - A group fires only while one row stays empty, so at most 31 rows are
       in flight (specification, Fire rule and History log).
     - ``test=full``
   * - R5
     - A reset of one domain alone corrupts a word in the crossing.
     - ``hresetn`` falls while the ``clk`` side is sampling the held write data
       of a ``CTRL`` write. The reset clears the word, and the core writes a
       value that was never sent.
     - serious
     - The held address, write data and read data have no reset and change
       only while the other side's synchronized request or acknowledge is low.
       A write that reached the core before ``hresetn`` fell completes
       (specification, Clocks, resets and test, and interface specification,
       Resets).
     - ``test=resets``
   * - R6
     - Debug reads of the banks starve under sustained commit and hang the
       AHB-Lite bus.
     - Commit reads the banks in every cycle of a long workload, a read of
       ``DBG_LOG`` never gets the read port, and ``ahb_hreadyout`` stays low.
     - serious
     - A debug read that has waited 16 cycles takes the port ahead of commit,
       and the bounded wait is stated (specification, History log, and
       interface specification, Registers).
     - ``test=workload``, bounded-wait assertion
   * - R7
     - A checkpoint taken at the group of ``P`` survives a recovery that undid
       some of its lanes.
     - ``P`` is lane 2 of a group that took checkpoint ``K``. The walk undoes
       lanes 3 to 7, but ``K`` still holds the map after lane 7, and a later
       restore from ``K`` brings back tags that were freed.
     - minor
     - Every checkpoint whose group holds a record younger than ``P`` is
       released (specification, Recovery).
     - ``test=review``
   * - R8
     - The outline was to be fixed before the checkpoint count.
     - A copy is about 2,500 cells, so a count chosen after the outline moves
       the block by up to 10,000 cells and its utilization by about a fifth.
     - serious
     - ``NUM_CKPT`` is set from the first synthesis, the block is synthesized
       again, and the outline is derived from that netlist (floorplan and
       budgets, Outline).
     - synthesis run records, CI floorplan check (utilization)
   * - R9
     - The supply grid's rails crossed the monitor keep-out.
     - The M1 and M2 rails ran through the 12 x 12 um box, leaving metal where
       the monitor is placed.
     - serious
     - The rows are cut at the box, nothing is drawn on M1 to M4 inside it,
       and no supply strap steps down below M8 inside it (floorplan and
       budgets, Keep-out).
     - CI floorplan check
   * - R10
     - The wire of the map loop was underestimated.
     - The plan assumed 70 um between the fire logic and the map write
       enables. On the planned regions the farthest entries are 95 to 109 um
       away in each direction.
     - minor
     - The budget takes about 100 um each way unless the halves are shaped
       around the free list (floorplan and budgets, Timing budgets).
     - map loop report of the placed timing run
   * - R11
     - The locked cell limit is 100,000 against about 50,000 in the
       requirements.
     - A netlist twice the intended size still passes the limit.
     - none
     - Not changed. The limit is a ceiling against a runaway netlist. The size
       is held by ``NUM_CKPT`` and reported against 50,000.
     - synthesis run record, target table of the README
   * - S1
     - A flush-all after half of a pair has retired leaves a dead lo record
       that later frees a live tag.
     - The retire pointer stands on a lo record whose hi is not retired. The
       flush-all keeps the lo record valid in its bank, and when commit later
       passes it, the record returns its old tag, which the map loaded from
       the retirement map still holds.
     - serious
     - On a flush-all, a retire pointer on a lo record whose hi is not retired
       first moves back one record, and then every lane after it is written
       invalid (specification, Recovery).
     - ``test=review``
   * - S2
     - An AHB-Lite write in the first cycle after ``hresetn`` rises is
       acknowledged and lost.
     - The slave's synchronizer still holds it in reset, so the address phase
       is not captured, and the master sees OKAY for a write that never takes
       place.
     - serious
     - The address-phase capture works while the synchronizer still holds the
       slave in reset, keeps ``ahb_hreadyout`` low and performs the transfer
       afterwards (interface specification, Resets).
     - ``test=resets``
   * - S3
     - No rule said which decode transfers a flush cancels.
     - A group transferred at the edge after the flush edge can be taken as
       old-path by the block and as new-path by decode, so it is either
       renamed after the flush or dropped.
     - serious
     - Cut-off at the port. A flush taken at edge ``f`` cancels the groups
       transferred at or before edge ``f+1`` that have not fired, and no later
       group (interface specification, Decode).
     - ``test=review``

Notes
-----

The following points were checked and need no change.

* The early clock tap of the banks shrinks from about 60 ps at SS to 34 ps at
  FF, so hold into the banks is judged at FF with the tap as built.
* Eight half micro-ops per cycle need the ROB to retire each micro-op within
  about eight cycles of sampling it at the dispatch port, and about seven in
  revision B0.
* The allocation reserve of revision B0 cannot deadlock. It refuses a fire
  only while the log holds records whose commit will free tags, and with the
  log empty at least 127 tags are free against a need of at most eight.

Revision B0
-----------

Findings B1 to B7 were raised against the documents of revision B0 alone,
without its RTL, testbench or model. Each fix is now part of
section Revision B0 of the Argali-REN specification, the Argali-REN interface
specification or the Argali-REN integration notes. Where a fix sets the edge
at which something happens, it states what the RTL of revision B0 does. The bench runs named below are
parts of the directed run ``test=b0`` of the B0 testbench, and each can also
be run alone with its own ``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 6 20 30 8 30 16

   * - id
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - B1
     - The free count was said to read at most 127.
     - Eight groups of four wide zero idioms write v0 to v31 after reset. Once
       they are committed, tags 0 to 63 are free and the count reads 191. One
       committed wide zero idiom already gives 129.
     - medium
     - The count is 127 after reset and can reach 191, and every counter of
       it is 8 bits wide (specification and interface specification,
       Revision B0).
     - Bench run ``zero_commit`` on B0, which reads 191 in ``STATUS`` with
       every half on the zero tag.
   * - B2
     - No state was shown in which clause 2 of fire rule 8 decides a fire.
     - With no row in flight at least 111 tags are free or in the pick
       register, so clause 1 holds as well. A fire with rows in flight leaves
       at least 4, so no group ever uses the reserve.
     - medium
     - The specification gives the bound of 4 at every edge with its argument.
       Clause 1 holds whenever clause 2 does, except at the first edge after a
       flush-all, where the count register of rule 8 still lacks the returned
       tags and clause 2 alone lets the group fire. A design without clause 2
       fires that group one cycle later, so the mutant that deletes clause 2
       is not equivalent. The clause is kept as the requirements state it.
     - The B0 testbench checks rule 8 at every fire with rows in flight, in
       every run. No test yet holds a full group across a flush-all with 8
       to 11 free tags and checks its fire edge, so the clause-2 mutant is
       not killed.
   * - B3
     - Rule 8 did not say whether the tags returned at the deciding edge count.
     - With rows in flight, 11 free tags, commit returning eight at edge ``e``
       and a group of need 8 in C, the group could fire at ``e`` or at
       ``e+1``. A comparison registered from the count before the last fire
       lets a second group of need 8 into the reserve.
     - medium
     - Superseded by B8. Rule 8 reads the ``STATUS`` free count, which leaves
       out the returns of the last edge, so every return counts from the
       second edge after it (specification, Revision B0).
     - Bench run ``reserve_returns``: 11 free, eight returned at ``e``, the
       group waits at ``e`` and ``e+1`` and fires at ``e+2``.
   * - B4
     - The edge at which a row leaves the count of rows in flight was not set
       against the edge at which its tags return.
     - A group committed alone leaves no row in flight two edges before its
       freed tags reach the free vector. The three-place invariant and the
       bound with an empty log did not hold in that window as written.
     - medium
     - Commit releases a row when it reads the last valid record, a recovery
       releases its rows when it has chosen its target, and a record stays
       live until it is applied two edges after its read. The bound with no
       row in flight allows for the 16 records that commit still holds
       (specification, Revision B0).
     - The B0 testbench's free-count check, which counts a retired tag four
       edges after its retire. No test yet fires a group in the two edges
       after the last commit read on purpose.
   * - B5
     - The returns of tag 191 conflicted for a record with old tag 191 and new
       tag 191.
     - A narrow zero idiom writes v5 lo, and a later one writes it again with
       old tag 191. One row of the table freed 191 at its commit and another
       freed nothing, and the same held for the walk.
     - low
     - A freed tag equal to 191 is dropped in commit, the walk, a restore and
       a flush-all, whatever the other tag, and the table has a row for old
       and new tag 191 (specification, Revision B0).
     - No test yet. Model case ``b0_zero_retire`` and bench run
       ``zero_commit`` cover old tag 191 and zero-idiom records apart, not one
       record with both.
   * - B6
     - The ROB bound of seven cycles was derived from the reserve.
     - Fire rule 1 needs eight tags in the pick register and eight in the
       free vector, which allows 13 edges from fire to return with 127 tags.
       The reserve alone would allow 14.
     - low
     - The bound is derived from rule 1, (127 - 16) / 8 = 13.9, so 13 edges
       against 14 in revision A0, and the reserve does not bind at the full
       rate (specification and integration notes, Revision B0).
     - Bench run ``workload`` on B0 (8.0 at a retire delay of 7 cycles).
       Without zero idioms a delay of 8 cycles gives 7.997, seen once with
       ``+zero_pct=0 +retire_delay=8``.
   * - B7
     - Source tag 191 and ``DBG_MAP`` were said to last until the half is
       written again.
     - A flush that undoes the zero idiom sets the entry back to its old tag.
     - low
     - Both sentences add "or the zero-idiom op is flushed" (interface
       specification, Revision B0).
     - Model case ``b0_zero_recover`` and bench run ``zero_recover``, a walk
       and a restore over zero-idiom records.

   * - B8
     - The exact count of rule 8 sat behind the fire decision.
     - The count register was loaded with the free count plus the returns
       minus the tags of the fire, so an 8-bit adder followed ``fire``, the
       block's least slack. The reserve ECO on the A0 layout missed setup by
       477 ps (run eco-b0-reserve). Comparing the lagging count with ``need``
       before the fire still missed by 151 ps (run eco1-a).
     - high
     - Rule 8 reads the ``STATUS`` free count, takes a fire at the last edge
       as eight tags and the group's need as eight, and compares with 12.
       Nothing but the fire decision follows it, and it is two gate levels
       deep. It is conservative, and the bound of four and the clause for the
       oldest group are argued again (specification, Revision B0).
     - Bench run ``reserve_returns`` and the bound of four, asserted at every
       edge of every B0 run.
   * - B9
     - Revision B0 renames a marked op as a zero idiom only when it is the
       last valid op of its group, which misses the requirement that every
       marked op maps its destination halves to the zero tag.
     - An op marked in position 0 to 2 and followed by a valid op is renamed
       as an ordinary op and takes a tag from the pick register. The zero
       idiom on every op needs the tag forced into the overrides of later
       ops and the pick positions of later lanes moved. The cheapest of three
       methods counted, the pick register expanded in front of renaming,
       needs 450 cells before timing repair, and registered zero marks need
       799 gates and 24 flops (run eco2-trials), against 300 per ECO. The
       frozen netlist fixes the pick positions of the first two ops, and its
       free list takes the tags of a fire and marks them in flight from the
       same gates, so no cheaper form was found.
     - high
     - Not met. The limit stands in ``tb/pending`` (row ``zero_idiom``)
       and in the specification, interface specification and integration
       notes, section Revision B0. Decode gets the zero idiom's tag saving
       only by ending a group after a zero idiom, at the cost of decode
       width.
     - Bench run ``zero_override``, with a marked op read by a later op of
       the same group and by the first op of the next group. The trials in
       ``eco/trials``.

   * - G1
     - Scaled port delays gave the speed grade time that the specification
       does not give.
     - With the decode delay scaled to 451 ps, a 480 ps path from a decode
       pin to the D register passes at 1.0 ns but fails the specification's
       530 ps by 45 ps. Scaling gave away 79, 96 and 88 ps on decode, ROB and
       dispatch, and the wires beyond the pins do not speed up.
     - serious
     - The grade keeps 530, 645 and 590 ps, and every port is registered at
       its edge, so 435, 320 and 375 ps remain inside the cycle (floorplan
       and budgets, section Speed grade 1000).
     - The grade's locked port budgets and its sign-off timing: the ROB
       inputs are its closest class, +24.6 ps at SS (run signoff-g1000).
   * - G2
     - The A0 grid is already at the 3% drop at 1.0 GHz.
     - 2.54% at 62.2 mW is 0.041% per mW, so the grid reaches 3% at 73.5 mW,
       and A0 scaled to 1.0 GHz draws about 73 mW before any SLVT, upsizing
       or buffer.
     - serious
     - The grid was changed first: three M7 pairs over each bank column in
       place of one, with A0's M8 and the M9 supply pins kept, for an
       allowance of 95 mW (floorplan and budgets, section Speed grade 1000).
     - Run ir-study (2.99% on the A0 grid at 73.4 mW, 2.25% with three
       pairs), and the sign-off drop check of the grade, 2.24% on VDD and
       2.05% on VSS at 72.9 mW (run signoff-g1000).
   * - G3
     - The fixed outline and the 46% starting utilization.
     - A0 fills 45.9% of the core, so any cell that the faster synthesis adds
       passes 46%, and a die-area goal with only a maximum would pass a
       smaller die that is no drop-in.
     - minor
     - The grade keeps A0's outline and reports its utilization in it
       (46.03% at the floorplan), and the die area is held between 17,108 and
       17,109 um2.
     - The locked die-area goal and the target check of the grade, which
       reports the utilization in the frozen outline and fails on a moved
       outline (``make targets-grade GRADE=1000``, CI step targets-1000).
   * - G4
     - An RTL fallback could lengthen the tag cycle.
     - A stage added between rename and dispatch keeps the latency at five
       but adds a cycle from fire to free, so the ROB must retire within
       about seven cycles instead of eight, and the workload's 8.0 may fail.
     - minor
     - An RTL change of the grade adds no cycle between fire and a tag's
       return to the pick register. The grade needed no RTL change, and it
       builds from the A0 RTL.
     - The locked workload's throughput goal, 8.0 half micro-ops per cycle
       with a latency of 4 (run signoff-g1000).

The following cases were checked against the text and hold as written.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - case
     - check
     - covered by
   * - a
     - A walk, a restore and a flush-all never return tag 191, and a restore
       frees a tag that a zero idiom replaced exactly once.
     - Model case ``b0_zero_recover``, bench run ``zero_recover``.
   * - b
     - Commit of a record with old tag 191 and of a zero-idiom record,
       including both on one half in one commit cycle.
     - Model case ``b0_zero_retire``, bench run ``zero_commit``. No test yet
       puts both in one commit cycle.
   * - c
     - A marked op read by a later op of its group, which renames it as an
       ordinary op, and a zero idiom read by the first op of the next group,
       for a source, an old tag and a cross read of a wide zero idiom.
     - Model case ``b0_zero_override``, bench run ``zero_override``.
   * - d
     - With nothing in flight every group can fire, so the reserve never
       deadlocks the block.
     - Eight seeded random sequences in the model's self-test, model case
       ``b0_empty_log_flushall``, bench run ``reserve_oldest`` and the B0
       testbench's liveness check in every run.
   * - e
     - A flush or a flush-all while rule 8 holds a group cancels or drops the
       group whole and frees its tags once.
     - Model cases ``b0_reserve_flush`` and ``b0_empty_log_flushall``, bench
       run ``reserve_flush``.

Revision A1 of the speed grade
------------------------------

Findings M1 to M5 were raised against the plan of the spare cells and of
revision A1 (the architecture's section on spare cells and revision A1 of the
speed grade) before any of it was built. Each fix is part of that plan, of the
specification's section on revision A1 and of the floorplan and budgets
document's section on spare cells and the fire entry.

.. list-table::
   :header-rows: 1
   :widths: 6 20 30 8 30 16

   * - id
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - M1
     - Rule 8 does not fit on two-input spare types at 1.0 GHz.
     - Rule 8 reads 20 register bits; on two-input types it is about 20
       gates in six levels plus hops between clusters, against about 150 ps
       at the join, and a metal-only change adds no repair cell. The entry's
       tie hides this logic from the base's sign-off.
     - serious
     - The fire clusters hold NAND3, NOR3, AOI211, OAI211 and five XNOR2 in
       SLVT, and rule 8 was rewired into the entry in a copy of the base and
       timed before the base was kept. The combinational form missed by
       195.8 ps, so rule 8 takes a registered form in a spare flop, with
       thresholds derived again (28 and 20 behind a fire, 20 and 12 without)
       and proved.
     - Runs a1-trial-1 (miss) and a1-trial-2 (pass), ``runs/a1-trials.rst``;
       run a1-proof-1 (``make a1-proof``); A1's setup at SS in its sign-off
       (``runs/a1-eco.rst``).
   * - M2
     - Spare flops on the nearest leaf or chain.
     - The nearest leaf can be a map entry's gated leaf or the banks' early
       tap, and the nearest chain in the north-west corner the ``hclk``
       chain.
     - serious
     - Each spare flop takes its domain's clock port net before the tree is
       built, so it gets an ungated leaf of that domain, and the stitcher
       puts ``clk`` flops in chains 0 to 7 and the AHB-Lite cluster's
       ``hclk`` flops in chain 8.
     - The scan shift check through every chain of the base and of A1
       (``make signoff-1000``, ``make signoff-a1``), the sign-off's
       crossings and clocks checks of ``ren_1000`` and ``ren_1000_a1``, and
       the flow's spares report.
   * - M3
     - A1's bench and off-by-one proof only served B0.
     - B0's bench switches the reserve, the zero idiom and the 127-tag pool
       together, and B0's off-by-one proof splices its mutant at A0's net.
     - serious
     - A1's bench patch has the setting ``+revision=a1`` (the registered
       reserve alone, 128 tags), and the off-by-one case
       ``tests/cases/a1_off_by_one.sv`` is spliced at the grade base's entry
       by the same script as A1 and must be rejected by the proof against
       A1's sources.
     - ``make a1-bench`` (runs a1-bench-3, ci-a1-2 and a1-bench-4), ``make
       a1-proof`` with its three mutants, and ``make a1-gates-proof``: rule
       8's proof with the change's gates as mapped on the spares passes, and
       with the mapped gates of ``tests/cases/a1_off_by_one.sv`` fails (run
       a1-gates-proof-1). The proof of the whole spliced netlist with that
       threshold against A1's sources ends undecided (run a1-mutant-1), so
       the off-by-one case is not yet rejected at the netlist's level.
   * - M4
     - Incremental routing can move untouched wires.
     - The router's incremental passes can move neighbouring nets and clock
       wires, and the frozen clock-tree comparison reads cells, places and
       sinks only.
     - minor
     - Only the touched nets lose their wires and are routed again (the
       metal-only stage lists them in ``reports/touched_nets.txt``), and
       A1's configuration has a goal that the sign-off's frozen check's
       count of rerouted nets equals the nets that the change touches.
     - The goal ``a1_nets_rerouted`` of ``ren_1000_a1`` and A1's hold at FF
       in its sign-off (``runs/a1-eco.rst``).
   * - M5
     - The base with spares replaces the released grade.
     - Release 1.3's grade has no spares, and its record row holds the
       figures of run signoff-g1000.
     - minor
     - The base with spares is signed off again with ``--record`` for a row
       of its own, its views are rebuilt, and A1's [frozen] start is that
       base's final layout.
     - The grade's sign-off with ``--record`` in the release run, and the
       frozen check of ``ren_1000_a1``.

Compact derivative
------------------

Findings C1 to C3 were raised against the plan of the compact derivative
(the architecture's section Compact derivative) before any of it was built.
Each fix is part of that plan and of the floorplan and budgets document's
section Compact derivative.

.. list-table::
   :header-rows: 1
   :widths: 6 20 30 8 30 16

   * - id
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - The static drop of A0's grid is not assured in the compact outline.
     - The M9 straps are the supply pins across the block, the standard
       cells' power is about 20% denser in the smaller core, and A0's worst
       drop sits at the east banks' supply pins 13 to 19 um from the last M9
       strap, a distance that the new outline changes; by 0.29 mV per mW the
       density alone puts the drop near 3.0%.
     - serious
     - The derivative takes the grade's grid (three M7 pairs over each bank
       column), places the M9 pairs by query over the bank columns and
       evenly between them (``PDN_M9_OVER_COLUMNS``), adds no M5 or M6
       strap, and measures the drop on the placed design before routing.
     - ``make placed-drop-compact`` on the tree's database before routing,
       and the ir check of the derivative's sign-off (``runs/compact.rst``).
   * - C2
     - The west edge's pins were counted on the north edge.
     - The 88 AHB-Lite pins lie on the west edge (M6, north part), and the
       23 clock, reset and scan pins on M4 below the bank column, where the
       compact core leaves 8.93 um from the core's edge to the column.
     - minor
     - The plan counts them on the west edge; 23 pins need about 2.3 um
       below the column.
     - The pin script's own room check, which stops the floorplan if they do
       not fit, and the target check's pin sides on the placed and final
       DEF.
   * - C3
     - The final utilization was understated.
     - The plan gave 61% by dividing the standard-cell area alone by the
       core, while the 55% counts the banks too.
     - minor
     - The plan quotes about 67% on the same basis, and the map region's
       density is set against it; the target check reports the layout's
       utilization on that basis.
     - The target check's layout utilization on the placed and final DEF
       (``make checks-compact``).

Revision C0
-----------

Findings D1 and D2 were raised against the plan of revision C0 (the
architecture's section Revision C0) before any of it was built, and their
fixes are part of that plan.

.. list-table::
   :header-rows: 1
   :widths: 6 20 30 8 30 16

   * - id
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - Without the fire-decision entry a changed rule 8 has no route into
       the pick loop.
     - Rule 8 still waits on the deadlock review, so the likeliest later
       metal-only change is a reserve of six, which compares against 14 and
       22 and needs new logic from spares. Synthesis is free to fold rule 8
       into an AO or OA gate with the hold bit, which leaves no input of the
       fire decision for the new rule, and a spare gate in series costs 15
       to 25 ps plus its wire in the pick loop.
     - serious
     - C0 keeps the grade's entry: an AND gate between the hold register and
       the fire decision, its second input held by a tie cell, beside rule
       8's own term. A later rule takes revision A1's registered form, a
       spare flop through one inverter into the entry.
     - The target check's fire entry (kept, tie-held, fixed) on the placed
       and final DEF, the proofs of the synthesized, placed and final
       netlists against C0's sources, and the entry's class in the paths at
       sign-off (``doc/closure_c0.rst``).
   * - D2
     - The spare clusters follow rule 8's data flow, not C0's new logic.
     - A late fix of the zero idiom (a wrong pick position after a wide zero
       idiom, say) needs a gate or two in each lane's crack logic across the
       160 um north band, or in each map half's forcing, and the grid puts
       about six sparse clusters along that band.
     - minor
     - One cluster beside each op slot's crack logic (at its crack register
       bits) and one beside each map half's forcing (at the drivers of the
       rename register's tag bits), each with eight inverters, eight NAND2
       and eight NOR2 gates and two each of AOI21 and OAI21.
     - The target check's spare count and reach on the placed and final DEF
       (``make targets-c0``, ``make checks-c0``).
