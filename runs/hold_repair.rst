Hold repair at its causes
=========================

The signed-off layout of commit 059fe41 held 4,665 hold buffers for 1,659
endpoints. Every hold repair of the flow (after the tree, on the global routes
and on the routed layout) could only use buffers, since the delay cells were on
the don't-use list of every stage, and aimed every endpoint at 0.1 ns of slack
beyond the specification's 0.05 ns hold uncertainty.

``make hold-classes`` (``scripts/hold_classes.tcl`` and ``hold_classes.py``)
reads a routed layout with its extracted parasitics at both corners, in the
layout mode of the constraints (``scan_en`` and ``scan_mode`` free, as the
repair sees them), and classes each hold cell by the worst hold path through
it: scan shift (ends on a scan data input), input ports (starts at a port),
SRAM inputs, register to register and output ports. ``need`` is the median
slack that the path would lack without its hold cells, so a negative figure is
slack that it would keep. Skew is launch less capture clock arrival, with the
derates, median over the class. Every path was worst at the fast corner.

Before, layout of commit 059fe41::

    class                   cells  delay  ends    skew   hold   need
    SRAM inputs              2302      0   274  -0.111 +0.352 +0.247
    scan shift               1781      0  1090  -0.135 -0.089 -0.106
    register to register      294      0   222  -0.124 -0.091 -0.118
    input ports               286      0    71  -1.038 -0.091 -0.001
    output ports                2      0     2  +0.000 +0.000 -0.077
    hold classes: 4665 hold cells

Causes, from the paths
----------------------

SRAM inputs. The SRAMs' hold time at the fast corner is 0.35 ns (median), and
0.10 to 0.46 ns across their tables, where a register's is -0.09 ns. The SRAM
clock pin also comes about 0.11 ns after the launching register's clock once
the 5% derates are applied. Each input needs about 0.25 ns of delay, plus the
margin, and a ``sg13g2_buf_1`` gives 0.04 ns at that corner: 8.4 buffers an
endpoint.

Scan shift. A link from Q to the next flop's scan input has no logic, and
neighbouring flops on different leaves differ by about 0.13 ns with the
derates. Such a link meets hold by about 0.1 ns alone, and needed cells only to
reach the 0.1 ns margin. 50 links ran into SRAM read registers, which are
clocked about 0.25 ns late on purpose, and needed real delay.

Register to register and output ports. These met hold without cells and took
them only for the margin.

Input ports. The input budget's minimum delay counts from the reference
register's clock, early by the derate (0.87 ns at the fast corner), while the
capturing register's clock is late by it (1.00 ns), and the port's path to
the register is short. These paths meet hold within a few picoseconds, and
their cells come from the margin.

Changes
-------

- Hold repair may use the delay cells ``sg13g2_dlygate4sd1_1`` to
  ``sg13g2_dlygate4sd3_1``. They stay on the don't-use list for every other
  repair.
- The margin is kept at the SRAM inputs only. The SRAMs' hold time falls from
  0.40 to 0.10 ns as the data slew rises from 4 to 380 ps, so the extracted
  slew decides it, and sign-off's fast-corner extraction, with minimum RC,
  gives faster slews than the flow's. While hold is repaired, each SRAM clock
  pin carries 0.15 ns of hold uncertainty (the specification's 0.05 ns and
  the 0.1 ns margin), and every other endpoint the specification's 0.05 ns.
- The scan stitch keeps each SRAM's read registers together in their chain,
  so that only the first link into each group needs hold delay.

Not changed: the SRAM clock pins could be clocked earlier to lower their
inputs' need, but that moves the SRAM clock lead of the clock tree, which the
read paths' setup rests on, and was not tried. The input registers could be
clocked earlier by a few tens of picoseconds for the input class, which is
small, and were not.

A trial that also left out the repair after the tree ended with 893 hold
cells, against 778 with it, and was not kept.

Result
------

After, layout of commit b27ba33 (the same as that of the whole sign-off of
commit 10a7b2e)::

    class                   cells  delay  ends    skew   hold   need
    SRAM inputs               534    456   235  -0.116 +0.355 +0.245
    input ports               127      5    46  -1.048 -0.089 -0.001
    scan shift                117      5   109  -0.149 -0.087 -0.087
    hold classes: 778 hold cells

Of the 109 scan endpoints, 9 are read registers, the first of their group in a
chain (50 before). The SRAM inputs take 2.3 cells an endpoint, most of them
``sg13g2_dlygate4sd3_1``.

Figures from the two whole sign-off runs (runs record of the whole sign-off):

=========================================  ==============  ==============
figure                                     before          after
=========================================  ==============  ==============
hold cells                                 4,665           778
placed cells                               116,128         110,520
placed cells at detailed placement         106,910         106,317
standard-cell area                         1.760 mm2       1.722 mm2
power on the workload                      78.8 mW         78.2 mW
hold slack, fast corner, ``func``          +0.136 ns       +0.049 ns
hold slack, fast corner, ``shift``         +0.144 ns       +0.049 ns
setup slack, slow corner, ``func``         +0.408 ns       +0.320 ns
=========================================  ==============  ==============

Hold keeps the specification's 0.05 ns uncertainty everywhere and its slack is
positive in every mode and corner. The SRAM inputs keep the 0.1 ns margin in the
flow's own timing. The lower hold slack is the margin that is no longer
bought elsewhere, not a margin that the specification sets. Setup slack moved
by 0.09 ns with the new placement around the fewer cells. The flow's own
timing read +0.203 ns before and after.

Left: the hold repair still pads endpoints that meet hold narrowly at an
earlier stage, so some scan and input cells sit on paths that would meet hold
without them on the routed wires (the negative ``need`` of those classes).
