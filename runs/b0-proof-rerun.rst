Run b0-proof-rerun: a failed proof of B0 fails the next make too
================================================================

B0's proofs from the reset on (``equivalence_from_reset`` in
``tools/eco.mk``) and the other proofs of its ECO stages (``eco/layout.mk``)
now leave ``run.failed.log`` in place of ``run.log`` when they do not pass, as
A1's proofs do, so that a later make proves again instead of taking the old
log as done (commit 9098f4a).

The run checked that on a bad input, in the build folder alone: in
``build/b0/eco2/eco.v``, the spliced netlist of ECO 2, the gate ``eco2_067``
was turned from ``AND2x2_ASAP7_75t_L`` into ``OR2x2_ASAP7_75t_L``, and ``make
build/b0/eco2/prove/run.log`` ran twice in a row:

====  ==================================  ====  ===========================
make  verdict                             exit  file left in ``prove/``
====  ==================================  ====  ===========================
1     ``Verdict: NOT-EQUIVALENT (exit 1)``  2     ``run.failed.log``
2     ``Verdict: NOT-EQUIVALENT (exit 1)``  2     ``run.failed.log``
====  ==================================  ====  ===========================

The second make ran the proof again and failed again. The real ``eco.v`` was
then put back and its proof folder removed. Before the change the first make
left ``run.log`` behind, and a second make would have found the target
present and gone on.
