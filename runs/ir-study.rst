Grid study ir-study
===================

The static drop of A0 is 2.54% on VDD at 62.2 mW (run signoff-a0-final), and
at 1.0 GHz the grade draws about 73 mW, so the A0 grid sits at the 3% limit
before any repair. This study finds where the drop builds up and which grid
change removes it, before the grade's first layout.

Method
------

The analysis is the sign-off's drop run on the A0 layout of run clean-12
(VDD and VSS fed at their seven M9 pins, the kit's layer resistances, the
workload's instance powers with each bank's extra power). Every instance
power was scaled by 1.18, which gives 73.4 mW, the grade's expected power.
For each grid the special wiring of both nets was removed, the grid was built
again with ``flow/pdn.tcl`` and its settings ``PDN_M8`` and
``PDN_BANK_M7_PAIRS``, and the drop was analysed again. The signal wiring was
left in place. A first set of runs scaled one layer's resistance by half
instead of changing the grid.

Results
-------

=============================================  ===========  ===========
case                                           VDD          VSS
=============================================  ===========  ===========
A0 grid                                        2.99%        2.79%
M8 resistance halved                           2.21%
M7 resistance halved                           2.88%
V7 resistance halved                           2.85%
M6 resistance halved                           2.92%
M5 resistance halved                           2.96%
V8 resistance halved                           2.98%
M9 and V9 resistance halved                    2.99%
M8 pairs 2.0 um wide every 6.0 um              2.92%
two M7 pairs over each bank column             2.42%
three M7 pairs over each bank column           2.25%        2.07%
three pairs, M8 pairs 2.0 um every 6.0 um      2.16%
four M7 pairs over each bank column            3.26%
=============================================  ===========  ===========

On the A0 grid the worst VDD drop lies at the supply pins of the east banks
(``u_log.g_bank[3]`` at 159.0, 42.8 um, 21.0 mV). The last VDD strap on M9
runs at x = 142.6 um, 13 to 19 um west of the east column, so the banks'
current runs along M8 to the M7 pair over the column. The standard cells
reach at most 15.1 mV, near the east column at (154.6, 87.8) um.

M8 carries most of the drop, but it cannot widen much. Its widest wire is
2.0 um, and the deck asks for 1.0 um of space beside any M8 edge of 1 um or
more, so pairs of 2.0 um every 6.0 um are the most metal per net, a sixth more
than the A0 pairs of 1.6 um every 5.4 um. More M7 pairs over the bank columns
give the banks' current more M8 straps, V7 arrays and M7 straps to share.
Four pairs do not fit in a 6.08 um column, and the grid builder trims them.

With three pairs the worst point moves to ``u_log.g_bank[5]`` (15.8 mV), and
the standard cells near the east column are close behind (15.1 mV). The grade
takes three pairs and keeps A0's M8, M9 and the rest of the grid.

Open
----

The study ran on the A0 layout, whose signal wires were placed for one pair a
column. The grade's own layouts take the three pairs from the floorplan on,
and their sign-off drop is the figure that counts (runs g1000-1 and
signoff-g1000).
