Argali-REN specification
========================

Argali-REN renames the vector registers of one core of a 96-core server chip.
The core runs 256-bit vector operations on 128-bit datapaths, so each of the
32 architectural vector registers has a lo and a hi half, and each half is
mapped on its own to one of 192 physical halves. A physical half is named by
an 8-bit tag (0 to 191). Up to four decoded ops arrive per cycle as a group,
are cracked into up to eight half micro-ops in fixed lanes, renamed in one
stage and dispatched four cycles after the group was accepted. A history log
keeps one record per half micro-op, so that a flush can be undone and a
retirement can free the old tag.

The block is one level, ``ren``, built in ASAP7 for 850 MHz at the slow
corner (SS, 0.63 V, 100 C). The speed grade 1000 builds the same function
for 1.0 GHz at that corner, in the same outline, with the same port delays in
picoseconds (Argali-REN floorplan and budgets, section Speed grade 1000). The
interface seen at the ports and registers is given in the Argali-REN
interface specification. This document gives the function, the
implementation plan and the derived sizes.

Sizes
-----

======================================  =======  ==========================================
item                                    value    note
======================================  =======  ==========================================
architectural registers                 32       two halves each, 64 map entries
physical halves (tags)                  192      tags 0 to 191, tag 255 marks an unused field
ops per group                           4        slots 0 to 3, 48 bits each
half micro-ops per group                8        lanes 0 to 7, 56 bits each
log rows                                32       one row per fired group
records per row                         8        lane ``l`` of row ``r`` is record ``8r + l``
rows in flight, at most                 31       one row always stays empty
checkpoints, ``NUM_CKPT``               2 to 6   see Checkpoints
dispatch credits after reset            32       the receiver's queue depth
======================================  =======  ==========================================

Encodings
---------

Op ``k`` of a group is ``dec_op[48k+47:48k]`` and is present when
``dec_valid[k]`` is set. Slot order is program order.

=========  ==========  ==========================================================
bits       field       use
=========  ==========  ==========================================================
4:0        dst         destination register
9:5        src0        source register 0
14:10      src1        source register 1
19:15      src2        source register 2
20         dst_en      the op writes ``dst``
21         src0_en     the op reads ``src0``
22         src1_en     the op reads ``src1``
23         src2_en     the op reads ``src2``
24         wide        256-bit op, cracked into a lo and a hi micro-op
25         hi          half of a narrow op (0 lo, 1 hi); not used when ``wide`` is set
28:26      cross       source ``i`` is read from the other half (bit 26 for src0)
29         ckpt        a checkpoint of the map is taken after this group
30         serialize   the group fires only when the log is empty
31         block       no later group fires until the log is empty again
47:32      payload     copied to the micro-op; bit 47 is the reserved bit
=========  ==========  ==========================================================

A wide op fills lanes ``2k`` and ``2k+1``, a narrow op lane ``2k + hi``, so
lane order is program order, lo before hi. The micro-op in lane ``l`` has half
``h = l mod 2``. Its source ``i`` is half ``h XOR cross[i]`` of register
``src_i``, and its destination is half ``h`` of register ``dst``.

Micro-op in lane ``l``, ``dsp_uop[56l+55:56l]``:

=========  ==========  ==========================================================
bits       field       value
=========  ==========  ==========================================================
7:0        dst_tag     new tag of the destination half, 255 when ``dst_en`` is 0
15:8       src0_tag    tag of source 0, 255 when ``src0_en`` is 0
23:16      src1_tag    tag of source 1, 255 when ``src1_en`` is 0
31:24      src2_tag    tag of source 2, 255 when ``src2_en`` is 0
39:32      record      record index ``8r + l`` of this micro-op
55:40      payload     the op's bits 47:32
=========  ==========  ==========================================================

The reserved bit is payload bit 15. In revision A0 it passes through and has
no other effect. Revisions B0 and C0 use it to mark zero-idiom ops, see
sections Revision B0 and Revision C0.

A record in the history log holds 24 of the 46 bits of a bank word. Bits 45:24
are written as zero.

=========  ==========  ==========================================================
bits       field       value
=========  ==========  ==========================================================
0          valid       the lane held a micro-op
5:1        reg         destination register, or 0 without a destination
6          half        lane half
14:7       old_tag     tag that the destination half had before, 255 without one
22:15      new_tag     tag given to it, 255 without a destination
23         pair        the micro-op is half of a wide op
=========  ==========  ==========================================================

Pipeline
--------

========  ==========================================  =============================
stage     work                                        register at its end
========  ==========================================  =============================
D         accept a group                              two-group skid buffer
C         crack into lanes, intra-group compares,     crack register
          tag need, lane count, checkpoint request
