Repair on the routed layout
===========================

The RTL change of commit 3848013 (one-bit pipelines as packed vectors) gave a
netlist of 97,558 cells in place of 97,624, and the flow was run again from
synthesis. Two misses followed, one from sign-off and one from the flow's own
extracted timing.

Clock fanout at the SRAM clock pins
-----------------------------------

The whole sign-off run started on that layout stopped being useful at its
electrical check::

    FAIL  electrical   13 of 19 items passed, 495 s
            fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_leaf_114_clock_tap/X 9 (at most 8),
            clkbuf_leaf_318_clock_tap/X 9 (at most 8)

The SRAM clock step hangs each macro's two clock pins on the leaf nearest to
them. Two leaves already held seven loads (registers and a lead buffer), so
they reached nine. The step now takes the nearest leaf with room for the
macro's clock pins under the fanout limit of eight, and stops the flow if
there is none (commit 4e490f3). The run was stopped and not recorded.

Setup on extracted wires
------------------------

With that fix the global routes read +0.466 ns at the slow corner, and the
extracted routed layout -0.054 ns. Sign-off's slack check on the same layout
read +0.0006 ns. The worst path runs from a read-data register of pulse
buffer 2 to its generator's complex multiply::

    0.224    0.713    0.598    3.499 ^ rebuffer17770/X (sg13g2_buf_2)
    0.058    0.647    0.891    4.391 v _089900_/Y (sg13g2_nand2_1)
    ...
                                 -0.054   slack (VIOLATED)

The buffer drives 700 um of wire, from the register beside the macro to the
partial products placed west of it, and the router's path was longer than the
global route's estimate. A repair stage on the routed database
(``flow/eco.tcl``, commit b4b406f) now follows the router. It reads the
extracted parasitics, repairs setup with a 0.2 ns margin and hold with the
flow's 0.1 ns margin, legalizes, drops the wires of every net whose cells
changed or moved, routes those nets again and extracts.

The first two columns are the layout of commit b4b406f. The last two are
that of commit 059fe41, where the scan stitch also drops the eight buffers
that had held the scan outputs low, so placement and routing differ.

===========================  ==========  ==========  ==========  ==========
figure (flow's own timing)   routed      repaired    routed      repaired
                             b4b406f     b4b406f     059fe41     059fe41
===========================  ==========  ==========  ==========  ==========
setup WNS, slow              -0.054 ns   +0.201 ns   +0.131 ns   +0.201 ns
setup TNS, slow              -0.06 ns    0.00 ns     0.00 ns     0.00 ns
hold WNS, fast               +0.075 ns   +0.104 ns   +0.089 ns   +0.130 ns
hold WNS, slow               +0.227 ns   +0.327 ns   +0.287 ns   +0.358 ns
cells resized (setup, hold)              24, 21                  7, 11
hold buffers                 2,560       4,756       2,649       4,665
nets routed again                        3,811                   3,516
router violations            0           0           0           0
antenna violations           0           0           0           0
===========================  ==========  ==========  ==========  ==========

The stage took 18 s with 8 threads.

On the layout of b4b406f the hold repair added 2,196 buffers (0.4% of the
cell area) to bring 81 endpoints from under 0.1 ns, the worst of them the
input register ``cin_data_pin[9]``, and ended at the delay line's address
inputs. The margin was kept because the SRAMs' inputs need it at the fast
corner.

A whole sign-off run on the repaired layout of b4b406f passed every check it
reached in 22 minutes (lock, design, bench, coverage, size, placement,
structure, antenna, grid, equiv, crossings, macros, parasitics, electrical,
slack, corners, exceptions, constrained, clocks, sdc, power, gatesim,
routing). It was stopped during DRC, before rtl, ir, lvs and mutants, to take
the scan stitch change, and was not recorded. Sign-off's figures for the
layout of 059fe41 are in the record of the whole sign-off.
