Closure of revision B0
======================

Revision B0 is revision A0 with the allocation reserve and the zero idiom
(Argali-REN specification, section Revision B0). Its RTL and testbench are
the A0 sources with the patches of ``eco/`` applied in a copy under
``build/b0``, and its layout is to be made by two ECOs on the frozen A0
database (commit 12c9aa1, run signoff-a0-final). Revision B0 is not signed
off.

What passes
-----------

=============================  ============================================
item                           result
=============================  ============================================
review                         seven findings and cases a to e, each with
                               its fix (Argali-REN design review, section
                               Revision B0)
reference model                103 cases passed (33 of them B0), each B0
                               case with partners that must fail
testbench on the patched RTL   12 runs pass (``--only design,bench``):
                               8.0 half micro-ops per cycle, latency 4
coverage, mutants              99.7% lines, 99.4% branches; 29 of 30 and
                               19 of 20, the survivors those of A0
resynthesis                    +262 logic cells and 8 flops (reserve),
                               +264 logic cells (zero idiom)
=============================  ============================================

ECO cell counts
---------------

=================  =======  =====  =======  =======  ============================
ECO                added    moved  removed  resized  run
=================  =======  =====  =======  =======  ============================
reserve (eco1)     205      0      0        0        eco-b0-reserve, on flow-run17
zero idiom (eco2)  --       --     --       --       no layout stage yet
=================  =======  =====  =======  =======  ============================

Open
----

* The reserve ECO routes cleanly and passes the scan shift, but its free-count
  logic differs from the resynthesized netlist near an empty free list, and
  it misses setup by 477 ps on the new count adder (run eco-b0-reserve). Two
  methods were tried. The next step is a cheaper registered form of the
  reserve in the RTL patch.
* The zero-idiom ECO, the B0 sign-off, the B0 hand-off views and the release
  run of B0 have not been made. Both rows stand in ``signoff/pending``.
