Synthesis at NUM_CKPT = 3
=========================

The specification allows two to six checkpoints and plans about 50,000 cells.
The synthesis at four checkpoints (run synth-ckpt4) came out at 52,202 cells,
so the block was synthesized at every allowed count, by
``make synth NUM_CKPT=N`` on the same working tree over commit 98131fa, with
the same settings and constraints. The log excerpts of the run are kept with
the tools (``tools/logs/synth-ckpt3.txt``).

Cell count against NUM_CKPT
---------------------------

=========  ===========  ===========  ======  ==========  =============
NUM_CKPT   synth_cells  logic_cells  flops   area/um2    slack est./ps
=========  ===========  ===========  ======  ==========  =============
2          49,217       48,988       5,334   6,901.9     +6
3          50,798       50,563       6,045   7,186.4     +12
4          52,202       51,989       6,755   7,496.3     +6
5          53,981       53,707       7,466   7,852.4     +12
6          55,435       55,178       8,176   8,123.8     +2
=========  ===========  ===========  ======  ==========  =============

Each checkpoint adds 710 or 711 flops (two halves of 32 entries of 8 bits,
the 192-bit allocation-since vector and the row with its valid bit) and about
1,400 to 1,800 cells with their capture and restore logic. The step is uneven
because every build maps the logic afresh.

Decision
--------

NUM_CKPT = 3 is proposed. The sign-off size check holds logic_cells against
the planned size, and by that count three checkpoints come nearest to 50,000
(+563, against -1,012 at two). By all cells the two are a tie (+798 against
-783), within the 2% by which two builds of one text differ. Three
checkpoints also leave fewer recoveries to the walk. The default of the
parameter stays with the RTL until it is changed there.

Results at NUM_CKPT = 3
-----------------------

===================================  ==============================================
figure                               value
===================================  ==============================================
cells, all (synth_cells)             50,798, and the 8 banks
cells, logic (logic_cells)           50,563
flops                                6,045, LVT
clock gates                          139, every one of the RTL
area                                 7,186.4 um2 (6,527.1 of cells, 659.3 of banks)
SLVT share of cells                  7.7% (3,925), LVT 11,088, RVT 35,785
worst slack, layout estimate         +12 ps at ``clk``
worst slack, ideal clocks            -71.4 ps, TNS -1,518 ps
run time                             16 s wall, 29 s CPU at 4 threads
peak memory                          679 MB
equivalence with the RTL             proved (24 s, 1.6 GB)
===================================  ==============================================

The report lines under ideal clocks::

  cells 50806
  registers 6045
  area 7186.405
  worst slack -71.4458
  total negative slack -1517.7026

Longest paths by unit
---------------------

=============  =========  ====================================  =============================================
unit           slack/ps   start point                           end point
=============  =========  ====================================  =============================================
u_free         -71.4      u_free.free_vec[32]                   u_free.pick[47]
u_recover      -23.6      u_recover.target[3]                   u_recover.target[6]
u_log          3.1        u_commit.retire_idx[7]                u_log.g_bank[7].u_bank.u_ram/ren_in
u_csr          17.4       u_recover.pend                        u_csr.flushes[31]
u_commit       18.8       u_commit.retire_idx[7]                u_commit.next_idx[7]
g_map[0]       90.9       u_log.rd_rec[141]                     g_map[0].u_map.g_entry[7].value[6]
u_ckpt         109.2      u_log.head[0]                         u_ckpt.since[399]
u_dispatch     109.8      dsp_credit[1]                         u_dispatch.credits[4]
g_map[1]       121.2      u_log.rd_rec[141]                     g_map[1].u_map.g_entry[0].value[1]
u_rename       140.7      u_decode.c_op[88]                     u_rename.r_old[32]
u_decode       170.2      u_decode.rd_ptr                       u_decode.c_need[2]
=============  =========  ====================================  =============================================

The free list refill stays the latest path, as at four checkpoints. Fewer
checkpoints shorten the paths into ``u_ckpt`` and from the retire pointer.

Open
----

* The parameter's default in the RTL is still 4, so ``make synth`` builds
  four checkpoints until the RTL changes or ``NUM_CKPT=3`` is given.
* The throughput run of the testbench has no flushes, so the cost of fewer
  checkpoints in recovery walks is not measured.
* The counts were taken while the RTL was still changing, and move by a few
  percent with each change.
