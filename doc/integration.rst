Almada-CFR integration notes
============================

The block is a hard macro of 3,040 um by 1,900 um with one clock, ``clk``,
and one supply pair, ``VDD`` and ``VSS`` (1.2 V). Its ports and their edges
are given in the interface description, and its floorplan in the
specification.

Supplies
--------

The block's supply pins are its TopMetal1 straps: 6 um wide, running
north-south across the whole core at a pitch of 100 um (32 on ``VDD``, 30 on
``VSS``). The chip feeds them from its own TopMetal2 straps, which must run
east-west over the block as follows.

=================  ==========================================================
item               value
=================  ==========================================================
layer, direction   TopMetal2, east-west, across the block's whole width
width              2.2 um
pitch              75.6 um for each net, ``VDD`` and ``VSS`` 37.8 um apart
``VDD`` centres    y = 18.9 + 75.6 k um in the block's coordinates, k = 0 to 24
``VSS`` centres    y = 56.7 + 75.6 k um in the block's coordinates, k = 0 to 24
connection         a TopVia2 array at every crossing with a TopMetal1 strap of
                   the same net
=================  ==========================================================

This is the chip grid of the kit's reference flow, placed so that its lines
fall at these offsets over the block. The chip places the block so that its
own grid meets them, or adds local straps over the block that do. Sign-off
feeds the block at exactly these 1,512 crossings, and measured a static drop
of 0.071% on ``VDD`` and 0.084% on ``VSS`` at the workload's 78.8 mW (ir
check on the layout of commit 059fe41, runs record of the supply feed
points). The block therefore uses 2.8% of the specification's 3% limit, and
2.916% of the supply (35 mV) remains for the chip's grid from its pads to
these crossings. A crossing that the chip leaves out moves the drop, which
then holds only after a new ir check with the chip's own feed points.

The block draws nothing on TopMetal2, which belongs to the chip. Signals use
Metal1 to Metal5.

Clock and reset
---------------

``clk`` enters on the south edge 30 um from the south-west corner, beside the
chip's clock generator. The mean clock arrival inside the block is
2.06 ns at the slow corner, 1.33 ns at the typical and 0.91 ns at the fast
one (whole sign-off of commit 059fe41), and every port budget is measured from that
mean arrival. ``rst_n`` is asynchronous and may come from anywhere; the block
synchronizes its release.

Test
----

``scan_mode`` and ``scan_en`` must be held low in functional use. The eight
scan chains run from ``scan_in[i]`` to ``scan_out[i]`` on the south edge.

Hand-off views
--------------

``make views`` writes the block's views to ``build/views/`` from the routed
layout and checks them. ``manifest.txt`` there gives the size and SHA-256 of
each file.

================  ==============================================================
file              contents
================  ==============================================================
``cfr.gds``       the routed layout, with the cells' and SRAM macros' own GDS
``cfr.lef``       abstract (class BLOCK, the size of the die): signal pins on
                  Metal2 at the north and south edges and on Metal3 at the west
                  and east edges, each with its antenna areas, ``VDD`` and
                  ``VSS`` on the TopMetal1 straps, and Metal1 to TopMetal1
                  obstructed over the whole block
``cfr_slow.lib``  timing model of the block at the slow corner (1.08 V, 125 C)
``cfr_fast.lib``  timing model of the block at the fast corner (1.32 V, -40 C,
                  with the SRAMs' fast view at -55 C)
``cfr.v``         the routed netlist with its scan chains, without supply
                  connections or fill cells
``cfr.spef``      parasitics extracted from the routed layout, with the names of
                  ``cfr.v``
``cfr.sdc``       the block's ``func`` constraints, as its own timing reads them
================  ==============================================================

Each model is written with only its own corner's libraries loaded, from
``cfr.spef`` with the clock propagated through the block's tree. Every input
but ``clk`` has setup and hold arcs, and every output a clock-to-output arc.
``clk`` carries the block's clock insertion as its minimum and maximum clock
tree paths, which the chip's clock tree must allow for. The models are written
without case analysis, so the scan ports keep their arcs, and without drivers
on the inputs. Their setup and hold arcs include the block's 5% on-chip
variation. Their clock-to-output and clock tree delays do not, so the chip's
own derates apply to them.

Both models rest on the flow's one extraction. Sign-off times the slow corner
with maximum and the fast corner with minimum RC, so a model can differ from
sign-off's figures by that spread, and the fast model's clock-to-output may be
slightly long for the chip's hold checks.

``cfr.sdc`` holds the 112 MHz clock and its uncertainty, the 5% derates,
``scan_en`` and ``scan_mode`` at 0, the port loads and drivers, and the port
budgets. The budgets count from the mean clock arrival at the block's
registers, which the file names as one register's clock pin
(``-reference_pin``), chosen at the slow corner. With ``cfr.v``, ``cfr.spef``
and the kit's Liberty files it times the block alone. The ``shift``
constraints stay in ``constraints/cfr.sdc``.

The abstract closes every layer from Metal1 to TopMetal1 over the whole die,
so a chip router cannot pass over the block below TopMetal2. The views have
not been placed or routed in a chip yet.
