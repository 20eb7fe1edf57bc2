Route
=====

The flow's own figures for the layout taken to GDS, on RTL 412e9c9 with ``NUM_GEN`` = 8 and the die
of 3,040 x 1,900 um. Global routing takes Metal2 to Metal5 with 0.3 of their
capacity held back, on tracks of 0.48 um in x and 0.42 um in y, and repair
follows on its wires at both corners with a hold margin of 0.1 ns. Fill cells
(no decap) go in before detailed routing. The flow's own timing reads the SDC
in the layout mode, with parasitics estimated from the placement up to the
tree, from the global routes at the global route, and extracted with the kit's
rules after detailed routing.

==================  =========  ========  ==========  =========  ========  ======  ========
stage               slow WNS   slow TNS  slow hold   fast hold  overflow  DRC     antennas
==================  =========  ========  ==========  =========  ========  ======  ========
clock tree          +0.479     0.00      +0.200      +0.100     n/a       n/a     n/a
global route        +0.360     0.00      +0.239      +0.100     0         n/a     4 diodes
detailed route      +0.086     0.00      +0.263      +0.087     0         0       0
==================  =========  ========  ==========  =========  ========  ======  ========

Slacks in ns. The global router reported one gcell edge over its reduced
capacity, with free tracks left, so no edge overflows. The routed layout holds
112,161 cells besides fill (1.735 mm2, 60.1% of the free rows against 56.05%
at the start), of which about 2,000 are clock buffers and 2,700 hold buffers,
and 4.26 m of signal wire.

At the slow corner the clock reaches the registers 1.97 to 2.09 ns after the
port, and the 304 SRAM read registers, late on purpose, up to 2.45 ns
(midway between early and late). Each SRAM's clock pins lead its read
registers by 0.214 to 0.267 ns. The read paths keep 0.466 to 0.632 ns of
setup slack (the prototype store 1.716 ns), and the macros' inputs 0.099 to
0.148 ns of hold slack at the fast corner. The slowest clock edge at a register
is 0.162 ns at the slow corner and 0.108 ns at the typical one.

The worst routed path is in generator 5's complex multiply, 0.27 ns worse than
on the global routes: the coefficient bit ``data_coefficient[22]`` reaches its
partial products through seven ``sg13g2_buf_1`` in series (2.0 ns). It meets
the clock and was left as it is.

Sign-off's judgement of the same layout, and of the one before the fixes of
the trunk's names and the SRAM lead groups, is in the records of the first
whole sign-off and of the layout checks. Its setup slack reads about 0.24 ns
more than the flow's extraction gives, and its fast-corner hold slack
0.015 ns more.
