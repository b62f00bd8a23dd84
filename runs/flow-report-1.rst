Final report run flow-report-1
==============================

The final report of the A0 flow printed a static drop of 35.7% on VDD and
36.6% on VSS, while the sign-off of the same layout measured 2.54% and 2.36%
(run signoff-a0-final). Both analyses feed each net at the block's M9 pins,
but the final report took the stock activity of 0.1 transitions per cycle
on every net and the banks' Liberty power alone. That put 109 mW into the
standard cells, nine times what the workload draws there, 147 mW in all,
and the worst drop lay in the standard-cell rows at (66.4, 14.3) um.

The hook of the final report now sets 0.06 transitions per ``clk`` cycle on
every net and input, which gives the standard cells 12.4 mW at the slow
corner, the workload's figure of the sign-off. Each bank gets its Liberty
power plus the specification's 1.5 mW, as in the sign-off. The keep-out
restore of the final DEF moved into the same hook unchanged. Run
flow-report-1 is ``make gds`` on the working tree over commit f4f599c, in a
build folder that held the A0 layout.

The default sources of the analysis lie on the M9 pins. With the stock
activity, a source file with a point every 1 um along each of the seven VDD
pins gave the same 35.73% as the default, and a single point gave 88.6%.

Layout
------

Every flow file is an input of every A0 stage, so the run redid the flow
from the floorplan to the GDS. Synthesis was not redone, because its content
stamp held. The final DEF and the final netlist are equal byte for byte to
those before the run, and the GDS equals that of the A0 layout in the shared
build apart from the time stamps of its records (``strmcmp``, no
difference). The router's figures are those of run flow-run18: setup +28.8
ps, hold +16.3 ps, one gcell edge one track over, no route violation.

Figures
-------

The lines of the report are kept with the tools' log excerpts.

===========================  ================  ================  ====================
figure                       before            flow-report-1     sign-off
                                                                 (signoff-a0-final)
===========================  ================  ================  ====================
corner, supply               SS, 0.63 V        SS, 0.63 V        TT, 0.70 V
power in the analysis        147 mW            62.0 mW           62.2 mW
standard cells               109 mW            12.4 mW           12.4 mW
banks                        37.9 mW           49.6 mW           49.8 mW
drop on VDD                  35.73% (225 mV)   2.72% (17.1 mV)   2.54% (17.8 mV)
drop on VSS                  36.64% (231 mV)   2.46% (15.5 mV)   2.36% (16.5 mV)
worst point on VDD           rows at (66.4,    bank 3 at         bank 3 at
                             14.3) um          (159.0, 42.8) um  (159.0, 42.8) um
===========================  ================  ================  ====================

The report now finds its worst drop at the same bank pin as the sign-off. In
millivolts it is within 0.7 mV of the sign-off on VDD and 1.0 mV on VSS. As
a share of the supply it is higher, because the slow corner's supply is
0.63 V.

Open
----

* The activity of 0.06 was set once, on the A0 layout, to give the workload's
  standard-cell power, and it is no activity of the workload. A layout whose
  workload power differs needs it set again.
* The flow takes the layer and via resistances of its own RC settings, which
  are per-unit-length values of signal wires, and the sign-off takes the
  kit's. With the stock power, a tenth of the M1 to M9 resistances gave 7.1%
  and a tenth of the via resistances as well 3.6%, so the flow's figure
  depends on these settings. They were not compared with the kit's.
* The report's power metrics (``finish__power__total``, 50.0 mW) leave out
  the 12 mW that the hook adds to the banks for the drop analysis.
* The ECO stages run the same final report, so the B0 layouts get the
  setting when they are next rebuilt. They were not rebuilt here.