R         fire decision, 16 map reads per half,       rename register, map, pick
          override, tags from the pick register,      register, checkpoints
          map write, checkpoint capture, records
O         move to the south edge, write the records   dispatch register, banks
========  ==========================================  =============================

A group accepted at clock edge ``e`` is in D after ``e``, in C after
``e+1``, in R after ``e+2`` and in O after ``e+3``, so its micro-ops are
sampled at the dispatch port at ``e+4``. The rename latency is four cycles when
the group does not wait in C, one under the specification's limit of five.

``dec_ready`` is a register output. It is set while at most one group waits
in the skid buffer, which holds two, so the group transferred at the edge
where ``dec_ready`` falls still finds an entry. A group is taken only at an
edge where ``dec_ready`` is high. In a stream that fires every cycle one group
waits in D after each edge and ``dec_ready`` stays high.

Stages after R never stall. A group in C either fires in R as a whole or waits
in C.

Fire rule
---------

The group in C fires when every condition holds. Each comes from a register.

1. The pick register holds at least ``need`` tags, where ``need`` is the
   number of lanes whose op has ``dst_en`` set.
2. The credit count is at least the number of valid lanes.
3. No recovery is in progress, and no flush or flush-all was sampled at the
   edge before. The group in C can fire at the edge at which a flush is
   sampled, and is then dropped in R with its credits and tags restored.
4. At most 30 log rows are in flight, so at most 31 are after the fire.
5. If an op of the group has ``serialize`` set, no row is in flight.
6. No earlier group with ``block`` set is still in flight. Rule 6 clears one
   edge after the block group's row is released.
7. The ``hold`` bit of ``CTRL`` is clear.

Revisions B0 and C0 add an eighth condition, given in section Revision B0.

Renaming
--------

