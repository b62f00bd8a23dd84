Sign-off of the speed grade (runs signoff-g1000a and signoff-g1000)
==================================================================

Run signoff-g1000a is ``make signoff-1000`` on commit 2d63274 with the
working tree's files of the grade, the first whole sign-off of the grade's
layout (that of run g1000-1, rebuilt). It failed on two checks::

  FAIL  sdc          22 of 23 items passed
          fail limits/shift: set_max_delay: 1.176 (at most 1)
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for ren_1000: run once with --record, and commit it
  SIGNOFF FAIL ren_1000 (not signed off): 27 passed; failed: sdc, record; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's limits bound every ``set_max_delay`` by its 1.0 ns period, and
the grade had taken A0's shift constraints, which bound the crossings and the
resets to one A0 period, 1,176 ps. The grade now has shift constraints of its
own, ``grade1000/constraints/shift.sdc``, with those bounds at 1,000 ps like
its func constraints. The record check needs one run with ``--record`` to
write the grade's row. The own checks of run signoff-g1000a did not run,
because the run was stopped after the verdict.

Run signoff-g1000 is ``make signoff-1000 SIGNOFF_FLAGS=--record`` on commit
3536dfb. The layout is the same, byte for byte, as that of run
signoff-g1000a, since the shift constraints are no input of the flow.

::

  SIGNOFF PASS ren_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  N/A   record       17 figures were written to runs/signoff.csv, not compared

The own checks passed beside it: the four-state reset simulation on the
final netlist and on the synthesized one (nine runs each, with the signature
of A0), the scan shift through all nine chains (6,037 flops, 1,502 shift
cycles), and the target check on the placed and the final DEF (23 of 23
each, utilization 46.03% of the frozen core, SLVT 16.7% of 67,455 cells).

Figures
-------

=============================  ====================  ====================
figure                         signoff-g1000a        signoff-g1000
=============================  ====================  ====================
setup slack at SS              +24.6 ps              +24.6 ps
hold slack at FF, SS           +12.6 ps, +27.9 ps    +12.6 ps, +27.9 ps
shift mode setup at SS         +724.7 ps             +548.7 ps
drop VDD, VSS                  2.24%, 2.05%          2.24%, 2.05%
power                          72.9 mW               72.9 mW
clock skew, at the ports       21.3 ps, 12.6 ps      21.3 ps, 12.6 ps
clock latency at SS            287 ps                287 ps
cells                          50,877, 67,455        50,877, 67,455
mutants, in control logic      96.7%, 95.0%          96.7%, 95.0%
lines, branches                99.7%, 99.7%          99.7%, 99.7%
DRC violations                 0                     0
sdc                            fail                  pass
record                         error                 written
=============================  ====================  ====================

The tighter bound of the shift constraints cost 176 ps of shift-mode setup,
on a crossing path, and nothing in func mode. Two mutants survive, as in A0:
a stuck bit in a compare of the retirement map and a debug-index compare of
the bank read enable.
