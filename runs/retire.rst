Retire mend and the hold of scan_en into the hclk flops
========================================================

Three faults were mended together, so that each layout changes once: a
retire that names the last retired record again cleared commit's flag of its
step beyond the retire pointer, ``scan_en`` into the scan-enable pins of the
``hclk`` flops had no hold check, and the shift-mode reset waiver gave an
untrue reason. The runs below were made at four threads on the working tree over commit
7a3365d, before the changes went into commits d40f72e to c12af59, except
where a commit is named.

===============  ==================  ===============================================  ==============================================
run              stage reached       change against the run before                    result
===============  ==================  ===============================================  ==============================================
bench-base-1     bench               the bench's new case of ``test=commit``, on the  ``BENCH FAIL commit: after a retire that names
                                     sources before the mend                          the last retired record again: STATUS free
                                                                                      count 152, expected 112``
bench-mend-1     bench               the mend in ``ren_commit``                       15 of 15 items passed
sdc-1            early sign-off      a minimum delay of ``scan_en`` against ``hclk``  sdc fails: ``scan_en: [0, 0.4704] ns as
                                     alone                                            written at SS (min at most 0, max at least 1)``
sdc-2            early sign-off      also a maximum against ``hclk``, its paths into  constrained fails: hclk to clk, no bound on
                                     the clk flops cut from ``hclk``                  the paths to 6,082 scan-enable pins
sdc-3            early sign-off      those paths bounded through the net              the timer ends on a segmentation fault in
                                     ``scan_en``                                      ``ExceptionThru::matches``
sdc-4            early sign-off      bounded through the pins on that net             sdc fails: a bound of 1.7056 ns, limit 1.176 ns
sdc-5            early sign-off      delays against ``clk`` alone, the hold cut of    5 passed (sdc, constrained, exceptions)
                                     the crossing from ``clk`` narrowed to its
                                     registers, and ``set_min_delay 0`` from
                                     ``scan_en`` to ``hclk`` (commit f06ac18)
retire-1         GDS                 every load of ``rob_ret_valid`` takes it only    A0: -43.9 ps at the flow's report after repair,
                                     for a record other than the retire pointer       ``rob_ret_idx[4]`` to ``retire_idx[4]``
retire-2         GDS                 only pin B of the cell that drives the flag      A0 +12.1 ps, derivative +7.3 ps, C0 +28.7 ps;
                                     takes it (gates for 150 ps)                      grade -30.1 ps, ``rob_ret_idx[3]`` to the flag
retire-3         GDS                 gates for 90 ps                                  A0 +12.1 ps, grade +6.5 ps, derivative +7.0 ps,
                                                                                      C0 +28.7 ps; all four proofs EQUIVALENT
quick-a0         sign-off, slack     retire-3's A0 (sdc-5's constraints)              +43.0 ps setup at SS, +11.1 ps hold at FF;
                                                                                      crossings 10 of 10 with the new waivers
quick-g1000      sign-off, slack     retire-3's grade                                 +23.7 ps setup at SS, +15.2 ps hold at FF
handoff-18       views               all six layouts of retire-3, sdc-5's             C0 and A0: 1,441 port figures at SS, 35 beyond
                                     constraints                                      5 ps: every hold figure of an ``hclk`` output
                                                                                      has no path in the Liberty view
handoff-test-1   views, C0           ``set_min_delay`` to the data pins of the        as handoff-18
                                     ``hclk`` flops
handoff-test-2   views, C0           no ``set_min_delay``                             as handoff-18
handoff-test-3   views, C0           the clock-level hold cut of before               1,476 figures at SS, TT and FF, none beyond
                                                                                      5 ps, but no hold check of ``scan_en``
handoff-test-4   views, C0           the cut from the clock pins of the ``clk``       as handoff-18
                                     registers
sdc-6            early sign-off      the cut from ``clk`` through the outputs of its  exceptions fails: the cut matches no path
                                     registers
sdc-7            early sign-off      the cut from ``clk`` to the D pins of the        5 passed
                                     ``hclk`` flops
handoff-test-5   views, C0           sdc-7's constraints                              1,476 figures at SS, TT and FF, none beyond
                                                                                      5 ps
quick-a0u        sign-off, slack     sdc-7's constraints on retire-3's A0             +43.0 ps setup at SS, +11.1 ps hold at FF;
                                                                                      crossings 10 of 10
===============  ==================  ===============================================  ==============================================

Commit after a repeated retire
------------------------------

Every ``rob_ret_valid`` cleared ``beyond`` in ``ren_commit``, also a retire
that names the record of the retire pointer again and so moves nothing. With
the flag clear, ``pending = limit + 1 - next_idx`` wrapped to 248 records once
commit had stepped over a row left empty by a flush at a lo record, and commit
applied records that were never retired. The flag is now cleared only by a
retire of another record. The bench's new case fails before the mend exactly
as expected (bench-base-1) and passes after it (bench-mend-1); B0's, A1's and
C0's benches run it through their patches.

