Layout run flow-run11
=====================

This run is flow-run9 with one change. The layout checks of the sign-off had
failed run flow-run9 on ``scan_out[0]`` and ``scan_out[1]``, whose ports met
logic, because the last flop of a chain also feeds logic. Now
``flow/scan_stitch.tcl`` puts a BUFx2 between the last flop of each chain and
its ``scan_out`` port. The stages ran in ``build/flow/run11``.

The first attempt stopped after global placement, because the new buffers had
no supply::

  supply pin scan_out_buffer_4/VSS is not on a GROUND net
  flow check failed: 18 supply pins unconnected

The script now connects the supplies after stitching.

==============  ========  ======  ========  ==========  ===========  ================
stage           WNS/ps    TNS/ps  hold/ps   area/um2    overflow     DRC
==============  ========  ======  ========  ==========  ===========  ================
placement       +20.9     0       -10.6     8,525       --           --
clock tree      +1.5      0       +20.0     8,881       --           --
global route    +17.9     0       +20.0     8,945       4 edges      --
final           +31.5     0       +14.4     8,945       --           0 violations
==============  ========  ======  ========  ==========  ===========  ================

The whole sign-off ran on this layout (run signoff-full, first run). The
scan outputs passed, but electrical failed on another port::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Timing repair had moved the scan enable of ``u_hrst_sync.q`` onto the port
net, beside the first buffer of the enable tree. Run flow-run12 holds the
port nets as built. The same sign-off found the supply drop at the banks
that run flow-run13 mends.
