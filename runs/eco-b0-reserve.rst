ECO runs of the allocation reserve (eco1)
=========================================

The first ECO of revision B0 puts the allocation reserve
(``eco/b0-reserve.patch``) into the routed A0 database. Two methods were
tried, both on the A0 layout of run flow-run17, whose RTL and flow equal those
of the netlist freeze. Neither gives a layout that is equal to the patched
RTL, so revision B0 has no signed-off layout.

Resynthesis of the patched RTL
------------------------------

The RTL patch adds 262 logic cells and 8 flops (``u_free.free_now``, an exact
registered free count) against the A0 netlist when the whole block is
synthesized again. The requirements estimate about 40 gates and 2 flops.

First method: fan-in cones
--------------------------

``flow/eco/patch.py`` matched the nets of the new netlist to those of the
layout by random signatures, cut at registers, macros and ports, and copied
every unmatched gate in the fan-in cones of the changed registers. The patch
came to 760 cells, global route left an overflow of 2,188 and detailed route
stopped with 1,799 violations. The equivalence check reported
NOT-EQUIVALENT with 5,981 differing points.

The cause was the rarity of ``fire`` under uniform random patterns: it is high
in 5 of 8,192 patterns, and the old and new ``fire`` differed in none, so
every net behind the new ``fire`` matched its A0 counterpart by mistake. Sums
of 128 free-list bits never reach a full or empty list at random either.

Second method: a gate behind the fire decision
----------------------------------------------

``flow/eco/probe.py`` brings the RTL signals that the patch reads or replaces
out to probe ports in copies of both revisions, so that their nets in the
layout are found by signature. The stage checks that the new ``fire`` equals
the old one ANDed with ``reserve_ok``, puts one OR2 with the complement of
``reserve_ok`` behind the driver of the old ``fire`` net, and copies only the
logic of ``reserve_ok`` and of the ``free_now`` next state, back to matched
nets. The patterns now include biased words and held states in which
``fire`` is high. Run ``make -f Makefile -f eco/layout.mk B0_WORK=build/e2
THREADS=3 A0_ODB=.../6_final.odb eco1`` took 14 min 40 s::

  cells added 205, removed 0, resized 0, moved 0      (limit 300 added and moved)
  global route: no overflow; detailed route: 0 violations
  scan shift: PASS, 9 chains, 6045 flops
  setup WNS -477.4 ps, TNS -10.84 ns, 286 endpoints (worst u_free.free_now[7])
  hold +11.1 ps
  equivalence against the reserve RTL: undecided on the 8 free_now points (exit 2)
  sign-off equiv (--only equiv, copy of the configuration): FAIL, free_now next state differs

The 205 cells are 95 patch gates, the 8 new scan flops and about 102 cells of
the timing repair. The sign-off check wrote a counterexample, close to an
all-zero state, that the project's own 65,536 patterns did not reach.

Open
----

* The ``free_now`` logic copied into the layout differs from the patched RTL
  in a state near an empty free list. The counterexample was not decoded.
* The new count adder lies on the fire loop and misses setup by 477 ps. A
  registered comparison that reads only existing registers, as the
  requirements' estimate of two flops suggests, is the next form to try in
  the RTL patch.
* The second ECO (zero idiom) has no layout stage yet.
* No test case of the patch check is in ``tests/cases``. The check was seen
  failing once, on the A0 netlist given as the target (3,259 points differ).
