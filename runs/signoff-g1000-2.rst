Grade base with spares (run signoff-g1000-2)
============================================

Run signoff-g1000-2 is ``make GRADE=1000 gds`` and then ``make GRADE=1000
signoff-grade SIGNOFF_JOBS=8`` on the working tree of commit d4439d8, whose
layout inputs are those of that commit, into an empty build folder. It built
the speed grade from the A0 RTL with the spare cells and the fire entry
(``flow/spares.tcl``, ``flow/fire_entry.tcl``) and signed it off with the
project's own checks. The base was built twice: the first build named each
tie net as its tie cell, and the sign-off's reading of the netlist stopped on
that (power, ir, equiv, rtl, structure and crossings could not run); commit
d4439d8 names the nets apart and the second build is the one below.

Verdict::

  SIGNOFF FAIL ren_1000 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed on one figure, ``excepted_endpoints`` 444 against
the 440 of release 1.3's row: the four more endpoints under the timing
exceptions are spare flops. Every other figure lies within its tolerance of
that row. The release run writes the new row (``--record``).

Own checks, all passed: four-state reset on the final and the synthesized
netlists (9 runs each), scan shift through 9 chains with 6,085 flops
(``clk`` chains of 748 to 749), and the target check on the placed and the
final DEF, 26 of 26 each, with the spare figures below.

=============================  ============================================
figure                         value
=============================  ============================================
setup slack                    +29.6 ps at SS (pick loop,
                               ``u_free.free_vec[24]`` to ``u_free.pick[59]``)
hold slack                     +15.2 ps at FF, +35.5 ps at SS
shift setup                    +534.3 ps at SS
static drop                    2.24% VDD, 2.06% VSS
power                          72.8 mW on the workload
cells                          50,877 synthesized, 67,172 placed
spares                         414 in 24 clusters, 42.47 um2, 0.55% of the
                               logic at placement, 0.52% of the final layout
reach                          20.3 um at placement, 20.5 um final, from a
                               core cell to the nearest spare
DRC, LVS                       0 violations (18,629 stock-class markers), pass
throughput, latency            8.0 half micro-ops per cycle, 4 cycles
coverage, mutants              99.7% and 99.7%, 96.7% and 95.0%
=============================  ============================================

The flow's own final report gave setup +22.46 ps and hold +16.7 ps, as for
run spares-1. ``make paths GRADE=1000`` on this layout:

================  =========  ===========================================================
class             slack      worst path
================  =========  ===========================================================
clk setup         +29.6 ps   ``u_free.free_vec[24]`` to ``u_free.pick[59]``
credit inputs     +34.2 ps   ``dsp_credit[1]`` to ``u_dispatch.credits[4]``
ROB inputs        +48.9 ps   ``rob_ret_valid`` to ``u_commit.retire_idx[2]``
decode inputs     +73.1 ps   ``dec_valid[3]`` to a skid clock gate's enable
dispatch outputs  +130.7 ps  ``u_dispatch.src[82]`` to ``dsp_uop[186]``
decode outputs    +199.9 ps  ``u_decode.dec_ready`` to ``dec_ready``
bank read         +489.3 ps  bank 4 ``rdata_out[6]`` to ``u_log.rd_rec[102]``
================  =========  ===========================================================

Views (run handoff-g1000-3, ``make handoff-g1000`` on this layout): the
Liberty views read back at SS, TT and FF with all 1,476 port figures within
5 ps of the flat block (the largest differences 0.8 ps at SS, 0.5 ps at TT
and 0.3 ps at FF, on ``dsp_uop`` setup), and the LEF readback passed with 785
signal pins.

The picture ``doc/images/signoff-g1000-2-spares-layout.png`` is this layout
with the spare cells and the banks alone (``make picture
PICTURE_RUN=signoff-g1000-2-spares PICTURE_DEF=build/g1000/flow/ren_final.def
PICTURE_ONLY='spare_*'``).
