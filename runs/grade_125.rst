Closure at 125 MHz
==================

The runs below took the grade from the measurement at 8.0 ns (runs record
Measurement at 8.0 ns) to a routed layout that meets timing. Each was a full
flow from synthesis, in a scratch checkout of the commit named, with the
clock stage of commit 2a43a93 (SRAM clock pins on branches of their own from
the trunk, lead window 0.80 to 0.95 ns). Slacks are the slow corner in mode
``func`` with propagated clocks, grouped by ``scripts/failing_groups.tcl``
and ``.py`` on the global-route database with wires estimated from the
placement, or the flow's own summary where named.

The SRAM clock
--------------

The first change was the clock, since the SRAM reads missed by 0.50 ns and
no other group came near that. Clocking the read registers still later, as
release 1.1 did for its 0.25 ns of lead, would have broken the 0.6 ns skew
limit. Each SRAM's clock pins now leave the tree after it is built and are
driven from the trunk by a branch of ``sg13g2_buf_16`` repeaters, with a
delay cell and a driver at the pins picked from a list for a lead nearest
0.875 ns. On the measurement's placement the routed leads were 0.83 to
0.90 ns and the SRAM read setup +0.22 ns at worst, the register skew 0.109 ns,
and the SRAM inputs kept at least +2.07 ns (the rebuild's write bus). The read
slack came out 0.61 ns below the lead, not 0.75 ns as measured with the read
registers behind delay cells.

Three attempts on the RTL
-------------------------

=====================================  ============  ============  ============
group, worst slack (ns)                measurement,  split and     detector
                                       at the tree   detector      steps alone
                                                     steps, GR     (0822117), GR
=====================================  ============  ============  ============
pulse buffer k, SRAM read              -0.499        +0.259        +0.254
delay line, SRAM read                  -0.472        +0.258        +0.302
pulse buffer k to generator k          -0.186        +0.231        +0.199
peak detector                          -0.048        +0.417        +0.443
rebuild engine                         -0.013        +0.241        +0.296
generator k to generator k             +0.044        +0.189        +0.237
scaler                                 +0.161        +0.262        +0.287
packet port to rebuild engine          +0.177        +0.500        +0.299
starting utilization                   56.24%        60.42%        56.01%
flow's setup at global route           stopped       +0.236        +0.232
=====================================  ============  ============  ============

The plan first gave the detector a root stage and each generator a
partial-product stage, both taken out of the transport toward the east edge.
The detector's stage was dropped before layout: it moves the pulse buffer's
first read one edge later, and the locked bench's ``generators`` run, which
raises ``scan_mode`` in mid-traffic while the SRAM enables are held, then
sees a different word at ``cout_tdata`` from edge 5,074 on. The detector's 16
root steps were shared out anew over its stages instead (seven narrow steps
in the first, then three, three and two), which took its group from -0.048 to
+0.417 ns with no port moved.

With the generator split and the new root steps, global route met at
+0.236 ns. The split's own stages filled up again in synthesis, which spends
spare time on smaller cells: its complex sum stage (``out_q``) became the
worst path at +0.189 ns. It added 1,552 registers and took the starting
utilization from 56.0% to 60.4%. Without it, with the new root steps alone,
global route met at +0.232 ns, so the split was taken out again (review row
DR-35), and the RTL of commit 0822117 is the grade's RTL freeze.

That run went on to detailed routing and the routed repair::

    route: 0 router violations, 0 antenna violations
    route: slow setup WNS 0.113 ns TNS 0.00 ns, hold WNS 0.301 ns TNS 0.00 ns
    eco: slow setup WNS 0.202 ns TNS 0.00 ns, hold WNS 0.302 ns TNS 0.00 ns
    eco: fast setup WNS 1.628 ns TNS 0.00 ns, hold WNS 0.074 ns TNS 0.00 ns

and sign-off's layout and timing checks passed on it (12 checks: setup
+0.256 ns, hold +0.091 ns, 54,066 timed end points, 4.11 m of wire).

Generator regions and output registers
--------------------------------------

Each generator's cells, found as its registers and the gates whose every load
ends in them, were held in a region at its buffer's pins (a block centred on
the pins, at a density of 0.65, with a 40 um channel kept free in front of the
buffer's clock pins for its branch). The generators then lay 112 to 179 um
from their read registers, centre to centre, against 239 to 1,595 um without
regions. On the RTL of commit 0822117 with the flow of commit 61a9b55, at two
placement seeds:

=============================  ==========  ==========  ==========  ==========
group, worst slack (ns)        no region,  no region,  regions,    regions,
                               seed 1      seed 2      seed 1      seed 2
=============================  ==========  ==========  ==========  ==========
pulse buffer k to generator k  +0.233      +0.236      -0.617      +0.133
generator k to generator k     +0.255      +0.281      -0.539      +0.050
scaler                         +0.270      +0.290      -0.452      +0.205
flow's setup at the tree       +0.141      +0.247      -2.022      +0.037
flow's setup at global route   +0.232      +0.242      -2.061      +0.064
=============================  ==========  ==========  ==========  ==========

The groups are limited by the multiply's 30 to 38 levels, not by the wire.
A strip along the whole pin edge let placement spread each multiplier, and its
read data then fanned out through chains of small buffers (about 2 ns). The
tool's region types all acted as fences, and a looser fence left the rest of
the band 4,809 sites short. Seed 1 with regions also stopped on ``rst_n``
through the scan-mode bypass in the layout mode, to reset flops at the east
edge. The regions were left out. The placement seed stays 1; the second seed
was run only to see how far a region moved the result.

The output registers at their pins and the transport spread between them and
the reduction were kept. They took the composite outputs' setup slack from
+1.30 to +2.39 ns and their hold from +0.98 to +0.30 ns in those runs. The
layout mode no longer times ``rst_n``'s setup paths, which are the bypass's
(timed in scan shift at 25 MHz) and the synchronizer's (timed in mode
``func``), nor anything from ``scan_mode``.

Whole sign-off of the scratch build
-----------------------------------

The scratch build of commit 1e05a93 (the RTL freeze, the SRAM clock, no
output registers at their pins yet) was judged by the whole sign-off with
``--record`` into its own copy of ``runs/signoff.csv``. Its 26 checks before
DRC all passed (``lock``, ``frozen`` and ``rebuilt`` not applicable), among
them ``gatesim``, ``equiv``, ``rtl``, ``ir``, ``lvs`` and ``mutants``. Its
``rtl`` check left 1,376 of 40,372 compare points to 20,000 random cycles.
The run was stopped in DRC, after 2 h 7 min, with one deck of the kit's extra
rules still running, to give the machine to the release runs of the same
design. It signs nothing off.

Hold cells
----------

On the grade's routed layout ``make hold-classes`` counts 193 hold cells
(release 1.0: 4,665 before its hold repair was taken to its causes and 778
after). The read registers are no longer clocked late, so the links into them
need no delay::

    class                   cells  delay  ends    skew   hold   need
    SRAM inputs               125     29    74  +0.263 +0.365 -0.079
    scan shift                 56      0    54  -0.146 -0.089 -0.085
    output ports               11      0    11  +0.000 +0.000 -0.074
    input ports                 1      0     1  -1.146 -0.065 -0.069
    hold classes: 193 hold cells

By the median every class would keep its hold slack without its cells. The
125 at the SRAM inputs come from the flow's 0.1 ns of extra hold margin there,
which release 1.1 needed with the SRAM clocks late and which the early SRAM
clocks no longer need. The rest are the repair's own margin. They were left in
for the release and are listed as open.
