Almada-CFR integration notes
============================

The block is a hard macro of 3,040 um by 1,900 um (5.776 mm2) with one clock,
``clk``, and one supply pair, ``VDD`` and ``VSS`` (1.2 V). It is placed
upright (R0), so that ``clk`` on its south edge faces the chip's south-west
corner, where the clock generator is. Its ports are described in the interface
description, and its floorplan in the specification. This is the 125 MHz grade
(release 2.0): it takes release 1.1's place in the chip unchanged, with the
same outline, pins and behaviour in every cycle, and new timing views.

Outline and halo
----------------

The die and the abstract's ``SIZE`` are 3,040 um by 1,900 um, with the origin
at the south-west corner. The core lies 15 um inside the die. The chip must
keep a halo of 20 um around the block free of its own cells, macros and
blockages below TopMetal2: the signal pins end at the block's edge on Metal2
and Metal3, and the chip's wires reach them through that band. Metal fill is
the exception, as described below.

Pins
----

Every signal pin is a rectangle at the die's edge. The abstract ``cfr.lef``
gives each one's exact shape. The table gives the groups, with the pin
centres' span along their edge (x for the north and south edges, y for the
west and east edges), from the routed layout.

=====================  ====  =====  ======  ======  =========================
pins                   dir   count  edge    layer   span along the edge (um)
=====================  ====  =====  ======  ======  =========================
``clk``                in    1      south   Metal2  30.24
``rst_n``              in    1      south   Metal2  39.84
``scan_in[7:0]``       in    8      south   Metal2  1,497.12 to 1,503.84
``scan_out[7:0]``      out   8      south   Metal2  1,508.64 to 1,534.56
``scan_en``            in    1      south   Metal2  1,550.88
``scan_mode``          in    1      south   Metal2  1,594.08
``cin_tvalid``         in    1      west    Metal3  556.50
``cin_tready``         out   1      west    Metal3  557.34
``cin_tdata[31:0]``    in    32     west    Metal3  558.18 to 584.22
``cout_tdata[31:0]``   out   32     east    Metal3  637.14 to 713.58
``cout_tvalid``        out   1      east    Metal3  998.34
``cout_tready``        in    1      east    Metal3  1,055.46
``burst_strobe``       in    1      north   Metal2  1,417.44
``pkt_tdata[31:0]``    in    32     north   Metal2  1,418.40 to 1,448.16
``pkt_tlast``          in    1      north   Metal2  1,449.12
``pkt_tready``         out   1      north   Metal2  1,450.08
``pkt_tvalid``         in    1      north   Metal2  1,451.04
``stat_*``             out   18     north   Metal2  1,452.00 to 1,516.32
``VDD``, ``VSS``       --    62     top     TM1     the TopMetal1 straps
=====================  ====  =====  ======  ======  =========================

Port budgets
------------

The specification's budgets, in mode ``func`` at 125 MHz (8.0 ns), the same
in nanoseconds as release 1.1's at 112 MHz. Input and
output delays count from the block's mean clock arrival at its registers, and
are what the chip's logic and wires may take outside the block. Inputs are
driven by ``sg13g2_buf_4``.

===========================================  =========  =========  ==========
group                                        max (ns)   min (ns)   load (fF)
===========================================  =========  =========  ==========
composite inputs (``cin_tdata``,             3.6        0.0        --
``cin_tvalid``, ``cout_tready``)
composite outputs (``cin_tready``,           4.5        0.0        10
``cout_tdata``, ``cout_tvalid``)
packet inputs (``pkt_*``, ``burst_strobe``)  4.9        0.0        --
packet output (``pkt_tready``)               4.9        0.0        20
status outputs (``stat_*``)                  4.0        0.0        20
reset and scan inputs                        4.9        0.0        --
scan outputs                                 4.0        0.0        20
===========================================  =========  =========  ==========

In mode ``shift`` (25 MHz) every port has 10 ns of input or output delay and
0 ns minimum. That includes ``rst_n``, which in ``scan_mode`` reaches every
flop with a reset through the synchronizer's bypass: the tester must hold
``rst_n`` within 10 ns of the mean clock arrival at the block's registers.
The timing models are functional and do not carry that path (see Hand-off
views).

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
of 0.069% on ``VDD`` and 0.111% on ``VSS`` at the workload's 75.064 mW at
125 MHz (release run of release 2.2, runs record Release 2.2). The block
therefore uses about 4% of the specification's 3% limit on the worse rail,
``VSS``, and 2.889% of the supply (about 34.7 mV at 1.2 V) remains for the
chip's grid from its pads to these crossings. The straps are 2.2 um wide, so
the kit's rule on TopMetal2 lines wider than 5 um (TM2.bR) does not bind them.
A crossing that the chip leaves out moves the drop, which
then holds only after a new ir check with the chip's own feed points.

