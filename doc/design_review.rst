Argali-REN design review
========================

The findings below were raised against the specification and the
implementation plan of Argali-REN. Findings R1 to R11 came from the first
review and S1 to S3 from a second review of the revised specification. Each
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
