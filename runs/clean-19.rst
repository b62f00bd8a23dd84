Run clean-19: every configuration with the retire mend
=======================================================

Run clean-19 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit c12af59 into an empty build folder, in a folder beside the project
(so the sign-off's lock check compared the locked files), with no commit made
to that checkout while it ran. It built every layout (A0 and its retire ECO,
B0's two ECO stages on it, the grade's base with spares and its retire ECO,
A1's metal-only stage on that, the compact derivative and C0 with theirs)
with the four parts side by side and one sign-off run at a time. It started
at 04:12:27 UTC and took 12,196 s. CI ran beside it for its first 20
minutes (run ci19-1), and the working tree's layouts and hand-off views
(handoff-19) from 05:20 to 05:45, so its times are not those of an idle
machine; the most memory in use was 27.2 GB of 47 GB, with CI beside it.
A first attempt on commit a45d65a (clean-18) was stopped after A0 and the
grade had passed, when the Liberty views of its constraints were found to
lack the hold arcs of the ``hclk`` outputs (``retire.rst``).

=========  ==========================================================================================
part       verdict of ``make signoff`` (clean-19) and exit of the part
=========  ==========================================================================================
A0         SIGNOFF PASS ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
           record; exit 0
B0         SIGNOFF PASS ren_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record;
           exit 0
grade      SIGNOFF PASS ren_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
           record; exit 0
A1         SIGNOFF OPEN ren_1000_a1 (not signed off): 28 passed; open: goals; not applicable: antenna,
           rebuilt, levels, faults, record; exit 2 on its listed splice-mutant proof
compact    SIGNOFF PASS ren_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
           faults, record; exit 0
C0         SIGNOFF PASS ren_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
           record; exit 2 on its own proof of the final netlist
=========  ==========================================================================================

``make signoff`` ended with exit 2, on A1's and C0's parts. C0's part ended with exit 2 on
its own proof of the final netlist, INCONCLUSIVE because it was guided by the
synthesis of the layout's sources; guided by the synthesis of C0's sources as
they stand (commit f584285) the same proof on a byte-identical netlist ends
EQUIVALENT (run c0-equiv-final-19, on the working tree).
A1's sign-off is OPEN on its listed goal, 95 nets rerouted against the 54
that its metal-only stage touches (90 before the retire mend), and its part
ended with exit 2 on its listed own check: the proof of the spliced netlist
with a threshold one off ended INCONCLUSIVE at the end of its budget, as in
releases 1.5 and 1.6, while the proof of rule 8 passed and its three bounded
threshold mutants failed as they must.
``--record`` rewrote the figures of the six configurations in
``runs/signoff.csv``, committed with this record.

Own checks. A0, B0, the grade and the derivative passed theirs: four-state
reset and scan shift through every chain on the layout's netlist, the target
check on the placed and final DEF, the retire ECO's proof rejecting a
seven-bit compare (A0), and B0's ECO checks (26 and 287 cells added, its
reserve mutant rejected). C0 passed the others (targets 29 of 29, the proof
of its synthesized netlist). Every retire ECO added 12 cells and moved none,
and each was proved EQUIVALENT to its sources before layout and after
routing.

Final DEFs. The six final DEFs are byte-identical to those of the working
tree's runs retire-3 and handoff-19.

=========  =============  ==========  ==========  ==========  ===========  ============
part       setup at SS    hold at FF  hold at SS  shift       drop (VDD)   power
=========  =============  ==========  ==========  ==========  ===========  ============
A0         +43.0 ps       +11.1 ps    +34.9 ps    +666.5 ps   2.54%        62.2 mW
B0         +31.7 ps       +9.2 ps     +34.8 ps    +666.3 ps   2.54%        62.5 mW
grade      +23.7 ps       +15.2 ps    +35.5 ps    +534.3 ps   2.24%        72.8 mW
A1         +23.7 ps       +15.2 ps    +35.5 ps    +534.3 ps   2.24%        72.8 mW
compact    +45.9 ps       +8.5 ps     +33.2 ps    +891.7 ps   1.56%        61.9 mW
C0         +55.7 ps       +13.7 ps    +26.9 ps    +779.7 ps   2.54%        62.4 mW
=========  =============  ==========  ==========  ==========  ===========  ============

Against release 1.6, A0 keeps its slacks. The grade loses 5.9 ps of setup:
its worst path is now ``rob_ret_idx[3]`` to the flag through the retire
ECO's gates (+23.7 ps). The derivative's worst path, from the retire pointer
to a flush counter of ``u_csr``, has 5.3 ps less slack than release 1.6's
worst path. The ECO's gates are not on it, and its cause was not looked into.

CI
--

``.ci/run`` on clean clones, with ``env -i`` and an empty HOME:

=========  ===============  =====================================================  ==================
run        commit           conditions                                             result
=========  ===============  =====================================================  ==================
ci18-1     a45d65a          three steps at a time, beside clean-18                 22 passed, 0
                                                                                   failed, 1,240 s
ci19-1     c12af59          four steps at a time, beside clean-19                  22 passed, 0
                                                                                   failed, 1,192 s
=========  ===============  =====================================================  ==================

A0's bench with coverage and mutants took 814 s and 976 s of these. CI was
not timed on an idle machine.
