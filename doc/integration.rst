Almada-CFR integration notes
============================

The block is a hard macro of 3,040 um by 1,900 um with one clock, ``clk``,
and one supply pair, ``VDD`` and ``VSS`` (1.2 V). Its ports and their edges
are given in the interface description, and its floorplan in the
specification.

Supplies
--------

The block's supply pins are its TopMetal1 straps: 6 um wide, running
north-south across the whole core at a pitch of 100 um. The chip must connect every strap, from TopMetal2 straps running
east-west across the block. The block's static IR drop (0.07% on ``VDD`` and
0.04% on ``VSS`` at the workload's power) was measured with every strap fed
along its length, so it holds only with every strap connected. The chip's own
drop adds to it, and the specification's 3% is shared between the two levels.

The block draws nothing on TopMetal2, which belongs to the chip. Signals use
Metal1 to Metal5.

Clock and reset
---------------

``clk`` enters on the south edge 30 um from the south-west corner, beside the
chip's clock generator. The mean clock arrival inside the block is about
1.9 to 2.1 ns at the slow corner, and every port budget is measured from that
mean arrival. ``rst_n`` is asynchronous and may come from anywhere; the block
synchronizes its release.

Test
----

``scan_mode`` and ``scan_en`` must be held low in functional use. The eight
scan chains run from ``scan_in[i]`` to ``scan_out[i]`` on the south edge.