The block draws nothing on TopMetal2, which belongs to the chip. Signals use
Metal1 to Metal5.

Clock and reset
---------------

``clk`` enters on the south edge 30 um from the south-west corner. A trunk of
buffers on Metal4 and Metal5 takes it to the centre of the logic band, and a
tree from there reaches the registers. The ten SRAMs' clock pins are fed from
the trunk by branches of their own, about 0.85 ns ahead of their read
registers, because the SRAMs' read takes 7.84 ns of the 8.0 ns period with
derates. The mean clock arrival at the port registers is 2.28 ns at the slow
corner, 1.48 ns at the typical and 1.02 ns at the fast one, with a register
skew of 0.15 ns (release runs of release 2.1). Clock gates inside the block stop idle registers, and their subtrees
are balanced with the rest of the tree. Every port budget counts
from that mean, so the chip's clock tree must balance the registers that talk
to the block against it, not against the ``clk`` pin. The Liberty models
carry the insertion as minimum and maximum clock tree paths on ``clk``.

``rst_n`` is asynchronous and may come from anywhere. Its assertion clears the
control registers at once, and its release passes through the block's two-stage
synchronizer. The minimum reset is four cycles of ``clk`` with ``rst_n`` low.
``cin_tready`` and ``pkt_tready`` are low from the assertion until the third
edge after ``rst_n`` is sampled high, and ``cout_tvalid`` stays low and
``cout_tdata`` zero for the first 542 edges after the release. The interface
description gives the block's behaviour in and after reset in full.

The block works in cycles, so the 125 MHz grade behaves exactly as release
1.1 in every cycle. The cancellation pulse's prototype is loaded by a
prototype packet, and the specification (Prototype derivation) computes its
table for a sample rate of 112 MHz, 413.54 samples to a GMSK symbol. A chip
that runs the composite at 125 MHz, 461.54 samples to a symbol, loads a table
computed for that rate by the same derivation.

Test
----

``scan_mode`` and ``scan_en`` must be held low in functional use. In
``scan_mode`` the reset synchronizer is bypassed, so the tester drives
``rst_n`` straight to the flops, every SRAM enable is held low, and the clock
gates are open while ``scan_en`` is high. Shift runs at 25 MHz (40 ns).

======  ================  =================  ======
chain   input             output             flops
======  ================  =================  ======
0       ``scan_in[0]``    ``scan_out[0]``    1,560
1       ``scan_in[1]``    ``scan_out[1]``    1,559
2       ``scan_in[2]``    ``scan_out[2]``    1,559
3       ``scan_in[3]``    ``scan_out[3]``    1,560
4       ``scan_in[4]``    ``scan_out[4]``    1,559
5       ``scan_in[5]``    ``scan_out[5]``    1,559
6       ``scan_in[6]``    ``scan_out[6]``    1,559
7       ``scan_in[7]``    ``scan_out[7]``    1,560
======  ================  =================  ======

Every flop shifts on the rising edge of ``clk`` and passes its data unchanged.
The order of the flops in a chain is that of the scan data connections in
``cfr.v``. The chains hold no lockup latch, and the SRAMs and the 140 spare
flops are not in them. The table gives release 2.2's chains.

Metal fill
----------

The block carries fill cells in its rows and no metal fill. Sign-off did not
check metal density. The chip's fill must bring the block's area to the kit's
density rules on every layer from Metal1 to TopMetal2, keeping the spacing
rules to the block's own shapes, which only the block's GDS shows, since the
abstract obstructs the whole block. Over the block, TopMetal2 carries the
chip's supply straps, about 6% of its area, and the rest of its density is
the chip's to make up.

Spare cells
-----------

From release 2.2 the block carries 70 groups of spare cells for a logic fix
made in the metal and via layers alone (specification, Spare cells). Every
spare cell and tie net is named ``spare_gNNN_...``, placed fixed and marked
do-not-touch. Its inputs are held by the group's tie cells and its outputs
are open, so the spares draw leakage only and have no place in the clock
tree, the scan chains or the timing. The runs record Spare map gives every
group's place and nearest unit. The chip needs no action for them, and a fix
that uses them changes the block's GDS, netlist, SPEF and timing models but
not its abstract.

