Argali-REN interface specification
==================================

This is what is seen at the ports and registers of ``ren``. Encodings of the
op, the micro-op and the record are given in the Argali-REN specification,
section Encodings.

Ports
-----

=====================  =====  ======  ===========  =====================================================
port                   dir    width   clock        meaning
=====================  =====  ======  ===========  =====================================================
``clk``                in     1                    core clock, 1.176 ns
``rst_n``              in     1       async        core reset, active low
``hclk``               in     1                    AHB-Lite clock, 2.5 ns
``hresetn``            in     1       async        AHB-Lite reset, active low
``dec_valid``          in     4       ``clk``      op ``k`` present
``dec_op``             in     192     ``clk``      four ops of 48 bits
``dec_ready``          out    1       ``clk``      a group may be sent in the next cycle
``dsp_valid``          out    8       ``clk``      micro-op in lane ``l`` present
``dsp_uop``            out    448     ``clk``      eight micro-ops of 56 bits
``dsp_credit``         in     4       ``clk``      credits returned this cycle, 0 to 8
``rob_ret_valid``      in     1       ``clk``      retire
``rob_ret_idx``        in     8       ``clk``      youngest retired record
``rob_flush_valid``    in     1       ``clk``      flush
``rob_flush_idx``      in     8       ``clk``      youngest surviving record ``P``
``rob_flush_all``      in     1       ``clk``      flush everything not retired
``ahb_hsel``           in     1       ``hclk``     slave select
``ahb_haddr``          in     12      ``hclk``     byte address
``ahb_htrans``         in     2       ``hclk``     IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``         in     1       ``hclk``     write
``ahb_hsize``          in     3       ``hclk``     must be 2 (word)
``ahb_hwdata``         in     32      ``hclk``     write data
``ahb_hready``         in     1       ``hclk``     previous transfer complete
``ahb_hreadyout``      out    1       ``hclk``     this slave's transfer complete
``ahb_hresp``          out    1       ``hclk``     0 OKAY, 1 ERROR
``ahb_hrdata``         out    32      ``hclk``     read data
``scan_en``            in     1                    scan shift enable, clock gates' test enable
``scan_in``            in     9                    chains 0 to 7 in ``clk``, 8 in ``hclk``
``scan_out``           out    9                    chain outputs, tied low in the RTL
=====================  =====  ======  ===========  =====================================================

Decode
------

A group transfers at a rising edge of ``clk`` where ``dec_ready`` is high and
``dec_valid`` is not zero, and at no other edge. ``dec_ready`` comes from a
register, and the skid buffer behind it holds two groups, so it can fall in the
cycle after a transfer without losing the group sent in that cycle.

Flush cut-off. A flush or flush-all taken at edge ``f`` cancels every group
transferred at or before edge ``f+1`` that has not fired, and no group
transferred later. Decode must send no old-path group after edge ``f+1`` and
no new-path group at or before it. ``dec_ready`` stays as it is through a
flush, and a new-path group waits in C until the recovery ends.

Dispatch
--------

``dsp_valid[l]`` and ``dsp_uop`` come from registers. The receiver takes every
micro-op presented, with no back-pressure beyond credits. It returns the credit
of each micro-op that it frees on ``dsp_credit`` as a count, at most 8 a cycle
and never more than it was given. The block presents a micro-op only while it
holds a credit for it. Micro-ops of one group are presented in one cycle.

A micro-op younger than ``P`` that would be presented in the cycle after the
flush edge ``f`` or later is not presented, and its credit is restored inside
the block. One presented in the cycle that ends at ``f`` has been dispatched,
and the ROB discards it when it is younger than ``P``.

ROB
---

``rob_ret_idx`` moves forward in record order and names only records that were
dispatched. A retire that names the last retired record again retires nothing.
``rob_flush_idx`` names a dispatched record or the last retired one. After
reset the last retired record is taken as 255, so a flush naming 255 undoes
every record in flight. A flush that names the lo record of a pair undoes the
hi record and the lo record too, even when the lo record was retired
(Argali-REN specification, section Recovery), so the ROB must treat the whole
op as flushed. Every sampled flush and flush-all applies the decode cut-off at
the edge where it is sampled, also one that is ignored because an older
recovery runs. Retire and flush in one cycle: the retire is taken first, and it
never names a record younger than the flush's ``P``. A flush-all overrides a
flush of the same cycle. A flush during a recovery extends the recovery when
its ``P``, as named, is older than the latest target, and is ignored otherwise.
The latest target is the pending one as named, else the current one, taken as
named for a flush sampled at the edge after its own flush edge and as adjusted
for a later one. A flush-all during a recovery is taken when the recovery ends.

The ROB must retire each micro-op within eight ``clk`` cycles of sampling it
for the block to sustain eight micro-ops per cycle (Argali-REN specification,
section Throughput).

Registers
---------

Word accesses only. An access with ``ahb_hsize`` other than 2, or with
``ahb_haddr[1:0]`` not zero, ends with a two-cycle ERROR response and has no
effect. ``IDLE`` and ``BUSY`` transfers and word accesses to ``ID`` get a
zero-wait OKAY. Writes to read-only registers are ignored with OKAY. Bits that
the table does not list read as zero. Addresses not listed read as zero and
ignore writes, with OKAY.

======  ===========  ======  ======  =================================================
offset  register     access  domain  fields
======  ===========  ======  ======  =================================================
0x000   ``ID``       RO      hclk    0x52454E30
0x004   ``CTRL``     RW      clk     bit 0 ``hold``: no group fires; bit 1 ``clear``:
                                     writing 1 clears the four counters, reads 0
0x008   ``STATUS``   RO      clk     7:0 free count; 13:8 rows in flight;
                                     18:16 checkpoints in use; 20 recovery in progress
