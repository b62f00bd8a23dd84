Hand-off views of revision A0 (run handoff-a0)
==============================================

The views were written from the routed database of run flow-run16 with
``make handoff-a0``, its database and GDS given as
``HANDOFF_A0_DB=build/flow/run16/results/asap7/ren/base/6_final.odb`` and
``HANDOFF_A0_GDS=build/flow/run16/results/asap7/ren/base/6_final.gds``. The
scripts are those of ``flow/handoff``, each run in a session of its own with
two threads.

Views
-----

==============================  ========  ===============================================
file                            size      content
==============================  ========  ===============================================
``ren.odb``                     146 MB    routed database, copied
``ren.gds``                     99.5 MB   layout, copied
``ren.lef``                     118 kB    abstract, keep-out open on M1 to M4
``ren_ss.lib``                  2.0 MB    timing model at SS, func mode
``ren_tt.lib``                  2.0 MB    timing model at TT, func mode
``ren_ff.lib``                  2.1 MB    timing model at FF, func mode
``ren.v``                       10.5 MB   routed netlist
``ren_ss.spef`` and the others  114 MB    parasitics, one file a corner
``ren_func.sdc``                342 kB    func mode, port budgets resolved at SS
``ren_shift.sdc``               343 kB    shift mode, port budgets resolved at SS
==============================  ========  ===============================================

The platform has one set of extraction rules, so the three SPEF files are
the same extraction and the corners differ in their Liberty alone. The bank
Liberty has one corner, and every timing model uses it at SS, TT and FF.

Each timing model was written from the func constraints with the
``set_driving_cell`` line taken out, and with clock source latency 0. Timing
models leave out exceptions given with ``-through`` or ``-to``, and the
crossing bounds between ``clk`` and ``hclk`` are of that kind. 24 output
pins have no arc in the models (the first is ``dsp_uop[426]``). They were
not examined.

The SDC of each mode was written after the mode's constraints were read
against the built tree at SS. The reference pins that place the port
budgets are therefore those of the SS session (``u_ckpt`` for ``clk`` and
``u_ahb.state[0]`` for ``hclk``). At FF the sign-off picks other registers
near the mean arrival.

Readback
--------

The abstract was read with the technology and cell LEF into an empty top,
placed there at (10, 10) um and checked. It has 785 signal pins, which
equals the port bits of the netlist, and VDD and VSS on M9 alone. Each of M1
to M4 has four obstructions that leave the keep-out box (60.048, 45.900 to
72.144, 58.320 um) open, and M5 to M9 are blocked over the whole block. The
placement check passed. The same check failed, as it must, on a copy of the
abstract with the M2 blockage over the whole die
(``an obstruction on M2 reaches into the keep-out``).

The timing model check failed at SS and at FF. A top that only wires the
ports through to the model was timed with the port budgets of
``ren_func.sdc``, each delay moved by the clock arrival at its reference
pin, and compared with the flat block in the session that wrote the model.
The tolerance is 5 ps.

===================  ========  =========  ========  =========
worst slack (ps)     SS flat   SS model   FF flat   FF model
===================  ========  =========  ========  =========
setup, clk input     57.2      -43.0      300.4     238.8
setup, clk output    170.1     327.1      376.6     470.8
setup, hclk input    247.9     225.7      434.9     421.0
setup, hclk output   1,162.4   1,268.5    1,319.6   1,300.7
hold, clk input      1.2       89.5       5.1       58.4
hold, clk output     91.2      48.6       31.7      6.0
hold, hclk input     50.3      124.7      17.8      43.5
hold, hclk output    105.7     51.9       45.0      31.6
===================  ========  =========  ========  =========

Inputs read worse for setup and better for hold through the model, and
outputs the other way round. That fits a clock that the model places later
than the moved port budgets assume, by 60 to 160 ps. The cause was not
found. Either the model's arcs hold part of the insertion delay in a way
that the shift by the reference pin's arrival does not match, or the
comparison pairs different paths. Until it is found, the models must not be
used for hold at the chip.

A second SS comparison with no shift at all gave differences of +281 ps
(setup, ``clk`` inputs), -237 (hold, ``clk`` inputs), -224 (setup, ``clk``
outputs) and +283 (hold, ``clk`` outputs). The shift that would match each
group therefore lies between 224 and 283 ps, against 381 ps (late) and
325 ps (early) at the reference pin of the flat block. The SS model's clock
tree arcs on ``clk`` give 281 to 339 ps late and 185 to 230 ps early. No
single shift matches all four groups, so the chip cannot place the
specification's port budgets on the models by one latency per clock.

Without the input driver, flat hold at the ``clk`` inputs is 1.2 ps at SS
and 5.1 ps at FF, against 12.6 ps at FF in sign-off with the driver.

Not run
-------

- Revision B0, whose database was not yet built.
- The TT model was written but not compared.
- The shift mode has no timing model and no readback of its SDC.
- The GDS was copied and not read back.
