Release 1.1 change
==================

Release 1.1 sends ``cout_tdata`` as zero in every slot with ``cout_tvalid``
low. The composite output registers load ``result_valid ? result_data : 0``
(``eco/rtl.patch``), and the change is made by ``flow/eco_zero_invalid.tcl``
(``make eco-layout``) on release 1.0's routed database, whose DEF has the
SHA-256 1c3899d63a8d... of release 1.0. The specification's section Release
1.1 change holds the plan, and the design review's section Release 1.1 change
review (DR-25 to DR-34) its review. The figures below are from the stage at
commit 8913d5e, which is the layout of release 1.1, and from sign-off's layout
checks on it.

Cells added
-----------

All 39 cells went into sites that fill cells had held. No cell of release 1.0
moved, and the stage checks that before it routes. The distance is from the
new cell's origin to its register's (or, for the trunk, the valid source's).

.. list-table::
   :header-rows: 1

   * - cells
     - master
     - place
     - distance
   * - ``cout_zero_gate_K`` (32)
     - ``sg13g2_and2_1``
     - beside each data register, 17 in the register's row and 15 in the next
     - 2.40 to 7.62 um
   * - ``cout_valid_trunk``
     - ``sg13g2_buf_4``
     - (1,609.44, 903.42) um, one row above ``u_reduction.output_valid[3]``
     - 3.78 um
   * - ``cout_valid_branch_0`` to ``5``
     - ``sg13g2_buf_2``
     - at the centres of the six groups, x = 1,523.52 to 2,442.24 um
     - n/a

The close picture (``make eco-picture``, ``eco_output_registers.png`` beside
this record) shows the 17 registers between x = 1,855 and 1,975 um in one
colour and the new cells beside them in another, with fill hidden.

.. image:: eco_output_registers.png
   :width: 600
   :alt: composite output registers and the new AND gates and buffers beside them

Nets
----

The stage routed 72 nets again, as planned: the 32 nets at the registers' D
pins, which lost that pin to the gates, the valid source's net, and 39 new nets.
The detailed router reworked 15 more to clear the shorts of its first pass
(``build/eco/reports/eco_rerouted.rpt``). Three of them are clock nets
(``clknet_leaf_442_clock_tap``, ``clknet_leaf_443_clock_tap`` and
``clknet_4_1_0__000733_``), and the rest are scan enable, reset and data nets in
the same rows. Sign-off's frozen check counted 87 nets rerouted, the same
figure. The clock latency of the stage's summary stayed at 1.996 to 2.455 ns
at the slow corner and 0.912 to 1.114 ns at the fast one, as in release 1.0.

Trunk spacing
-------------

The first layout after the review gave ``cout_tdata[25]`` 259 ps more
clock-to-output at the slow corner (3.076 to 3.335 ns in the timing model).
Its Q net runs on Metal5 from the register to the east edge at y = 675.36 um,
and the trunk took the next track, y = 675.78 um, for 457 um, which raised the
Q net from 0.103 to 0.152 pF. A non-default rule with three times the spacing
on the trunk and the branches keeps other wires off the next track. These
layouts were made in scratch folders from the same stage, each judged by the
timing models' first table entries and by the nets with new wires:

=========================================  ===================  =============  ===================
spacing rule                               largest change of a  outputs that   nets reworked by
                                           clock-to-output,     moved 1 ps or  the router
                                           slow / fast          more (slow)
=========================================  ===================  =============  ===================
none                                       +259 / +105 ps       15             11
three times, trunk                         +64 / +27 ps         18             17
five times, trunk                          +61 / +25 ps         26             25
three times, trunk and branches (kept)     +26 / +11 ps         18             15
=========================================  ===================  =============  ===================

The largest change that is left is again ``cout_tdata[25]`` (3.076 to 3.101
ns at the slow corner, 1.384 to 1.394 ns at the fast one).

Timing
------

The stage reads its own extraction at both corners in the layout mode before
and after the change. The worst of the 33 touched end points (the 32 data
registers' and ``cout_tvalid``'s D pins):

=============  ================================  ================================
check          release 1.0                       release 1.1
=============  ================================  ================================
setup, slow    +7.540 ns, ``cout_tdata[15]``     +6.916 ns, ``cout_tdata[30]``
hold, slow     +0.411 ns, ``cout_tdata[6]``      +0.518 ns, ``cout_tdata[26]``
setup, fast    +8.214 ns, ``cout_tdata[15]``     +7.931 ns, ``cout_tdata[1]``
hold, fast     +0.119 ns, ``cout_tdata[6]``      +0.164 ns, ``cout_tdata[26]``
=============  ================================  ================================

Over every one of the 39,789 end points, 262 lost more than 1 ps of setup at
the slow corner (at most 0.964 ns, at ``cout_tdata[0]``'s D, which gained the
gate and the valid branch) and 223 lost more than 1 ps of hold (at most 0.044
ns, at ``cout_tdata[30]``'s scan input, which shares a rerouted data net). At
the fast corner 101 lost setup (at most 0.420 ns) and 73 lost hold (at most
0.016 ns, the same pin). None ended below the margins, so the stage made no
repair. Its whole-block figures are those of release 1.0: slow setup +0.203
ns, fast hold +0.042 ns in the flow's own extraction.

Frozen figures
--------------

Sign-off's layout checks on the change (``make eco-layout-signoff``) passed
all 13 groups, with the frozen check against release 1.0's DEF keeping ports,
pins, pin order, outline, clock tree and placement:

=================  =========  ==========
figure             measured   goal
=================  =========  ==========
``cells_added``    39         39
``cells_removed``  0          at most 0
``cells_moved``    0          at most 0
``cells_resized``  0          none set
``nets_rerouted``  87         at most 100
=================  =========  ==========

A run of sign-off's bench, size, placement, slack, exceptions, power and
routing checks with ``--record`` on the same layout wrote release 1.1's rows
of ``signoff.csv``: 97,804 synthesized cells, 4.2806 m of wire, 78.18 mW and
the same slacks as release 1.0 (setup +0.319 ns at the slow corner, hold
+0.049 ns at the fast one).

Fill cells are not compared by the check. 140 fill cells of release 1.0 gave
way or were cut anew, and 136 fill cells stand in the same rows now.

Runs that failed
----------------

The first layout named each new net after the cell that drives it. Sign-off's
netlist reader refuses a net and a cell of one name (``Cannot add cell
\cout_valid_branch_0 because a signal with the same name was already
created``), so its frozen check stopped and its extraction missed the seven
valid nets. The nets were renamed (``cout_valid_to_branches``,
``cout_valid_to_gates_G``).

The second layout, before the review was applied, carried the goal of at most
72 nets and an exception for fill cells. Sign-off failed the frozen check
because the exception matched no change, and counted 83 nets rerouted, over
that goal, which is review row DR-25. The goal now allows the router's
rework, and the exception is gone.

Views
-----

``make eco-views`` writes release 1.1's views to ``build/eco/views``. The
abstract equals release 1.0's byte for byte. The timing models change in the
output arcs above and in the last digits of others. The constraints change in
every port delay line, because their reference pin, the register nearest the
mean clock arrival, moved from ``u_rebuild.g_lane[2].u_lane.g_step[8].y[20]``
to ``y[21]`` of the same stage once the clock nets were extracted again with
their new neighbours. ``make eco-chip-views`` passed on these views: floorplan,
1,512 of 1,512 supply crossings, 142 nets routed with 0 router and 0 antenna
violations, slow timing +0.398 ns setup and +0.481 ns hold, fast +2.297 ns and
+0.140 ns, and the GDS check.

Not checked here
----------------

The stage's timing comparison uses the flow's single extraction, read at both
corners, and the layout mode. Sign-off's own figures for the change, its
whole run and the release run are in the runs record Release 1.1.
