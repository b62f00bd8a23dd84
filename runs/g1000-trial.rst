Trial g1000-trial
=================

The trial builds the frozen A0 RTL at 1.0 ns in the A0 outline before
anything is changed for the speed grade. It is the A0 flow of commit 02670b9
with the ``clk`` period and the bounds that follow it set to 1,000 ps (the
grade's constraints), A0's grid, scan flops, clock gates, both corners and
the sign-off's uncertainty and derates. It ran to GDS in a build folder of
its own, and the sign-off's timing checks ran on the result
(``--only slack,electrical``, with the grade's limits). It rebuilds from
commit 02670b9 with every 1176 in ``constraints/func.sdc`` replaced by 1000,
then ``make gds``.

Synthesis estimated the clock as missed by 152 ps, on the pick loop
(``u_free.free_vec[98]`` to ``u_free.pick[61]``), and aimed at what it could
reach. Timing repair after placement and after the clock tree closed the
rest with SLVT and sizing, and the router ended with +22.1 ps of setup.

Paths by class
--------------

``make paths`` (``scripts/path_classes.tcl``) read the sign-off's extracted
layout at SS and gave the worst path of each class, here beside the same
report on the A0 layout of run clean-12 at 1,176 ps:

================  =========  =========  =========  ==================================================
class             A0 setup   setup      hold       worst setup path of the trial
================  =========  =========  =========  ==================================================
ROB inputs        +123.8 ps  +27.4 ps   +49.6 ps   ``rob_ret_valid`` to ``u_commit.retire_idx[7]``
credit inputs     +80.0 ps   +31.3 ps   +42.5 ps   ``dsp_credit[1]`` to ``u_dispatch.credits[3]``
decode inputs     +115.8 ps  +33.8 ps   +54.3 ps   ``dec_valid[1]`` to ``u_decode.dec_ready``
free list         +43.7 ps   +33.9 ps   +30.4 ps   ``u_free.free_vec[9]`` to ``u_free.free_vec[91]``
pick loop         +43.0 ps   +36.8 ps   +45.0 ps   ``u_free.free_vec[32]`` to ``u_free.pick[59]``
bank write        +90.2 ps   +46.0 ps   +107.7 ps  ``u_commit.retire_idx[7]`` to bank 5 ``ren_in``
map loop          +128.6 ps  +94.5 ps   +51.0 ps   ``u_log.rd_rec[104]`` to a map entry of half 0
dispatch outputs  +185.4 ps  +138.7 ps  +115.3 ps  ``u_dispatch.payload[24]`` to ``dsp_uop[160]``
decode outputs    +343.4 ps  +198.3 ps  +180.9 ps  ``u_decode.dec_ready`` to ``dec_ready``
bank read         +657.5 ps  +404.1 ps  +108.4 ps  bank 6 ``rdata_out[6]`` to ``u_log.rd_rec[150]``
================  =========  =========  =========  ==================================================

The period fell by 176 ps. The core inputs lost 49 to 96 ps of slack, and
the pick loop and the free list only 6 to 10 ps, so timing repair took about
170 ps out of the loops with SLVT and sizing.

What limits each class:

* The core inputs are the closest class. The external delays leave 305 ps
  (ROB), 375 ps (credits) and 435 ps (decode) inside the cycle, and each of
  these paths goes through a compare and an enable into a register at the
  edge, so the wire from the pin and the clock arrival at the register take
  most of the budget.
* The free list and the pick loop are the register-to-register limit. Both
  search or update the 192-bit free vector in one cycle, and repair met them
  with SLVT on the search cones.
* The bank write paths carry the 60 ps early tap of the bank clock, which
  the bank's hold asks for.
* The map loop, the outputs and the bank reads keep 95 ps or more.

Congestion and picture
----------------------

Global routing ended with 4 gcell edges one track over (A0: 1), and detailed
routing ended with no violation. The map of a global route of the final DEF
(``doc/images/g1000-trial-congestion.png``) shows the routing use above 80%
over the north half of the core, where rename, the free list and decode sit,
and over the south-west map half, with the bank columns and the core edges
below 50%.

========================  ====================  ====================
figure                    A0 (clean-12)         g1000-trial
========================  ====================  ====================
period                    1,176 ps              1,000 ps
setup at sign-off         +43.0 ps              +27.4 ps
hold at sign-off          +11.1 ps (FF)         +13.5 ps (FF)
router's setup            +28.8 ps              +22.1 ps
cells after routing       65,085                67,067
SLVT share                9.1%                  18.0%
cell area (router)        8,935 um2             9,133 um2
overflow edges            1                     4
route violations          0                     0
========================  ====================  ====================

The trial needs no RTL change and no placement change for timing. The drop
was not analysed in the trial, and at about 73 mW the A0 grid would reach the
3% limit (run ir-study), so the grade's first change is to the grid.
