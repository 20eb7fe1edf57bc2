Measurement at 8.0 ns
=====================

Release 1.1's RTL, folded into the tree at commit 8a35e30, was synthesized with
the constraints' period set to 8.0 ns and taken through the present floorplan,
placement and clock tree of release 1.1 unchanged, scan flops, clock gates,
5% derates and 0.27 ns of setup uncertainty included. The run is the flow of
commit 8a35e30 in ``build/flow``. Synthesis reported::

    Note: [FLOW-040] 98732 cells, 12469 of them registers, area 3865300.5; the clock of 8.00 ns
    is missed by 0.02 ns, by an estimate of the layout (wires, clock tree, buffers at the ports)

and the floorplan::

    floorplan: cell area 1623850 um2, free area 2887605 um2, starting utilization 56.24%

Global placement ended at a density overflow of 0.0986. After detailed
placement and its repair, setup at the slow corner in mode ``func`` with ideal
clocks was -0.399 ns (TNS -114.06 ns), after the clock tree -0.499 ns with
propagated clocks, and global route stopped at -0.506 ns, since detailed
routing starts only from a route that nearly meets timing. Hold was met at
both corners after the tree (+0.129 ns slow, +0.033 ns fast).

The end points below 0.6 ns (placed, ideal clocks) and 1.2 ns (clock tree,
propagated) of setup slack are grouped by the units that their worst path
joins, as in the worst-paths record, by ``scripts/failing_groups.tcl`` and
``scripts/failing_groups.py``. Wires are estimated from the placement.

======================================  ==========  =========  ==========  =========  =====================
unit pair                               placed      end        tree        end        worst path at the
                                        (ns)        points     (ns)        points     tree, cells and length
======================================  ==========  =========  ==========  =========  =====================
pulse buffer k to pulse buffer k        -0.399      256        -0.499      256        SRAM read, 0, 30 um
delay line to delay line                -0.394      32         -0.472      32         SRAM read, 0, 24 um
pulse buffer k to generator k           +0.014      122        -0.186      403        38 cells, 1,500 um
peak detector to peak detector          +0.087      20         -0.048      60         42 cells, 589 um
rebuild engine to rebuild engine        +0.236      27         -0.013      433        33 cells, 597 um
generator k to generator k              +0.046      70         +0.044      127        35 cells, 1,030 um
scaler to scaler                        +0.213      29         +0.161      107        41 cells, 532 um
packet port to rebuild engine           +0.339      2          +0.177      9          33 cells, 393 um
top-level registers to peak detector    +0.354      3          +0.218      10         37 cells, 876 um
======================================  ==========  =========  ==========  =========  =====================

The SRAM reads fail by the margin that the plan expected: with the flow's
lead of 0.24 to 0.26 ns the read setup slack of the nine two-port SRAMs was
-0.27 to -0.49 ns after the tree, so each needs a lead of about 0.75 ns for
zero slack. The prototype store read had +0.85 ns. Every SRAM input path had
more than 1.2 ns of slack.

The generator's multiply is next. Its input comes either from the pulse
buffer's read register, 1.5 mm away for the generators that placement put far
from their buffers, or from the coefficient register beside it, and both
paths run through the 16 by 16 multiply in one cycle. The peak detector's
square root stage, one CORDIC step of the rebuild's rotation lanes and the
scaler's division are single adders or subtractors in a chain of 33 to 42
cells, mapped by synthesis as slow adders because its estimate met the clock.
The plan in the specification (125 MHz grade) takes each group in turn.

Clock latency after the tree was 1.926 to 2.329 ns at the slow corner, 1.926
to 2.014 ns without the 304 read registers. The clock lines of
``build/flow/reports/cts_summary.rpt``::

    cts: slow setup WNS -0.494 ns TNS -78.10 ns, hold WNS 0.129 ns TNS 0.00 ns
    cts: fast setup WNS 1.582 ns TNS 0.00 ns, hold WNS 0.033 ns TNS 0.00 ns
    cts: slow clock latency 1.926 to 2.329 ns at 12488 pins, 1.926 to 2.014 ns without the 304 read registers
    cts: slow SRAM clock lead 0.254 ns (clock pins 2.101 ns, read registers 2.355 ns), read setup slack -0.494 ns, input hold slack 0.178 ns, g_gen\[1\].u_pulse_buffer.u_macro

Not run: detailed routing, extraction and sign-off, since the route was
stopped. The ports were not measured apart here. Their paths have more than
1.2 ns of slack at the tree.
