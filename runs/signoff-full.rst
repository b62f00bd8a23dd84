Whole sign-off runs signoff-full and signoff-full2
==================================================

The whole sign-off ran four times on the layouts of runs flow-run11,
flow-run13, flow-run14 and flow-run16, each time with
``signoff run signoff/ren.toml -j 8`` on the DEF and GDS that
``signoff/ren.toml`` names (``build/flow/ren_final.def``,
``build/flow/ren.gds``) and the synthesized netlist of commit edd005a at
NUM_CKPT = 3. The first three (signoff-full) wrote to ``build/signoff/full``
and the fourth (signoff-full2) to ``build/signoff/full2``. The runs on
flow-run13 and flow-run14 ran with ``--record``. Each run found the next fault
of the layout, and the table gives what each one decided. The run that passed
on flow-run16 has a record of its own (run signoff-full3).

==========================  ================  ================  ================  ================
check                       on flow-run11     on flow-run13     on flow-run14     on flow-run16
==========================  ================  ================  ================  ================
checks passed               25                26                27                28
structure                   fail (1)          fail (1)          pass              pass
electrical                  fail (2)          pass              pass              pass
ir, drop on VDD             31.1%             9.8%              7.7%              2.3%
ir, drop on VSS             30.2%             8.9%              7.1%              2.0%
ir, check                   fail              fail              fail              fail (4)
record                      error (3)         written           written           pass
setup slack, SS             +39.1 ps          +50.6 ps          +38.7 ps          +40.9 ps
hold slack, FF              +10.9 ps          +16.7 ps          +15.3 ps          +12.6 ps
DRC violations              0                 0                 0                 0
==========================  ================  ================  ================  ================

(1) 24 constant bits of ``dsp_uop``, the lane number in each micro-op's
record index. They were listed under ``[[allow]]`` in ``signoff/ren.toml``
before the last run. (2) ``scan_en`` met logic, mended in run flow-run12.
(3) ``runs/signoff.csv`` had no row yet. (4) Both drops passed, and the
check failed only on the two pending rows of the drop, under which nothing
failed any more.

Last of these runs
------------------

The run on flow-run16 ended::

  SIGNOFF FAIL ren (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults

Both drops passed (2.27% on VDD, 2.04% on VSS), and the ir check failed only
on the two pending rows of the drop, under which nothing failed any more::

  fail pending/drop/VDD: nothing fails under the pending row ren:ir:drop/VDD: remove the row
  fail pending/drop/VSS: nothing fails under the pending row ren:ir:drop/VSS: remove the row

The rows were taken out of ``signoff/pending`` after the run, and the same
layout was signed off again in run signoff-full3.

Runs flow-run13 and flow-run14 took the drop from 31% to 7.7% with M7 straps
over the bank columns and M6 straps across every bank. Most of what was left
lay on the long M8 and M7 runs from the nearest M9 strap to each east bank,
and run flow-run16 closed it with M8 pairs every 5.4 um (run flow-run16 gives
the analysis).