The layouts keep their netlists: each is synthesized from the sources before
the mend (``rtl/`` with ``eco/retire.patch`` reversed, in
``build/.../layout-src``), laid out as before, and takes the mend as an ECO on
its routed database. Twelve cells compare ``rob_ret_idx`` with the retire
pointer's registers and feed pin B of the cell that drives the flag, which
carried ``rob_ret_valid`` inverted. Sign-off compares each result with a
synthesis of the RTL as it stands (``build/.../synth-rtl``).

In retire-1 the gates took every load of ``rob_ret_valid``. That is the same
function, because a retire of the pointer's own record loads the value that
the pointer holds, but it put the compare in front of the retire pointer's
mux, 43.9 ps short in A0. Pin B alone leaves that path as it was. At 150 ps
the gates took regular-threshold cells and left the grade's path from
``rob_ret_idx[3]`` 30.1 ps short at 1 GHz (15 ps by a timer on the routed
database)::

  645.0  940.0 v input external delay
   61.2 1012.1 v input1008/Y (BUFx4_ASAP7_75t_R)
   63.2 1075.3 v retire_20/Y (XOR2x1_ASAP7_75t_R)
   36.1 1111.4 v retire_21/Y (AND4x1_ASAP7_75t_L)
   31.1 1142.5 v retire_23/Y (AO21x2_ASAP7_75t_L)
   59.1 1201.6 v _094944_/Y (OA211x2_ASAP7_75t_L)
  -15.0   slack (VIOLATED)

The twelve cells sit in the northeast of A0, between the ``rob_*`` pins on
the east edge and the commit stage (``make picture PICTURE_RUN=clean-19-a0-retire
PICTURE_ONLY='retire*'`` on clean-19's final DEF):

.. image:: ../doc/images/clean-19-a0-retire-layout.png
   :width: 400
   :alt: the retire ECO's twelve cells in A0's final layout of run clean-19

Synthesized for 90 ps the gates take low-threshold cells (about 72 ps from
input to output against 94 ps), and every layout meets timing at the flow's
report (retire-3).

The proofs of grade and C0 ended INCONCLUSIVE in retire-1 when guided by the
stages of the layout's own synthesis: the references of the two sources name
their registers alike, but the guide described the other source. Guided by
the synthesis of the RTL as it stands, all four proofs end EQUIVALENT.

scan_en into the hclk flops
---------------------------

A minimum delay of ``scan_en`` against ``hclk`` (sdc-1) gives the hold
check, but sign-off then holds the port to 40% of ``hclk``'s period. A
maximum against ``hclk`` too (sdc-2 to sdc-4) leaves its paths into the clk
flops 176 ps inside the crossing's bound of 1.176 ns, and sign-off takes
neither a false path on a crossing nor a bound above 1.176 ns. In sdc-5
``scan_en`` keeps its delays against ``clk``, the hold cut from ``clk`` to
``hclk`` names the ``clk`` registers only, and
``set_min_delay 0`` from ``scan_en`` to ``hclk`` checks the hold of its paths
into the ``hclk`` flops. The grade's constraints have the same change.

That cut by the ``clk`` registers passed sign-off, but the Liberty views
written from it lost every hold arc of the ``hclk`` outputs (handoff-18):
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` and ``scan_out[8]`` read
``hold hclk: no path in the model``. The view writer drops them whenever the
cut names pins or instances at its start (handoff-test-1, -2 and -4), and
keeps them with the clock-level cut (handoff-test-3). The cut now starts at
``clk`` and ends at the D pins of the ``hclk`` flops (sdc-7), where the
crossings' data lands: it leaves the scan-enable pins to
``set_min_delay``, passes early sign-off and the readback of C0's views
(handoff-test-5), and gives A0 the same slacks (quick-a0u). The closest hold
of ``scan_en`` into an ``hclk`` flop in A0 is +187 ps at SS (the router's
timer on retire-3's database with sdc-5's constraints, which time those paths
alike).

Weaknesses found by review
--------------------------

A review of the pointer distances in the RTL, with the mend in place, found
two sequences that no project test covers. Each was run once in a scratch
copy of the sources and bench, with a monitor added, outside the project.

* From reset: one wide op in slot 0 (records 0 and 1), retire 0, flush 0
  (the retire pointer moves back to 255), one wide op in slot 1 (lanes 2 and
  3 of row 0), flush 255, flush 0. The last flush reads the stale valid bits
  of row 0, its surviving row equals the head, and the walk reads all 32 rows
  and returns the tags of lanes 2 and 3 a second time. The bench accepts the
  flush of 255 there, the reference model rejects it.
* From reset: a narrow lo op in lane 0 and a pair in lanes 2 and 3, retire 0,
  retire 2, flush 2 (the retire pointer moves back to 1), a pair in row 1,
  flush 10 (commit steps over row 1), then retire 2 again. The mend compares
  with the retire pointer, now 1, so the flag is cleared and ``pending``
  wraps to 248. The reference model takes the retire as one of nothing, the
  bench rejects it.

The interface specification does not settle what the ROB may name after a
flush at a retired lo record, so these stay listed in the README until it
does.
