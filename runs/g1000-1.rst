Grade layout g1000-1
====================

The first layout of the speed grade, ``make gds-1000`` on the working tree
that became commit 2d63274 (before the final report took the grade's bank
power), is the trial's flow with three M7 pairs over each bank column (run
ir-study). The sign-off's
timing, power and drop checks ran on it (``--only
slack,electrical,power,ir``).

The grid change moved no timing class by much. Setup at SS lost 2.8 ps
against the trial, on the same ROB input path, and hold at FF lost 1.0 ps.
Global routing ended with one gcell edge one track over, as in A0, and
detailed routing with no violation. The edge lies just west of the keep-out,
at (59.3, 53.6) um, with 9 horizontal tracks used of 8 (the final congestion
report of the router, after its repairs).

=======================  ======================  ======================
figure                   g1000-trial (A0 grid)   g1000-1 (three pairs)
=======================  ======================  ======================
setup at SS              +27.4 ps                +24.6 ps
hold at FF               +13.5 ps                +12.6 ps
hold at SS               +30.4 ps                +27.9 ps
shift mode setup at SS   +789.9 ps               +724.7 ps
router's setup           +22.1 ps                +17.4 ps
overflow edges           4                       1
power                    not run                 72.9 mW
drop on VDD              not run                 2.24% (15.7 mV)
drop on VSS              not run                 2.05% (14.4 mV)
=======================  ======================  ======================

Of the 72.9 mW, the banks draw 58.4 mW (their Liberty power at 1.0 GHz and
1.77 mW each) and the standard cells 14.5 mW. The worst drop on both rails is
at the supply pins of ``u_log.g_bank[3]`` in the east column, 15.7 mV on VDD,
with the standard cells beside that column close behind (15.2 mV at 154.5,
68.9 um). The drop is within 0.01 points of the study's estimate for three
pairs.

The flow's final report at SS, with its calibrated activity, gave 2.77% on
VDD and 2.73% on VSS with 1.5 mW a bank, before the grade's settings gave it
1.77 mW.

Open
----

The full sign-off of the grade followed on the same settings (run
signoff-g1000).
