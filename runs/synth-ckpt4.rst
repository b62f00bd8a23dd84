Synthesis at NUM_CKPT = 4
=========================

This is the synthesis of the complete RTL at the default of four checkpoints,
run by ``make synth`` on the working tree over commit 98131fa. It used the
slow corner, LVT flops and clock gates, logic in LVT, RVT and SLVT, registers
kept by name, and the functional constraints. The log excerpts of the run are
kept with the tools (``tools/logs/synth-ckpt4.txt``).

Results
-------

===================================  ==============================================
figure                               value
===================================  ==============================================
cells, all (synth_cells)             52,202, and the 8 banks
cells, logic (logic_cells)           51,989
flops                                6,755 (6,699 ``DFFHQNx1`` and 56 ``DFFHQNx2``, LVT)
clock gates                          141, every one of the RTL
area                                 7,496.3 um2 (6,837.0 of cells, 659.3 of banks)
SLVT share of cells                  6.5% (3,368), LVT 11,973, RVT 36,861
worst slack, layout estimate         +6 ps at ``clk``
worst slack, ideal clocks            -72.9 ps, TNS -2,361 ps
run time                             16 s wall, 30 s CPU at 4 threads
peak memory                          659 MB
equivalence with the RTL             proved (24 s)
===================================  ==============================================

The cell figures are those of the sign-off size check on the netlist
(``signoff run ... --only size``). It leaves the banks out of both, and the
buffers and ties (213) out of the logic count. The flop, gate and flavour
counts come from ``reports/cells.txt``.

The synthesis works to an estimate of the placed design, with wires, clock
tree and port buffers, and by that estimate the clock of 1,176 ps is met with
6 ps to spare. Its reports time ideal clocks and fan-out wires, which read
worse::

  cells 52210
  registers 6755
  area 7496.289
  worst slack -72.9369
  total negative slack -2360.8982

The steps of synthesis were proved against the RTL as read, but for 2 of 622
arithmetic steps, which were only simulated. The equivalence check closes that
gap for the netlist as a whole.

Longest paths by unit
---------------------

Worst setup endpoint of each unit under ideal clocks (``reports/endpoints.txt``):

=============  =========  ====================================  =============================================
unit           slack/ps   start point                           end point
=============  =========  ====================================  =============================================
u_free         -72.9      u_free.free_vec[48]                   u_free.pick[59]
u_commit       -38.6      u_commit.retire_idx[6]                u_commit.next_idx[7]
u_recover      -23.5      u_commit.next_idx[3]                  u_recover.walk_row[4]
u_ckpt         -11.8      u_commit.next_idx[3]                  u_ckpt.since[719]
u_log          10.1       u_commit.retire_idx[6]                u_log.g_bank[7].u_bank.u_ram/ren_in
u_csr          20.0       u_recover.pend                        u_csr.flushes[31]
u_dispatch     37.6       dsp_credit[1]                         u_dispatch.credits[4]
g_map[1]       77.0       u_recover.target[7]                   g_map[1].u_map.g_entry[18].value[7]
g_map[0]       110.8      u_recover.target[7]                   g_map[0].u_map.g_entry[26].value[7]
u_rename       127.4      u_commit.next_idx[3]                  u_rename.block_valid
u_decode       196.8      u_decode.rd_ptr                       u_decode.c_need[2]
u_cdc          644.6      u_cdc.busy                            u_cdc.ack_clk
u_ahb          927.1      ahb_hready                            u_ahb.ahb_hrdata[11]
=============  =========  ====================================  =============================================

The refill of the pick register is the deepest logic of the block: the lowest
eight free tags of the 192-bit free vector, taken after the tags of the firing
group leave. It runs some 35 cells from ``free_vec`` to ``pick`` and
``pick_count``. The retire pointer feeds the next commit index, the walk rows
of recovery and the allocation-since vectors of the checkpoints, which makes
it the second group of late paths.

History
-------

An earlier synthesis of this run on a less complete RTL (53,793 cells) missed
the estimate by 72 ps. Its latest path ran from ``scan_en`` into the test
enables of the clock gates, because the functional constraints also timed
``scan_en`` against ``hclk`` and the bound between the clocks then left about
176 ps for it. A trial with ``scan_en`` held at 0 in a copy of the constraints
moved the latest path into the free list. The constraints have since timed
``scan_en`` against ``clk`` alone. The same trial with more synthesis effort
took 63 s and 1.1 GB and did not close the free list path either.

Open
----

* The ideal-clock slack of the free list (-72.9 ps) is covered only by the
  estimate of placement and repair. The free list refill is the path to watch
  after placement.
* Hold is not timed by synthesis.
* The reference of the equivalence check holds one x constant, so an x of the
  RTL was allowed to take any value that serves the netlist.
