Power recovery
==============

Release 2.0 (commit 2398611) drew 87.499 mW at the typical corner on the
whole workload run, against the 78.0 mW that the 125 MHz grade may draw
(runs record Power of release 2.0). The power plan in the specification (Power
at 125 MHz) gates 1,808 registers that are idle in most cycles through 19 new
clock gates. Each figure below is sign-off's power check (``signoff run
signoff/cfr125.toml --only power`` with its own ``--out``) on a routed layout
of the project's build, read through ``scripts/power_record.py``.

Attempts
--------

=====================  =======  =================================  ==========  ==========  ==========
layout                 RTL      flow                               power (mW)  setup (ns)  hold cells
=====================  =======  =================================  ==========  ==========  ==========
release 2.0            2398611  release 2.0's                      87.499      +0.232      193
first gated layout     361b7be  gates at their registers, 0.1 ns   74.168      +0.201      not counted
                                SRAM hold margin (0eaea1a)
release 2.1 candidate  361b7be  0.05 ns SRAM hold margin           74.120      +0.319      277
                                (4345a3c)
release 2.1            361b7be  hold repaired only where it        74.110      +0.329      55
                                misses (2fa72c7)
=====================  =======  =================================  ==========  ==========  ==========

Setup is the flow's own figure after its last repair for the first gated
layout, and sign-off's slow-corner figure for the others (layout checks for
the candidate, the release run for release 2.1).
The first gated layout met the limit with 3.8 mW to spare, so the reserve of
the plan (the scaler's reciprocal stages behind a token of rising magnitudes)
was not built, and no second power idea was needed. The change between the
first two gated layouts is the hold repair at the SRAM inputs alone, and
release 2.1 then left out the repair's padding (Hold cells by class).

Where the power went
--------------------

From the power record of release 2.1 against release 2.0 (runs record Power
of release 2.1, both from ``signoff run --release``), in mW:

=========================  ======  ======  =======
group                      before  after   change
=========================  ======  ======  =======
payload registers          3.604   0.119   -3.485
settings pipes             1.903   0.008   -1.895
scaler decision stages     3.104   0.251   -2.855
reduction inputs, 8 gates  2.310   0.858   -1.452
read registers, 8 gates    2.004   0.770   -1.234
=========================  ======  ======  =======

These groups save 10.9 mW, with their flops and leaf buffers. Of the rest of
the 13.4 mW, 2.1 mW is logic and data buffers that stopped switching behind
the closed gates, most of it in the scaler, whose unit falls by 4.28 mW
against 2.86 mW for its gated flops. The 19 new gate cells draw 0.05 mW. The
plan expected 11.2 mW.

Hold at the SRAM inputs
-----------------------

``make sram-input-hold`` times every SRAM input with a hold check at the fast
corner twice: with the global route estimate on which the flow repairs hold,
and on the routed layout with sign-off's fast extraction. On release 2.0's
layout the estimate overstated the slack by at most +0.377 ns (median
+0.061 ns), mostly as data wire delay, since sign-off's extraction carries
less capacitance. The SRAMs' slew-dependent hold time added a median of only
+0.006 ns. The margin that a pin needs is the overstatement beyond the slack
that it has without hold cells in the repair's view: +0.046 ns at
``g_gen[7].u_pulse_buffer.u_macro/A_DIN[9]``. Every one of release 2.0's 125
hold cells at SRAM inputs came from the 0.1 ns margin, and 13 of those pins
would have missed 0.05 ns on the routed layout without them. The margin is
now 0.05 ns.

On the candidate's layout, with sign-off's extraction from its layout checks::

    pins timed: 532 SRAM inputs with a hold check, fast corner
    hold cells on their paths: 90 at global route, 91 routed (5 delay cells), on 40 pins
    worst slack: +0.121 ns at global route, +0.081 ns routed with sign-off's extraction
      margin needed: +0.033 ns at u_delay_line.u_sram.u_macro/A_DIN[12], 1 pins whose overstatement exceeds their slack without hold cells

Sign-off's timing reads an older standard cell library than the flow, which
gives every SRAM input 0.013 to 0.066 ns more hold slack. The margin is set on
the flow's library, which is the stricter.

Hold cells by class
-------------------

From ``make hold-classes`` on the candidate of commit 4345a3c::

    class                   cells  delay  ends    skew   hold   need
    scan shift                102      0   100  -0.160 -0.089 -0.073
    SRAM inputs                91      5    40  +0.276 +0.369 -0.050
    output ports               37      0    33  +0.000 +0.000 -0.058
    input ports                32      1    15  -1.115 -0.092 -0.050
    register to register       15      0    15  -0.178 -0.094 -0.059
    hold classes: 277 hold cells

The SRAM inputs fell from 125 to 91 cells, but the other classes grew from 68
to 186, and by the median every class would keep its hold slack without its
cells. The global route stage's log gave the cause: the repair found no hold
violation there and still inserted 225 cells, because at a hold margin of
zero the layout tool also pads every endpoint that meets hold narrowly (260
of them; the tools notes quote the message). The specification's 0.05 ns
uncertainty, and the 0.05 ns at the SRAM inputs, are the margin that the
design asks for, so the repair's hold margin is now just below zero
(``hold_repair_margin`` of -0.001 ns in the flow's settings) and only
endpoints that miss are repaired. The same layout rebuilt that way (scratch
build of commit 155550b's flow)::

    class                   cells  delay  ends    skew   hold   need
    SRAM inputs                34      4    24  +0.255 +0.370 -0.036
    input ports                21      0    18  -1.114 -0.092 -0.055
    hold classes: 55 hold cells

Sign-off's timing checks on it gave hold +0.0495 ns at the fast corner (a
scan link, ``u_delay_line.valid_shift[109]`` to a rebuild register's
``SCD``) and setup +0.329 ns at the slow corner. At the SRAM inputs the
margin needed was +0.035 ns and the worst routed slack +0.061 ns with
sign-off's extraction. The 21 cells at the input ports mend real misses at the
tree (``cin_data_pin[26]`` at -0.048 ns on the placement's wires).

Clock tree
----------

The 28 clock gates are moved after global placement to the centre of the
registers that they clock (323 um on average), and the tree builder builds a
subtree under each. The clock insertion check on the candidate::

    PASS insertion: 1.173 to 2.439 ns over 12522 sinks (limit 3.0 ns)
    PASS register skew: 0.144 ns over 12475 register clock pins (limit 0.6 ns)
    PASS SRAM leads measured: 10 SRAMs, lead 0.887 to 0.930 ns, 10 within the flow's 0.8 to 0.95 ns

Not done
--------

The shadow-register check of DR-43 was not built. The open-cycle check proves
that each gate opens exactly under its condition, and the conditions'
sufficiency rests on the bench runs and on the comparison with release 2.0.
