Spare cells
===========

Release 2.2 is release 2.1 (commit 7a67aae) with spare cells for fixes in
metal alone (specification, Spare cells), and with sign-off reading the kit's
own standard-cell Liberty. The RTL did not change. Each run below is a build
of the project's flow in the work tree, at 8 threads, and each sign-off figure
is ``signoff run signoff/cfr125.toml`` with ``--only`` and its own ``--out``.

Spare stage
-----------

The spare stage (``flow/spares.tcl``, sourced by the floorplan after the scan
swap) places every group on two free rows nearest a grid point, and then one
at each of the 11 anchors of ``flow/spare_anchors.txt``.

=========================  ==============  ======  ==========  ===========  ==================  ===============
run                        grid, search    groups  spare area  utilization  farthest register   result
=========================  ==============  ======  ==========  ===========  ==================  ===============
first floorplan            275 x 220 um,   69      20,407 um2  56.88%       358 um              stopped at the
                           100 um                                                               clock tree
release 2.2 layout         300 x 220 um,   70      20,702 um2  56.89%       184 um              routed, signed
                           150 um                                                               off
=========================  ==============  ======  ==========  ===========  ==================  ===============

The first grid's end columns stood 267 um inside the core's west and east
edges, and its search of 100 um found no rows for the point beside pulse
buffer 3. The spare map on its placed layout found 559 registers more than
170 um from a group, the farthest the delay line's ``valid_shift[440]`` at
(2,993, 1,727) um in the rows east of pulse buffer 3, and others along the
east edge and beside the delay line. The run was stopped at the clock tree.
A pitch of 300 um puts the end columns 155 um inside the edges, and a search
of 150 um gives the point beside pulse buffer 3 a group in the rows east of
it (``spare_g058`` at 2,937.6, 1,716.1 um), so every point of the band is
within 186 um of a grid point. The spare map measured 184 um, against its
limit of 200 um.

The release 2.2 layout through the flow, against release 2.1's clean build
(the flow's own figures, slow corner unless named):

=====================================  ==================  ==================
stage                                  release 2.1         release 2.2
=====================================  ==================  ==================
placed WNS, TNS                        -0.40, -114.38 ns   -0.40, -114.36 ns
tie nets repaired after placement      2,385               2,385
global route setup, fast hold          +0.250, +0.036 ns   +0.243, +0.042 ns
detailed route setup                   +0.100 ns           -0.002 ns
routed repair setup, fast hold         +0.203, +0.044 ns   +0.200, +0.056 ns
=====================================  ==================  ==================

The repair after placement found as many tie nets to split as in release 2.1,
so it left the 350 do-not-touch tie nets alone, and the spare map found every
spare of the floorplan in the routed layout with the same master, place and
orientation, every spare input on a tie net of its own group, no tie net over
8 loads and no spare output on a net. The detailed route's -0.002 ns was
mended by the routed repair.

The groups take sites beside the long paths from the pulse buffers' read
registers to their generators, which the placer could otherwise have used.
The worst-paths record made again shows that they did not lengthen them: the
group pulse buffer k to generator k now follows the worst at +0.205 ns over
832 um, its longest wire 88 um, where release 2.1's record gave +0.204 ns over
1,260 um and a wire of 852 um. The worst setup group is now generator k to
generator k at +0.200 ns, the multiply's logic depth.

The project's checks on the layout: the floorplan check (56.89%, of which 0.72
points spares; eight chains of 1,559 and 1,560 flops with the 140 spare flops
left out), the clock insertion check (insertion 1.165 to 2.451 ns, register
skew 0.133 ns, SRAM leads 0.851 to 0.910 ns, the 140 spare clock pins tied),
the scan shift simulation (12,475 flops on eight chains), the equivalence
check of the layout netlist, and the views and their chip test all passed.
Sign-off's structure, crossings, placement and antenna checks passed with the
spares and needed no allowance.

Library change
--------------

Sign-off read the flow platform's copy of the standard-cell Liberty
(revision 0.1.3) at every corner until release 2.1, while synthesis, the
layout, its hold repair and the timing models read the kit's own (revision
0.1.4). signoff/cfr125.toml now gives each corner the kit's Liberty, and the
kit's own cell GDS (the same file as the platform's) and CDL netlist (which
differs from the platform's in device names and order) for DRC and LVS.
Release 2.1's layout (its clean build of commit 7a67aae) was judged again
with the kit's Liberty (``--only corners,slack,clocks,power,ir,electrical,
constrained``, all passed), and the release 2.2 layout with it
(``--only slack,power,ir,clocks,electrical``, all passed):

==============================  ==============  ==============  ==============
figure                          2.1, rev 0.1.3  2.1, rev 0.1.4  2.2, rev 0.1.4
==============================  ==============  ==============  ==============
setup ``func`` slow             +0.329 ns       +0.065 ns       +0.097 ns
setup ``func`` typical          +1.842 ns       +1.792 ns       +1.694 ns
setup ``func`` fast             +2.219 ns       +2.178 ns       +2.090 ns
setup ``shift`` slow            +23.085 ns      +22.990 ns      +22.057 ns
setup ``shift`` typical         +25.694 ns      +25.625 ns      +25.026 ns
setup ``shift`` fast            +27.159 ns      +27.102 ns      +26.717 ns
hold ``func`` slow              +0.232 ns       +0.188 ns       +0.169 ns
hold ``func`` typical           +0.140 ns       +0.090 ns       +0.097 ns
hold ``func`` fast              +0.050 ns       +0.026 ns       +0.040 ns
hold ``shift`` slow             +0.255 ns       +0.188 ns       +0.169 ns
hold ``shift`` typical          +0.140 ns       +0.090 ns       +0.102 ns
hold ``shift`` fast             +0.050 ns       +0.026 ns       +0.044 ns
power on the workload           74.110 mW       75.044 mW       75.064 mW
IR drop VDD, VSS                0.068%, 0.097%  0.071%, 0.099%  0.069%, 0.111%
register skew                   0.149 ns        0.149 ns        0.132 ns
clock slew                      84.7 ps         87.5 ps         89.4 ps
port skew                       0.077 ns        0.078 ns        0.072 ns
==============================  ==============  ==============  ==============

The kit's Liberty is slower at the slow corner on the binding path (a pulse
buffer's read register through the generator's multiply) by about 0.26 ns,
and gives less hold at the typical and fast corners by 0.02 to 0.05 ns. Its
internal and switching power is higher, so the workload reads 0.93 mW more
on the same layout. Every figure still meets its limit, and the release 2.2
layout, which the flow built and repaired on the same Liberty, reads better
than release 2.1's on it at the slow-corner setup and the fast-corner hold.
The flow's own setup after its last repair (+0.200 ns) is 0.10 ns better than
sign-off's, which applies 5% derates to the extracted wires of its own
extraction; with the older Liberty that difference was hidden.

The spares add 20,702 um2 of cells that only leak (0.028 mW of leakage in
all, against 0.0276 mW for release 2.1 on the same Liberty), and the rest of
the 0.02 mW between the two layouts on the kit's Liberty comes from the new
placement.