0x00C   ``GROUPS``   RO      clk     groups fired, wraps at 2^32
0x010   ``UOPS``     RO      clk     micro-ops dispatched, wraps at 2^32
0x014   ``STALLS``   RO      clk     cycles with a group in C that did not fire
0x018   ``FLUSHES``  RO      clk     flushes and flush-alls taken
0x020   ``DBG_SEL``  RW      clk     7:0 record index; 13:8 map entry ``2*reg + half``
0x024   ``DBG_LOG``  RO      clk     23:0 the record at ``DBG_SEL[7:0]``, read from its bank
0x028   ``DBG_MAP``  RO      clk     7:0 speculative map entry ``DBG_SEL[13:8]``;
                                     15:8 retirement map entry
======  ===========  ======  ======  =================================================

A register in the ``clk`` domain is reached through the crossing and takes
wait states. A read of ``DBG_LOG`` waits for a bank read port and completes
within 40 ``hclk`` cycles of its address phase. Any other access to a
``clk`` register completes within 12 ``hclk`` cycles.

An access to a ``clk`` register while the ``clk`` domain is in reset ends with
ERROR and has no effect. ``ID`` reads normally then. An access to a ``clk``
register whose address phase ends 3 ``clk`` cycles plus 4 ``hclk`` cycles or
more after ``rst_n`` rises is performed normally.

Resets
------

A reset of one domain alone leaves the other domain working.

``rst_n`` low. From the third rising edge of ``clk`` after ``rst_n`` falls,
because the reset passes a two-flop synchronizer and a register,
``dec_ready`` and ``dsp_valid`` are low, and ``rob_*`` and ``dsp_credit`` are
ignored. The sender and the ROB keep their inputs idle from the fall of
``rst_n``. The maps, the free list, the log, the checkpoints,
the credits and the ``clk`` registers return to their reset values. An AHB-Lite
access to a ``clk`` register that is in progress, or starts, ends with ERROR,
except that one whose request the ``clk`` side had already taken may still end
with OKAY and its data within four ``hclk`` cycles of the fall of ``rst_n``.

``hresetn`` low. From the third rising edge of ``hclk`` after ``hresetn``
falls, the slave is idle, with ``ahb_hreadyout`` high and OKAY. A
write whose request reached the ``clk`` domain before ``hresetn`` fell
completes there with the value sent. Renaming goes on.

Release. Each reset must be held for its minimum length (Argali-REN
specification, section Clocks, resets and test). A transfer whose address
phase falls in the first cycles after ``hresetn`` rises, while the slave's own
synchronizer still holds it in reset, is captured, held with
``ahb_hreadyout`` low until the slave leaves reset, and then performed. Decode
transfers start when ``dec_ready`` rises after ``rst_n``.

Revision B0
-----------

Revision B0 has the ports and the register map of revision A0. It differs
where the zero idiom and the allocation reserve show at the ports (Argali-REN
specification, section Revision B0).

==================  ===========================  ===========================
item                revision A0                  revision B0
==================  ===========================  ===========================
``STATUS[7:0]``     128 after reset              127 after reset, up to 191
tag 191             allocated like any tag       zero tag, never allocated
op bit 47           passes to payload bit 15     with ``dst_en`` set, marks
                                                 a zero-idiom op
fire rules          1 to 7                       1 to 8
==================  ===========================  ===========================

A zero-idiom op is dispatched like any op. Each of its micro-ops is presented
with ``dst_tag`` = 191, its source tags and record index as usual and payload
bit 15 set, and takes one credit. A micro-op of a later group that reads the
destination half gets source tag 191 until the half is written again or the
zero-idiom op is flushed. Only the last valid op of a group is a zero-idiom
op. An op with ``dst_en`` and the reserved bit set that a valid op follows in
its group is renamed as an ordinary op, and its micro-ops show a tag other
than 191 with payload bit 15 set. The ROB retires and flushes it as any
micro-op. ``DBG_LOG`` shows its record with new tag 191 and the old tag
of the half, and ``DBG_MAP`` shows 191 for the half once it is renamed or
retired, until the half is written again or the zero-idiom op is flushed.

The free count in ``STATUS`` never includes tag 191. It reads 127 after reset
and can reach 191 once zero idioms have replaced mapped tags and retired. A
group may wait in C while rows are in flight and the count of fire rule 8 is
below 12, whatever the group's ``need``, and each such cycle counts in
``STALLS``. That count is the ``STATUS`` free count of the cycle before, less
eight after a fire, so tags that return at an edge count for the reserve from
the second edge after it.

Revision C0
-----------

Revision C0 has the ports, the register map and the behaviour of revision B0,
except that decode may mark any op of a group as a zero idiom (Argali-REN
specification, section Revision C0). In revision B0 only the last valid op of
a group is renamed as a zero idiom, so a decode that serves both revisions
ends a group after a marked op to get the zero idiom from each.

==========================  ===============================  ===========================
item                        revision B0                      revision C0
==========================  ===============================  ===========================
marked op with ``dst_en``   zero idiom when it is the last   zero idiom in every slot
                            valid op of its group
source of a later op of     the tag that the marked op       191
the group that reads the    took as an ordinary op
marked op's destination
==========================  ===============================  ===========================

Each micro-op of a zero-idiom op is presented with ``dst_tag`` = 191 and
payload bit 15 set, and takes one credit, as in revision B0. A later op of the
same group that reads the destination half gets source tag 191, straight or
crossed. A later op of the group that writes the half again gets a new tag
as usual, and ``DBG_LOG`` shows its record with old tag 191. The free count,
fire rule 8, the ROB's retire bound of seven cycles and the returns of tag 191
are those of revision B0 (Argali-REN specification, section Revision B0).