Sources. Lane ``(k, h)`` reads half ``s = h XOR cross[i]`` of register
``src_i``. The value is the destination tag of the youngest lane ``(k', s)``
with ``k' < k`` whose op writes ``src_i``, else the speculative map entry.
An op never sees its own destination.

Old tag. Lane ``(k, h)`` with ``dst_en`` gets as old tag the new tag of the
youngest lane ``(k', h)``, ``k' < k``, writing the same register, else the
map entry.

New tags. The lanes with ``dst_en`` take the tags of the pick register in lane
order. The map entry of each written half takes the tag of its youngest
writer in the group.

Pick register and free list. The free list is a 192-bit vector. The pick
register holds up to eight tags already taken out of it, oldest first. In each
cycle the tags that the firing group uses leave the front of the pick
register, and it is refilled with the lowest-numbered free tags, in ascending
order, up to eight.

A tag is live while it is in the speculative map or the retirement map, or is
the old or new tag of a valid record in flight. Every one of the 192 tags is,
at every edge, in exactly one of three places: the free vector, the pick
register, or the live set.

The free count is the number of tags in the free vector and the pick register.
After reset, entry ``(r, h)`` of both maps holds tag ``32h + r``, tags 64 to
191 are free and the free count is 128.

In-flight vector. Bit ``t`` is set while tag ``t`` is the new tag of a valid
record in the log. It is set at fire and cleared when the record is committed
or undone. Every tag that goes back to the free list clears its in-flight bit.

Checkpoints
-----------

``NUM_CKPT`` shadow copies of the map sit beside its entries. A group with
``ckpt`` set in any op takes a free checkpoint at fire: the copy is written
with the map after the whole group, and the checkpoint records the group's row.
If none is free, the group fires without one and recovery walks instead.
Of the free checkpoints, the one with the lowest number is taken.

Each checkpoint has an allocation-since vector of 192 bits, cleared at capture.
Every later fire sets the bits of its new tags in the vector of every
checkpoint in use.

A checkpoint is released at the edge after commit releases its row, when a
recovery releases it, and at a flush-all.

History log
-----------

The log is eight banks of 32 words by 46 bits, one per lane. Row ``r`` of all
eight banks holds the group that was renamed into row ``r``. Every fire writes
all eight banks of its row in stage O, empty lanes as invalid records, so that
a reused row keeps no stale record. A row is read only after its write has
landed, two cycles after R.

An empty lane, and a lane written invalid by a recovery, holds an all-zero
word. Beside the banks, eight valid bits per row tell commit and recovery which
lanes hold a record without a bank read. They are written at fire and cleared
for the lanes after ``P`` when a recovery starts.

After reset the head row is 0, the log is empty and the retire pointer names
record 255 (lane 7 of row 31), so that a flush naming 255 undoes every record
in flight.

Rows are used in order. The head row is the next one to fire into, and rows
are released in order as commit passes their last record. A fire is refused
while 31 rows are in flight (fire rule 4), so every record index that the ROB
can name, including the last retired one, has exactly one position in the log.

Each bank has one read port, shared by recovery, commit and debug reads. The
recovery walk comes first, then commit, then a debug read. A debug read that
has waited 16 cycles takes the port for one cycle ahead of commit, but never
ahead of a walk. Between two walks there is always at least one cycle without
a walk, so a debug read is served within 56 ``clk`` cycles of its request.
An aged debug read takes a cycle from commit, so at the full rate each such
read delays the return of tags by one cycle. One read now and then fits in the
slack of the retire bound, but a stream of debug reads lowers the rate.
A debug read that has not aged goes only in a cycle where no walk reads and
commit neither reads a record nor passes an empty lane. Commit reads its
records of one cycle together, so it waits for the whole cycle that an aged
debug read takes.

Commit
------

``rob_ret_idx`` names the youngest retired record. The ROB retires in program
order and names only records that it received at the dispatch port. The retire
pointer is the last ``rob_ret_idx`` taken.

Commit reads up to eight consecutive records per cycle, from the oldest record
not yet committed up to the retire pointer. Eight consecutive records never
hold two lanes of one bank, so each bank is read once. For each valid record
it writes the new tag into the retirement map, returns the old tag to the free
list and clears the in-flight bit of the new tag. Records of one cycle are
applied in order, so the youngest writer of a half sets its retirement map
entry.

Commit stops before a lo record of a pair whose hi record is not retired, so a
pair retires whole. Invalid records need no retire, so commit passes them
without waiting, and a row is released as soon as every valid record in it is
committed. A valid record without a destination (new tag 255) changes neither
map and frees nothing, in commit and in the walk alike.

Commit passes the empty lanes that follow the retire pointer in its row when
no valid lane follows them. A recovery can also leave the row of ``P`` in
flight with no valid lane, when every valid lane of that row lies after
``P``. No retire ever names such a row, so commit steps over it once no
recovery is in progress and it stands at the row's first lane. Until the next
retire, fire rule 4 then counts the rows from the one after the retire
pointer, so that the row of the last retired record, which the ROB can still
name, is not reused, while fire rules 5 and 8 and ``STATUS[13:8]`` no longer
count the row stepped over.

Recovery
--------

A flush is ``rob_flush_valid`` with ``rob_flush_idx`` naming the youngest
surviving record ``P``. ``P`` may be the last retired record. The block adjusts
it first:

1. If ``P`` is the lo record of a pair, ``P`` moves back one record, so that
   both halves of the op are undone.
2. A retire pointer beyond ``P`` is pulled back to ``P``.

Then the first case that applies is taken.

``rob_flush_all``. The retire pointer is taken as ``P``, after moving it back
one record when it stands on the lo record of a pair whose hi record is not
retired. Once commit has passed ``P`` and the empty lanes after it, so that the
log is empty, and two edges after it has applied its last record, the map is
loaded from the retirement map, every tag of the in-flight vector goes back to
the free list, the in-flight vector is cleared and every checkpoint still in
use is released, in one cycle. The lanes after ``P`` in its row are written
invalid.

Restore. If a checkpoint was taken at or after the group of ``P``, the oldest
such checkpoint ``K`` is used. The map is loaded from ``K``, and its
allocation-since vector ANDed with the in-flight vector goes back to the free
list, in one cycle. The walk then undoes the rows from the row of ``K`` down to
``P``.

Walk. Otherwise the walk undoes the rows from the youngest row in flight down
to ``P``.

The walk reads one row per cycle, eight records. For each valid record younger
than ``P``, the map entry of its register and half is set to its old tag and
its new tag goes back to the free list. Within a row the lowest lane wins,
because it holds the oldest old tag. The lanes after ``P`` in its row are
written invalid while the write port is idle, and the rows after it are
released.

Every checkpoint whose group holds a record younger than ``P`` is released.
For a flush sampled at edge ``f``, a walk or restore releases them at
``f + 3``. A flush-all releases those of the rows after the row of ``P`` at
``f + 4``, and the others when commit passes their row or when it completes.
Groups in D and C are dropped, together with the group accepted at the edge
after the flush edge (the interface specification gives the cut-off).
Micro-ops in R and O younger than ``P`` are not dispatched, and their credits
are restored. Because ``P`` names a dispatched record or the last retired one,
every group not yet presented at the flush edge is younger than ``P``, so the
groups in R and O are dropped whole without comparing record indices.

The walk reads one row per cycle and changes the map and the free list two
cycles after the read. For a flush sampled at edge ``f``, the rows after ``P``
leave the count of rows in flight and the lanes after ``P`` lose their valid
bits at ``f + 3``, a walk reads its first row at ``f + 4``, and a restore
loads the map at ``f + 4`` and reads its first row at ``f + 5``. A pending
target is adjusted at the edge after the current recovery ends. The invalid
words for the lanes after ``P`` are written after the last walk read, in the
cycle that ends the recovery.

A second flush during a recovery extends the target when its ``P`` is older,
and otherwise changes only the groups that it cancels. Every flush that is
sampled cancels groups by the cut-off, including one that is ignored. A flush-all during a recovery is taken once the
recovery ends.

The older target is held as pending and taken as a recovery of its own, from
its adjustment on, when the current one ends. By then the lanes after the first
``P`` hold invalid words, so the second walk undoes no record twice. Compared
with a walk that turns around at once, this costs a few cycles and changes
nothing that is seen at the ports.

Retire and flush in one cycle: the retire is taken first. The ROB never
retires a record younger than the ``P`` of the same cycle.

Credits
-------

The credit count starts at 32. A fire subtracts its valid lanes, and each
cycle adds ``dsp_credit``, the number of micro-ops that the receiver freed,
and the number of killed micro-ops. The receiver never returns more credits
than it was given. The credits of killed micro-ops are added in the cycle after
the kill.

Throughput
----------

Eight half micro-ops per cycle need every group wide and full and a fire in
every cycle. With 128 free tags and eight taken per cycle, a tag must come
back within 16 cycles of its fire. The block's own stages take about seven of
these (two from fire to the dispatch port, one to register the retire, three
to read and apply the records, one to refill the pick register), so the ROB
must retire each micro-op within eight cycles of sampling it at the dispatch
port. The workload run keeps within this bound.

The credits bound the rate too. A fire takes its credits at edge ``e``, the
micro-ops are sampled at the port at ``e+2``, and a credit returned on
``dsp_credit`` in the next cycle is counted at ``e+3`` and can serve the fire
at ``e+4``. The 32 credits therefore cover eight micro-ops per cycle only when
the receiver returns each credit in the cycle after it samples the micro-op.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Word accesses only; the
register map, its access rules and the response times are given in the
interface specification. The counters and the debug window sit in the ``clk``
domain and are reached through a four-phase request and acknowledge crossing.

The free count in ``STATUS`` is registered from the free vector and the pick
register, one cycle behind them. ``FLUSHES`` counts every flush-all and every
flush that starts a recovery or becomes its pending target, and not a flush
that is ignored. ``STALLS`` counts every cycle in which a group waits in C,
whatever holds it there.

Clocks, resets and test
-----------------------

``clk`` (850 MHz, 1.176 ns) drives the rename logic. ``hclk`` (400 MHz,
2.5 ns) drives the AHB-Lite slave and is asynchronous to ``clk``. In scan
shift both run at 10 ns with ``scan_en`` set.

Every control register resets synchronously from a two-flop synchronizer of
its own domain's reset, with one exception. The AHB-Lite slave's parked flag,
which holds a transfer whose address phase falls while the slave's
synchronizer still shows reset, is cleared asynchronously by ``hresetn`` and
released without the synchronizer's delay. Its value therefore reaches
``ahb_hreadyout`` defined from the fall of ``hresetn``, also where the fabric
feeds ``ahb_hready`` back from ``ahb_hreadyout``, and the first transfer after
the release is still captured. The master drives IDLE while ``hresetn`` is
low, so the flag's input is low when the reset is released and a release near
a clock edge leaves it cleared. The crossing's held address, write data and
read data have no reset. Each changes only while the other side's synchronized request
or acknowledge is low, so a reset of one domain alone never changes a word
that the other side is sampling.

=============  =================================  ========================================
reset          minimum length                     what it clears
=============  =================================  ========================================
``rst_n``      16 ``clk`` and 8 ``hclk`` cycles   rename state, log pointers, maps,
                                                  credits, core registers, core side of
                                                  the crossing
``hresetn``    8 ``hclk`` and 16 ``clk`` cycles   AHB-Lite slave, slave side of the
                                                  crossing
=============  =================================  ========================================

Both counts hold at once, so at the functional clocks each reset lasts at
least 20 ns. That covers the two-flop synchronizer of its own domain, the
synchronizer of the other domain that watches it, and the end of a handshake of
the crossing that was in progress.

Clock gates sit behind ``ren_cg`` (the kit's ICG cell, test enable on
``scan_en``) around each map entry, each checkpoint half, each retirement map
entry and the pipeline registers. Full scan has eight chains in the ``clk``
domain and one in the ``hclk`` domain (``scan_in[8]`` to ``scan_out[8]``).
Scan flops are swapped in after the floorplan and stitched by placement. No
chain crosses a domain or ends on a synchronizer's first stage. In the RTL the
scan outputs are tied low.

The banks' clock pins hang on an early tap about 60 ps ahead of their launching
registers at SS, so that the banks' 50 ps hold is paid from the setup slack of
the short write paths. The tap shrinks to about 34 ps at FF, so hold into the
banks is judged at FF with the tap as built.

RTL freeze
----------

The RTL of revision A0 was frozen at commit edd005a, with ``NUM_CKPT`` = 3,
and every layout run from flow-run9 to flow-run16 starts from the netlist
synthesized from it. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, and the functional changes of revision B0
are made as patches on the routed A0 database.

One change followed, for a failing check. The four-state reset simulation of
the synthesized netlist left ``ahb_hreadyout`` unknown after reset, because
the AHB-Lite parked flag had no reset (section Clocks, resets and test).
Commit 5442127 clears the flag by ``hresetn``, and the freeze moved to that
commit. The outline stays the one derived from the netlist of edd005a.

Netlist freeze
--------------

The netlist and layout of revision A0 are frozen at commit 12c9aa1. From a
clean checkout of that commit, ``make signoff-a0`` synthesizes the RTL of
commit 5442127, builds the layout of run flow-run18 and signs it off (run
signoff-a0-final: SIGNOFF PASS, and every check of the project passes). The
routed database from which revision B0 starts is that run's
``build/flow/results/asap7/ren/base/6_final.odb``, which make rebuilds and
which is never committed. From the freeze on, the A0 RTL and flow scripts
change only where a later fault in them is found, and revision B0 is made by
the ECO stages on that database.

Revision B0
-----------

Revision B0 is revision A0 with two functional changes: a reserve of free
tags that only the oldest group may use, and the zero idiom. Everything not
named here is as in revision A0.

Zero tag. Tag 191 is the zero tag. It names a physical half that always reads
as zero, and it is never allocated from the pick register. Its free-vector bit
is 0 from the first edge after power-up and is never set, so after reset tags
64 to 190 are free and the free count is 127. The free-count register loads
128 while the reset is held, as in revision A0, and the 127 of the free vector
at the first edge after it. While the core is in reset ``STATUS`` cannot be
read and no group fires, so every read and every decision of fire rule 8 sees
127. Keeping the reset value saves a gate at the end of the free count's sum,
which has little slack. The count rises above 127 once a zero idiom has replaced a
mapped tag and its record has been committed, and it reaches 191 when every
entry of both maps holds 191 and nothing is in flight. Every counter of the
free count is therefore 8 bits wide.

Zero-idiom op. An op with ``dst_en`` set and the reserved bit (op bit 47) set
is a zero-idiom op when it is the last valid op of its group. Each of its lanes, one for a narrow op and both for a wide
op, is renamed as follows:

- The new tag is 191, and no tag is taken from the pick register for the lane.
- The old tag is found as for any lane, from an older lane of the group that
  writes the same half, else from the map entry.
- The speculative map entry of the half takes 191 when the lane is the
  youngest writer of the half in the group.
- The record holds the old tag and new tag 191, and ``dsp_uop`` shows
  ``dst_tag`` = 191 with the payload passed through, so bit 15 of the payload
  is 1.

``need`` counts only the lanes whose op has ``dst_en`` set and is not a
zero-idiom op. The pick register gives its tags to these lanes in lane order.
An op with the reserved bit set and ``dst_en`` clear is an ordinary op without
a destination. Its lanes take credits and records as in revision A0.

Last op only. An op with ``dst_en`` and the reserved bit set that is followed
by a valid op in its group is renamed as an ordinary op: it takes a tag from
the pick register, and its micro-ops show that tag with payload bit 15 set.
No later op of the group can then read or overwrite the zero tag, so the
intra-group override of revision A0 never meets it, and the lanes of a zero
idiom come after every other lane, so the pick positions of the other lanes
are those of revision A0. This misses the requirement that every marked op is
a zero idiom. Giving 191 to later ops of the same group forces the tag into
the overrides of later ops and moves the pick positions of later lanes, and
the cheapest way of doing it in the frozen netlist needs 450 cells, more than
one ECO may add (Argali-REN design review, finding B9). Decode gets the full
benefit by ending a group after a zero idiom. Revision C0 meets the
requirement (section Revision C0).

Fire rule 8. At each edge the group in C fires only if, in addition to fire
rules 1 to 7, one of the following holds:

- The count of rule 8 is at least 12, the largest ``need`` plus 4.
- No log row is in flight.

With no row in flight the group in C is the oldest group in the block, and it
may use the four reserved tags. Like rules 1 to 7, the rule is decided from
registers alone, so that only the fire decision itself follows it. The
group's own ``need`` is left out and taken as eight: a comparison with it
would add five gate levels to the fire decision, which has the least slack in
the block, and on the routed layout of revision A0 such a comparison missed
setup by 151 ps (run eco1-a).

Count of rule 8. Rule 8 reads the free count of ``STATUS`` and the rename
register's valid bit. At edge ``e`` the free count holds the number of tags in
the free vector and the pick register in the cycle between edges ``e - 2`` and
``e - 1``. The count of rule 8 is that number minus eight when a group fired
at edge ``e - 1``, whatever its ``need``, and the number itself otherwise.

The count is never above the number of tags in the free vector and the pick
register in the cycle before ``e``, because the fire at ``e - 1`` took at most
eight and the returns of ``e - 1`` only add to it. Rule 8 is therefore
conservative: it can hold a group that an exact count would let fire, and
never lets a group into the reserve. Returns of every kind count from the
second edge after they land, and a group waits for 12 tags whatever its
``need``. For example, with rows in flight, no fire, 11 tags in the free
vector and the pick register and commit returning eight at edge ``e``, a
group with ``need`` = 8 waits at ``e`` and at ``e + 1`` and can fire at
``e + 2``. A group with ``need`` = 1 waits there as well. While a group waits,
no group fires, so the count is not lowered by eight, and the group fires as
soon as 12 tags have been in the free vector and the pick register for two
edges.

Rows in flight and returns. Commit releases a row at the edge at which it
reads the last valid record of the row, or passes the empty lanes after it. A
recovery releases the rows after ``P`` when it has chosen its target, before
the walk reads them. Commit and the walk apply a record two edges after reading
it, and its freed tag enters the free vector at that edge. A record therefore
stays live, with its old and new tag, from its fire until it is applied,
although its row has already left the count of rows in flight that fire rules
5 and 8 and ``STATUS[13:8]`` read. The last returns of a walk land at the
edge that ends the recovery, so fire rule 3 holds every group until they are
in the free vector.

The reserve never holds the oldest group. From reset on, the free count is at
least 4 at every edge. Wherever fire rule 3 allows a fire, clause 1 of rule 8
holds whenever clause 2 does, except at the first edge after a flush-all. The
argument has three parts:

- A fire at edge ``e`` with rows in flight needs the count of rule 8 to be at
  least 12, so at least ``need + 4``. The tags in the free vector and the pick register before
  ``e`` are at least that count, so at least 4 are left after the fire, and the
  returns of ``e`` only add to them. A fire with no row in flight leaves at
  least 103 (next part). Nothing else lowers the count.
- With no row in flight and no recovery in progress, every record has been
  read by commit, and at most 16 of them, from its last two reads, are not yet
  applied. A retirement map entry is either the speculative entry of its half
  or the old tag of such a record, and so is the new tag of such a record. The
  live tags other than 191 are therefore at most the 64 speculative entries
  and 16 old tags, so at least 191 - 80 = 111 tags are free or in the pick
  register, and 127 once commit has applied its reads.
- At such an edge ``e`` the count of rule 8 lacks the returns of ``e - 1`` and
  takes eight for a fire at ``e - 1``. Commit and the last read of a walk return
  at most 16 tags at one edge, so the count is at least 111 - 16 - 8 = 87,
  while clause 1 needs 12. A restore at ``e - 1`` leaves the recovery
  in progress at ``e``, so fire rule 3 holds the group there. A flush-all at
  ``e - 1`` returns every tag in flight, and the count can then read below
  12, while the free count itself is at least 127, because the log is
  empty and both maps hold the same entries.

Clause 2 therefore decides a fire in one case only, at the first edge after a
flush-all. A design without clause 2 would hold the group there for one more
cycle. A testbench of revision B0 must assert the bound of 4 at every edge.
Once the pick register is refilled, rule 1 holds for any group with no row in
flight as well.

Returns of tag 191. A freed tag equal to 191 is dropped in commit, the walk, a
restore and a flush-all, whatever the other tag of the record. Bit 191 of the
in-flight vector and of every allocation-since vector is never set, because
both are set from the tags that leave the pick register, and every return
leaves bit 191 of the free vector clear.

=======================================  ===========================================
event                                    effect
=======================================  ===========================================
commit, old tag 191                      the new tag enters the retirement map,
                                         nothing is freed
commit of a zero-idiom record            the old tag is freed as for any record,
                                         191 enters the retirement map
commit, old tag 191 and new tag 191      191 enters the retirement map, nothing is
                                         freed
walk, old tag 191                        the map entry takes the old tag 191 as for
                                         any record, the new tag is freed
walk of a zero-idiom record              the map entry is set back to the old tag,
                                         nothing is freed
walk, old tag 191 and new tag 191        the map entry takes the old tag 191,
                                         nothing is freed
checkpoint restore                       the map is loaded from the checkpoint, 191
                                         is not freed
flush-all                                the map is loaded from the retirement map,
                                         191 is not freed
=======================================  ===========================================

Within a row the walk sets each half to the old tag of its lowest lane, as in
revision A0, whether or not that tag is 191.

Live tags. Tag 191 is always live, whether or not a map entry or record holds
it, and may be held by many map entries and records at once. It is never in
the free vector or the pick register. Each of the other 191 tags is, at every
edge, in exactly one of three places: the free vector, the pick register or
the live set, in which a record counts until it is applied.

Revision A0 keeps the exact rule: fire rules 1 to 7, 128 free tags after reset
and tag 191 as an ordinary tag. In revision A0 the reserved bit only passes
through to payload bit 15.

Throughput in revision B0. A zero-idiom lane takes no tag, so the bound is set
by a stream of wide, full groups without zero idioms. A tag comes back to the
free vector ``R`` edges after its fire, where ``R`` is the ROB's retire time,
counted from the sampling at the dispatch port, plus six (two edges to the
dispatch port, one to register the retire and three to read and apply the
records). With a fire of eight tags at every edge, 8R tags are out. Fire rule
1 needs eight tags in the pick register and eight more in the free vector for
the next refill, so 8R must not exceed 127 - 16. That gives R at most
(127 - 16) / 8 = 13.9, so 13 edges, against (128 - 16) / 8 = 14 in revision
A0. The ROB must therefore retire each micro-op within seven cycles of
sampling it at the dispatch port, one cycle less than in revision A0. At the
full rate the count of rule 8 is 127 - 8R - 8, which must be at least 12, so
rule 8 also allows 13 edges. The reserve does not bind at the full rate, and
the cycle is lost to tag 191. The rename
latency stays four cycles, under the specification's limit of five.

Revision C0
-----------

Revision C0 is revision B0 with one change: every op with ``dst_en`` and the
reserved bit set is a zero-idiom op, wherever it stands in its group. It is
synthesized, placed and routed anew in the outline of revision A0, with spare
cells, and ``NUM_CKPT`` is 3.

=============================  ==============================  ==============================
item                           revision B0                     revision C0
=============================  ==============================  ==============================
marked op with ``dst_en``      zero idiom when it is the last  zero idiom in every slot
                               valid op, ordinary otherwise
``need``                       lanes with ``dst_en``, less     lanes with ``dst_en`` and the
                               those of a final zero idiom     reserved bit clear
pick positions                 as in revision A0               count only the lanes that
                                                               take a tag
intra-group overrides          never meet tag 191              read 191 from a zero lane
=============================  ==============================  ==============================

Lanes that take a tag. In stage C a lane takes a tag from the pick register
when its op has ``dst_en`` set and the reserved bit clear. ``need`` is the
number of these lanes, and the pick position of a lane is the number of such
lanes before it in lane order. A lane after a zero idiom therefore takes the
next tag in order, and the pick register is used from its front without a gap.
For example, a group with a wide zero idiom in slot 0, a wide op in slot 1, a
narrow lo zero idiom in slot 2 and a wide op in slot 3 has ``need`` = 4:

=====  ====  ====  ====  ====  ====  ====  ====  ====
lane   0     1     2     3     4     5     6     7
=====  ====  ====  ====  ====  ====  ====  ====  ====
tag    191   191   P0    P1    191   none  P2    P3
=====  ====  ====  ====  ====  ====  ====  ====  ====

``Pn`` is the tag at position ``n`` of the pick register.

Crack register. Beside each pick position the crack register holds a zero
mark, which is set when the lane that owns the position belongs to a zero
idiom:

=====================  ==============  ==============================================
field                  one for each    holds
=====================  ==============  ==============================================
``c_pidx``             lane            pick position of the lane
``c_zero``             lane            the lane's op is a zero idiom
``c_ovr_pidx``         source of a     pick position of the older lane whose new tag
                       lane            the source reads (``c_ovr`` set)
``c_ovr_zero``         source of a     that older lane belongs to a zero idiom
                       lane
``c_ovr_old_pidx``     lane            pick position of the older writer of the same
                                       half whose new tag is the old tag
                                       (``c_ovr_old`` set)
``c_ovr_old_zero``     lane            that older writer is a zero idiom
=====================  ==============  ==============================================

Stage R. Every tag read from the pick register through one of these positions
is replaced by 191 when its zero mark is set. The zero mark comes from a
register, so the replacement is one gate level after the pick register's
select. Every consumer of the new tag of a zero-idiom lane therefore reads 191:

- the source of a younger lane of the group that reads the half, straight or
  crossed,
- the old tag of a younger lane of the group that writes the same half again,
- the map write of the half when the lane is its youngest writer in the group,
- the checkpoint copy taken at the fire of the group,
- the record, whose old tag is found as for any lane, and
- the micro-op, which shows ``dst_tag`` = 191 and payload bit 15 set.

A younger writer of the same half therefore has old tag 191, which its commit
never frees and which a walk puts back into the map. An op with the reserved
bit set and ``dst_en`` clear is an ordinary op without a destination.

Everything else is as in section Revision B0: the zero tag and the free count
of 127 after reset, fire rule 8 with its count, the bound of 4 free tags that
a testbench asserts at every edge, the returns of tag 191 in commit, the walk,
a restore and a flush-all, the in-flight and allocation-since vectors set only
from the tags that leave the pick register, and the ROB's retire bound of
seven cycles.

Revision A1 of the speed grade
------------------------------

Revision A1 of the speed grade 1000 is revision A0 with fire rule 8 of
section Revision B0 in a registered form, and nothing else. It has no zero
tag, so tags 64 to 191 are free after reset, the free count is 128, tag 191 is
an ordinary tag and the reserved bit only passes through.

Registered rule 8. The fire decision must settle about 200 ps after the clock
edge, and the registers that rule 8 reads take most of that, so revision A1
decides the rule one edge early into a flop (``reserve_ok``) whose output is
the last input of the fire decision. The flop has no reset and loads at every
edge from the free count, the rename register's valid bit and the log:

====================  ================  ===================================
group in C            valid bit         ``reserve_ok`` at the next edge
====================  ================  ===================================
fires                 set               free count at least 28
fires                 clear             free count at least 20
does not fire         set               free count at least 20, or no row
                                        in flight
does not fire         clear             free count at least 12, or no row
                                        in flight
====================  ================  ===================================

A group in C fires only if ``reserve_ok`` is set, in addition to fire rules 1
to 7. The thresholds follow from one fact. The free count of the next cycle is
the number of tags in the free vector and the pick register in this cycle,
which is at least the free count of this cycle less eight when the valid bit
is set, because a fire takes at most eight tags and returns only add. A fire
in this cycle sets the valid bit of the next, in which rule 8 of revision B0
wants 20, so the flop wants 28 behind a fire and 20 otherwise. Without a fire
the next valid bit is clear and rule 8 wants 12. An empty log stays empty
without a fire, because only a fire moves the head forward, and a recovery
that sets the head holds fire rule 3 in the next cycle. A set flop therefore
implies rule 8 of revision B0 in the cycle in which it is used, and revision
A1 never lets a group into the reserve that revision B0 would hold. While the
reset is held the flop loads as without a fire, as the valid bit does, and the
log is empty, so the flop is set from the second reset edge on, and the first
group after reset sees it set.

The registered rule holds a group one cycle longer than rule 8 of revision B0
after every change of the free count. With rows in flight, 11 tags in the free
vector and the pick register and eight returned at edge ``e``, a waiting group
fires at ``e + 3``, whatever its ``need``. A group of one behind a group
without destination, with 12 tags, fires three edges after it.

Throughput in revision A1. A tag comes back ``R`` edges after its fire, where
``R`` is the ROB's retire time plus six, as in revision B0. With a fire of
eight tags at every edge the free count is 128 - 8R, and the flop wants 28
behind two fires, so R must be at most (128 - 28) / 8 = 12.5, that is 12
edges, where the combinational rule allowed 13 and fire rule 1 allows 14. The
ROB must therefore retire each micro-op within six cycles of sampling it at
the dispatch port. The registered rule holds back eight more tags than the
combinational one at the full rate, and that costs the cycle. The rename
latency stays four cycles.

The testbench checks revision A1 with ``+revision=a1``. At every fire with
rows in flight it checks rule 8 of revision B0 on its own count and the
registered rule on the count of one cycle earlier, and at every edge the bound
of 4 free tags, with 128 tags and no zero idiom. The workload's ROB retires
six cycles after the dispatch port.