Clock tree
==========

The clock enters at ``clk`` on the south edge, 30 um from the south-west
corner. The trunk is seven ``sg13g2_buf_16`` spaced evenly along 2,398 um: north
through the clock channel, east under the delay line and north to the tap at
the centre of the band, (1,520, 949) um. Its nets carry a rule of twice the
width and spacing, and every clock net above the leaves routes on Metal4 and
Metal5. At the slow corner the tap's output arrives 0.86 to 0.96 ns after the
port (early and late derates). All runs below are on RTL 412e9c9 with
``NUM_GEN`` = 8, on the floorplan of the die record, with wires estimated from
the placement.

Trees built apart
-----------------

The first tree was built on the tap's net and, as a tree of its own, on the
output of each of the nine clock gates. The tree builder then balances no
gated branch against the rest, and the rebuild engine's 6,186 registers sit
behind their gate's 0.2 ns and a subtree of six levels. The tree builder gave
0.75 to 0.93 ns of latency (0.18 ns of skew) at the tap's 4,047 sinks and 1.06
to 1.11 ns behind the rebuild engine's gate.

At the slow corner the latency ran from 1.47 ns, at SRAM clock pins that the
builder had put on a branch of their own, to 3.11 ns in the rebuild engine:
1.64 ns of spread and over the 3.0 ns insertion limit.

One tree from the port
----------------------

Built once from the port, with the trunk's buffers held (dont_touch), the
tree keeps the trunk, hangs the rebuild engine's gate on the tap and balances
every gated branch with the rest. The latency at the slow corner fell to 1.77 to
2.13 ns with derates. The SRAM clock pins, left in the tree, were then only
0.02 to 0.08 ns ahead of their read registers, against the 0.2 to 0.3 ns that
the specification's read margin needs.

SRAM clock lead
---------------

The SRAM clock pins are now taken off the clock before the tree is built. After
it, each macro's read registers get delay cells on the leaf nets that clock
them, and the macro's clock pins join the nearest of those leaves
(``flow/sram_clock.tcl``). One cell for all of a macro's leaves was too
coarse::

    clock: g_gen\[5\].u_pulse_buffer.u_macro with sg13g2_buf_1, lead 0.188 ns
    clock: g_gen\[5\].u_pulse_buffer.u_macro with sg13g2_buf_2, lead 0.145 ns
    clock: g_gen\[5\].u_pulse_buffer.u_macro with sg13g2_dlygate4sd1_1, lead 0.301 ns

so the step now tries mixes, the slower cell taking over one delay cell at a
time, and keeps the lead nearest 0.25 ns. A delay cell first took every read
register of its leaf, up to eight over 190 um, and gave a clock edge of 206 ps
at the typical corner in the first whole sign-off. Each now drives at most
four registers within 60 um. Every macro came within 0.247 to 0.252 ns.

=============================  =====================  ================  ===============
tree                           slow latency (ns)      SRAM lead (ns)    slow WNS (ns)
=============================  =====================  ================  ===============
trees built apart              1.47 to 3.11           n/a               not repaired
one tree, SRAMs in it          1.77 to 2.13           0.02 to 0.08      not repaired
one tree, SRAM lead step       1.93 to 2.41 (mid)     0.247 to 0.252    +0.479
=============================  =====================  ================  ===============

The last row gives the latency midway between early and late. Without the 304
read registers, which are late on purpose, it runs from 1.93 to 2.05 ns. Hold
repair with a margin of 0.1 ns at both corners added 2,444 buffers. These
figures are on wires estimated from the placement, and the routed ones are in
the route record.