A fix in metal alone is a script of its own on the released routed database,
run in place of the flow's repair stage, which resizes cells, inserts
buffers and places fill again and so cannot serve it:

1. Rebuild the released layout from its commit and compare the GDS's
   SHA-256 with the release manifest's, so that the start database is the
   one whose base layers were taped out.
2. Choose each spare by query of the routed database: the instances whose
   name starts with ``spare_`` and whose master the fix needs, nearest to the
   pins that the fix joins, whose inputs are still on their group's tie net.
   A fix that adds a register takes a spare ``dfrbp_1``, and the group's
   ``dlygate4sd3_1`` where its data would miss hold at the fast corner. A
   constant comes from a tie net with a free load or from a spare gate whose
   output is constant, so that no tie net passes 8 loads. Where the fix sits
   in a path with less setup slack than the detour costs (specification,
   Spare cells), the group's ``buf_4`` drives the return leg.
3. Cut and join the nets in the database alone: disconnect each used input
   from its tie net and connect it to the fix's net, and move the loads that
   the fix changes onto the spare's output. A spare flop's clock goes to a
   leaf net of the ungated register tree, or of a clock gate whose condition
   covers the new register, that has fewer than 8 sinks, and never to an SRAM
   clock branch; its reset goes to a reset net with a free load. The spare
   map names the nearest of each for every group. Every cell, tie cell and
   fill cell stays where it is. No placement, repair, buffering or fill
   command runs.
4. Route the touched nets again: start an incremental global route, destroy
   the wires of every net that was cut or joined, end the incremental route
   and run the detailed router on the result.
5. Mend an antenna by taking the wire up a layer near the gate that it
   charges, never by a diode, which would be a new cell in the base layers.
6. Stream the GDS again and write the netlist, SPEF and timing models.

The fix is judged by sign-off with a configuration of its own that has a
``[frozen]`` table: the start is the released routed database, and it keeps
the base layers (the same cells in the same places, fill cells included),
the pins and the outline. Setup and hold in every mode and corner then
include the hold of a spare flop's input at the fast corner and the skew of
its new leaf, and DRC and LVS must pass. The project's equivalence check
compares the fixed netlist with the fixed RTL and the scan shift simulation
must still pass. The fix's release lists the spares that it uses with their
new connections. The spare map, the clock insertion check and the floorplan
check must then be given that list, so that they judge those spares as cells
of the function and every other spare as unused; they take no such list yet. A spare flop that a fix uses has no scan input, so that register is
outside the chains, and the release notes name it.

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
with ``scan_mode`` held at 0 and ``scan_en`` free, so the scan ports but
``scan_mode`` keep their arcs, and without drivers on the inputs.
``scan_mode`` is a static pin with no arc. With it free, as in the models of
releases 1.0 and 1.1, the scan-mode reset bypass gave ``rst_n`` a recovery
check at every flop at the functional period, which no mode of the block
has, and in the chip at 125 MHz that check would read about -0.5 ns. In
functional use ``rst_n`` reaches only the synchronizer's two flops, whose
recovery check the models keep. Their setup and hold arcs include the block's 5% on-chip
variation. Their clock-to-output and clock tree delays do not, so the chip's
own derates apply to them.

Both models rest on the flow's one extraction. Sign-off times the slow corner
with maximum and the fast corner with minimum RC, so a model can differ from
sign-off's figures by that spread, and the fast model's clock-to-output may be
slightly long for the chip's hold checks.

``cfr.sdc`` holds the 125 MHz clock and its uncertainty, the 5% derates,
``scan_en`` and ``scan_mode`` at 0, the port loads and drivers, and the port
budgets. The budgets count from the mean clock arrival at the block's
registers, which the file names as one register's clock pin
(``-reference_pin``), chosen at the slow corner. With ``cfr.v``, ``cfr.spef``
and the kit's Liberty files it times the block alone. The ``shift``
constraints stay in ``constraints/cfr.sdc``.

The abstract closes every layer from Metal1 to TopMetal1 over the whole die,
so a chip router cannot pass over the block below TopMetal2. The pins lie
inside that obstruction at the block's edge, and routers reach them there (see
below).

Placing the views in a chip
---------------------------

