Register names in the rtl check
===============================

On the routed layout of RTL 412e9c9 (after the fixes of the layout checks),
sign-off's rtl check, which compares the final netlist with the RTL register
by register, failed where the project's own equivalence check had proved the
same netlist equal to the RTL::

    FAIL  rtl          5 of 6 items passed, 1807 s
            fail registers: 34 of 12447 registers' next states differ from the RTL:
            u_peak_detector.live_pipe[0], u_peak_detector.live_pipe[1], ... and 29 more

The 34 were ``live_pipe[0..6]``, ``peak_valid``, ``window_base`` and
``window_count`` of the peak detector. Its ``points.txt`` listed them as
differing, and 1,366 multiplier and rebuild registers as undecided (those rest
on the check's random runs).

Cause
-----

``live_pipe`` was declared as an unpacked array of one-bit registers,
``reg live_pipe [0:6]``. Reading the RTL as the check does (``read_slang``,
``proc``) names its elements as the bits of one vector in reverse order, so
that element 0, loaded from ``cin_accept``, becomes ``live_pipe[6]``::

    if (!rst_n) live_pipe[6] <= 1'h0;
    else live_pipe[6] <= sample_live;

Synthesis keeps the element numbers, so the netlist's ``live_pipe[0]`` is the
first stage. The check paired each netlist register with the RTL register of
the same name, found their next states different, and so failed everything
that ``live_pipe[6]`` feeds. The other one-bit arrays (``half_pipe``,
``ready_pipe``, ``output_valid``, ``power_of_two``, ``wait_*``) were paired
correctly by other means, probably because their first stage is fed by a
signal that no other register copies, while ``live_pipe[0]`` has the same
next state as the delay line's ``write_en``.

Fix
---

Commit 3848013 declares the eight one-bit pipelines as packed vectors
(``reg [SETTINGS_STAGES-1:0] live_pipe``) with the same indices, so that every
reader names their bits alike. The logic is unchanged. Synthesis gave 97,558
cells against 97,624, with the same 12,469 registers. The bench, coverage and
the project's equivalence check pass on the new RTL.

On the layout of the new RTL (commit 059fe41) the rtl check passed in the
whole sign-off::

    PASS  rtl          7 of 7 items passed, 1755 s
            note: not a full proof: 1371 of 40396 compare points rest on 20000 random cycles

The points left to random cycles are the generators' complex products and the
rebuild's partial products, as before.
