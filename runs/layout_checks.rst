Layout checks after the clock fixes
===================================

After the first whole sign-off, the clock trunk's nets were given names apart
from its buffers, and each SRAM's read registers were split into groups, each
behind its own delay cell. The flow was then run from a clean tree at commit
8e42fb7 (1 min 24 s from the placed design to GDS), and sign-off's layout and
timing checks were run on it (``make layout-signoff``: placement, macros,
grid, routing, antenna, parasitics, slack, constrained, exceptions, sdc,
clocks, electrical). All twelve passed::

    SIGNOFF PARTIAL cfr (not signed off): 12 passed; not run: lock, design, ...

========================================  ====================  ====================
figure                                    first whole sign-off  after the fixes
========================================  ====================  ====================
setup slack, ``func``, slow               +0.343 ns             +0.324 ns
hold slack, fast (both modes)             +0.087 ns             +0.102 ns
mean clock arrival, slow                  1.852 ns              2.063 ns
clock skew                                0.539 ns              0.497 ns
clock slew at registers, typical          205.8 ps (fail)       100.3 ps
port skew                                 0.473 ns              0.360 ns
trunk nets with parasitics                0 of 6 (fail)         6 of 6
placed cells                              113,166               112,161
router violations                         0                     0
========================================  ====================  ====================

The equivalence of the routed netlist to the RTL (``make equiv``, 91 s), the
scan shift through all eight chains (``make scan-shift``) and the four-state
reset run passed on the same layout, and each failed on its bad input. DRC,
LVS, power and IR drop were not run on this layout.