``make chip-views`` places the hand-off views in a test chip and checks them as
a chip team would first, from the kit's technology and cell views and the files
in ``build/views/`` alone (``VIEWS_DIR`` names another folder). The block is
placed in R0 with the 20 um halo near the chip's south-west corner, so that
``clk`` faces it. The chip's TopMetal2 straps are laid over the block as given
under Supplies, and each block signal pin is joined to a chip pin of its own
name and routed. Each corner is timed in a session of its own with only that
corner's model loaded. The port budgets of mode ``func`` are set outside the
block, counted from the mean clock arrival at the register that ``cfr.sdc``
names. The figures are compared with the block's own timing from ``cfr.v``,
``cfr.spef`` and ``cfr.sdc`` at the same corner, with ``scan_mode`` alone held
at 0, as the models were written. The block's GDS is placed in a chip GDS at the same
position, and each of the block's 62 TopMetal1 supply straps, as the block's
own GDS draws them, must carry TopVia2 cuts of the chip. ``make
chip-views-fails`` runs the same check on views with three faults: an abstract
with one input pin moved under the obstruction, which must fail in the
floorplan and the route on that pin; the same abstract without one shape of
its ``VDD`` pin, which must fail in the GDS on that strap (the grid item reads
the abstract and cannot see it); and a slow model without the setup arc of
another input, which must fail in the slow timing on that pin. Every other
item must pass. The test chip's netlist, floorplan and constraints are test
inputs in ``tests/cases/``, not a design.

On the views of release 1.0 (commit 4db1eb3, the same layout as the whole
sign-off of commit 10a7b2e), from the release's ``make signoff``:

==============  ===============================================================
item            result
==============  ===============================================================
grid            50 straps, a TopVia2 array at every one of the 1,512 crossings
                with a supply pin of the same net, connectivity check clean on
                ``VDD`` and ``VSS``
route           142 nets, 0 router violations, 0 antenna violations
timing, slow    setup and hold at all 141 signal pins, worst setup +0.399 ns,
                hold +0.481 ns, within 0.149 ns of the block's own timing in
                every port group
timing, fast    worst setup +2.297 ns, hold +0.140 ns, within 0.074 ns
GDS             nothing of the block on TopMetal2 or TopVia2, every TopVia2 cut
                of the chip on the block's TopMetal1
==============  ===============================================================

On the views of release 1.1 (``make eco-views`` and ``make eco-chip-views``)
every item passed again with the same figures, but for slow setup +0.398 ns.
Their abstract is release 1.0's, byte for byte.

The GDS item's check that every supply strap of the block carries cuts came
after the release 1.0 commit. Run on the same views in the project's build (whose
manifest equals the release's), it found all 62 straps joined by the 4,536
cuts.

Inputs read about half the early to late spread of the reference register
(0.13 ns slow, 0.06 ns fast) better in the chip than in the block's own timing.
That timing launches inputs at the register's late arrival for setup and its
early arrival for hold, whereas the chip counts from the mean. The models keep
the scan-mode reset bypass, so ``rst_n`` has a recovery check at every flop,
which gives the worst setup in the chip at the slow corner. Sign-off, with
``scan_mode`` held at 0, times ``rst_n`` to the synchronizer alone. The
chip's routers end their wires on the signal pins inside the obstruction.

What was checked, and by which run
----------------------------------

==========================================  ==================================================
view or fact                                run
==========================================  ==================================================
layout, DRC (862 rules), LVS, timing,       whole sign-off of commit 10a7b2e (runs record of
IR drop at the feed points, power           the whole sign-off); ``make signoff`` and
                                            ``signoff run --release`` of release 1.0,
                                            commit 4db1eb3 (runs record of release 1.0);
                                            for release 1.1, ``make signoff`` and
                                            ``signoff run --release`` of commit c6a721f
                                            (runs record of release 1.1); for
                                            release 2.2, the same two runs of its
                                            release commit (runs record Release 2.2)
the views' sizes and SHA-256 sums           ``make views`` of release 1.0 and ``make
                                            eco-views`` of release 1.1 (release notes)
``cfr.gds`` layers, nothing on TopMetal2    ``make gds-layers`` and ``make chip-views``
``cfr.lef``, ``cfr_slow.lib``,              ``make views`` (sizes, pins, arcs) and
``cfr_fast.lib``, supply crossings          ``make chip-views`` (placed in a test chip)
``cfr.v`` against the RTL                   ``make equiv``, and sign-off's equiv and rtl
scan chains in ``cfr.v``                    ``make scan-shift``
clock insertion and register skew           ``make clock-insertion``
spare cells unchanged, their ties, and the  ``make spare-map``
distance from each register to a group
==========================================  ==================================================

Not checked: the SRAM macros' insides, which are black boxes in DRC and LVS;
metal density; dynamic IR drop and current density; the views in a chip with
its own cells, clock tree, DRC or LVS; the test chip's timing with a real chip
clock tree, since its pins drive the block directly.

