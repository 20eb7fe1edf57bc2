Almada-CFR release notes
========================

Release 2.2
-----------

Release 2.2 is release 2.1 with spare cells for a logic fix in the metal and
via layers alone, closed again at 125 MHz. The RTL did not change. Every port
behaves as in release 2.1 in every cycle, and the outline, pins and supply
straps are release 2.1's, so the block drops into the chip where release 2.1
sits.

Inside, 70 groups of 22 spare cells (1,540 cells, 350 of them tie cells,
20,702 um2) stand on a grid over the rows and beside the control units
(specification, Spare cells; runs record Spare map). Each is fixed and named
``spare_*``, its inputs are held by tie cells of its group and its outputs are
open. The spare flops are held in reset with their clocks tied low, so they
are not on the clock tree or the scan chains. The integration notes (Spare
cells) give the procedure for a fix. Sign-off now times every corner, and
reads power, with the kit's own standard-cell Liberty (revision 0.1.4), which
synthesis, the layout and the timing models already read, instead of the
flow platform's older copy (revision 0.1.3), and it reads the kit's own cell
GDS and CDL for DRC and LVS (runs record Spare cells, Library change).

Release 2.2 is signed off at commit 305dc82. From a clean checkout of it,
with the lock beside it, ``make signoff`` ended in ``SIGNOFF PASS`` (30 checks,
the kit's extra DRC rules included), and ``signoff run --release`` on the same
build in ``SIGNOFF PASS`` (30 checks) (runs record Release 2.2).

After the release commit the documents changed, the RTL, the layout and the
views did not. The interface description now gives the edges of the status
outputs, the flag events, a clear packet and reset, and states that the
packet port holds one word behind ``pkt_tready``, not two: ``pkt_tready`` is
sampled low from the second edge after a hop set's last word, so only a word
at the edge after it is held (interface description, Packet port, Rebuild
timing, Status and Reset). The integration notes (Supplies) give release
2.2's static drop and the supply budget left for the chip. The bench then
gained a tenth run, ``magnitude``, with peaks whose power sits at a rounding
boundary of the magnitude; it passes on the release's RTL, which did not
change.

Views of release 2.2
~~~~~~~~~~~~~~~~~~~~

``make views`` in the clean checkout of the release commit wrote the views to
``build/views/``:

================  =============  ================================================================
file              bytes          SHA-256
================  =============  ================================================================
``cfr.lef``              89,255  c3d91337f2426f1cb7a98c1e52e09c0e94a3f17518b7f03ac271169990990509
``cfr_slow.lib``        470,451  6cd00a184185b45f83d9c37b3a90b478146a524243f31eee1ee69b81871fd248
``cfr_fast.lib``        471,498  1b8b6344c7a60a53b3cc4e6eb930ce9561dc2074ca619014c79a2d75af3c928f
``cfr.v``            14,641,393  7c2563d14d2ff7def78a4aa229958d9b120c5ed1bda78fc8e2e3a7afcf91247e
``cfr.spef``        153,959,702  e512845879fdf25789f370b91ce05553bd671e56ba5fa2c78d3af7483827e47d
``cfr.sdc``              64,964  9c6d51c2d68450dc60c100340f50e0301f1a6e9366b7b91731eb26119cab4ed7
``cfr.gds``         117,548,410  5a8885a856f1b332371cd5ed7414a900c9e4c98183f9f16ae563647b1ae1467f
================  =============  ================================================================

- ``cfr.lef``: equal to release 2.1's but for the pins' antenna figures
  (``ANTENNA*`` lines), which follow the block's new wires.
- ``cfr_slow.lib`` and ``cfr_fast.lib``: new clock insertion and
  clock-to-output, the same arcs.
- ``cfr.v``, ``cfr.spef`` and ``cfr.gds``: a new layout with the spare cells,
  whose netlist holds the 1,540 spares with open outputs and scan chains of
  1,559 and 1,560 flops.
- ``cfr.sdc``: the same clock and port budgets, with the input delays
  referred to another register's clock pin.

The ports, their behaviour in every cycle, the pins, the outline, the supply
pins and the chip's straps and feed points over the block, the scan ports and
shift at 25 MHz, and the minimum reset did not change.

What the chip must redo: time the block with the new models (mean clock
arrival at the port registers 2.28 ns at the slow corner, 1.47 ns at the
typical and 1.01 ns at the fast one, as in release 2.1 within 0.01 ns), take
75.1 mW into its power budget (release 2.1 reads 75.0 mW on the kit's Liberty
and 74.1 mW on the older one), redo its DRC, LVS and IR drop with the new
GDS, and read the chip's own timing with the kit's Liberty revision 0.1.4 if
it did not already.

Release 2.1
-----------

Release 2.1 is release 2.0 with less power: 74.1 mW on the workload at the
typical corner at 125 MHz, against 87.5 mW, inside the 112 MHz grade's
78.2 mW. Nothing changes at the ports. Every port behaves as in release 2.0 in
every cycle, and the outline, pins and supply straps are release 2.0's, so
the block drops into the chip where release 2.0 sits.

Inside, 19 clock gates stop the registers that are idle in most cycles (the
specification, Power at 125 MHz), and each gate stands at the centre of its
registers with a subtree of its own. The hold repair keeps 0.05 ns of margin
at the SRAM inputs instead of 0.1 ns and pads no endpoint that already meets
hold, so the layout has 55 hold cells instead of 193.

Release 2.1 is signed off at commit 7a67aae. From a clean checkout of it,
with the lock beside it, ``make signoff`` ended in ``SIGNOFF PASS`` (30 checks,
the kit's extra DRC rules included), and ``signoff run --release`` on the same
build in ``SIGNOFF PASS`` (30 checks) (runs record Release 2.1).

Views of release 2.1
~~~~~~~~~~~~~~~~~~~~

``make views`` writes the views to ``build/views/``:

================  =============  ================================================================
file              bytes          SHA-256
================  =============  ================================================================
``cfr.lef``              88,957  c015b8b0887e69998c4e98f9cbcd6b738c6d318aac0822d0c29c2724c5007d0b
``cfr_slow.lib``        471,130  65fc97cd79ea3fbb5335cc57b1c9a88f803e3f3928fb6fa04d0fd91fa930269d
``cfr_fast.lib``        471,648  4b7094eef7adb9a2e979b355223a0a4f4dea9938fa923253f992a3ed43d9f0d6
``cfr.v``            14,447,920  e8af6399afee625abeee8665ce796ef9daae1d91cef5d33b568824ff456472df
``cfr.spef``        152,739,777  f1f0a808efa4ba62060320600e121eee5f77ea241aa72335dd67672df720f788
``cfr.sdc``              62,144  c24c5754c3d440e649eb453ef940e11cc9ad385736b620e0921f234bd88bf145
``cfr.gds``         116,787,132  f4687f7049a8bab8498742eeaf73f2d922fef8edfeb0136e4e390653a8442f4a
================  =============  ================================================================

``make signoff`` in a clean checkout of the release commit wrote them (runs
record Release 2.1).

- ``cfr.lef``: equal to release 2.0's but for the pins' antenna figures
  (``ANTENNA*`` lines), which follow the block's new wires.
- ``cfr_slow.lib`` and ``cfr_fast.lib``: new clock insertion and
  clock-to-output, the same arcs.
- ``cfr.v``, ``cfr.spef`` and ``cfr.gds``: a new layout, with the clock gates,
  14 more flops and scan chains of 1,559 and 1,560 flops.
- ``cfr.sdc``: the same clock and port budgets, counted from the new mean
  clock arrival.

The ports, their behaviour in every cycle, the pins, the outline, the supply
pins and the chip's straps and feed points over the block, the scan ports and
shift at 25 MHz, and the minimum reset did not change.

What the chip must redo: time the block with the new models (mean clock
arrival at the port registers 2.28 ns at the slow corner, 1.48 ns at the
typical and 1.02 ns at the fast one, against 2.19, 1.41 and 0.98 ns), take the
new power into its budget, and redo its DRC, LVS and IR drop with the new GDS.

Power by unit on the workload, typical corner, in mW (runs records Power of
release 2.0 and Power of release 2.1). The other units are the
allocator, the prototype store, the reset synchronizer and the top level,
which holds the clock tree that several units share:

===============  =========  =========
unit                   2.0        2.1
===============  =========  =========
packet port          4.117      0.737
rebuild engine      18.493     18.608
peak detector        8.022      6.431
scaler               8.674      4.400
generators 0-7       9.485      9.326
pulse buffers        8.446      7.769
delay line          17.773     17.837
reduction            6.596      5.159
other units          5.894      3.845
total               87.499     74.110
===============  =========  =========

Release 2.0
-----------

Release 2.0 is the 125 MHz grade of the block: release 1.1 closed at 8.0 ns.
Nothing changes at the ports. Every port behaves as in release 1.1 in every
cycle (latency 542, peak to first tap 31, hop set to armed 1,589 and 1,590,
the flags, ``pkt_tready``, ``cout_tvalid`` and zero data in invalid slots),
and the outline, pin names, places, sizes and layers and the supply straps are
release 1.1's. The block drops into the chip where release 1.1 sits.

Inside, the SRAM clock pins are driven from the clock trunk by branches of
their own, about 0.85 ns ahead of their read registers, because the SRAMs'
read takes 7.84 ns of the 8.0 ns with derates. The peak detector's square root
is shared out anew over its stages, and the composite output registers stand
at their pins. The timing models are written with ``scan_mode`` held at 0
(see What the chip must redo).

Release 2.0 is signed off at commit 2398611. From a
clean checkout of it, ``make signoff`` ended in ``SIGNOFF PASS`` (29 checks,
the kit's extra DRC rules included), and ``signoff run --release`` on the same
build in ``SIGNOFF PASS`` (29 checks) (runs record Release 2.0).

What changed
~~~~~~~~~~~~

``make views`` writes the views to ``build/views/``:

================  =============  ================================================================
file              bytes          SHA-256
================  =============  ================================================================
``cfr.lef``              89,268  6b8a3caeaf36e801bd4e8aa4af7a1a4655c6d2d8b683085247a5a3203f070708
``cfr_slow.lib``        471,310  2b4024fc671bb05f04e4d750e59437dcf6eb8f2238a838bced22b1cdcc2356ee
``cfr_fast.lib``        469,042  8dcc427807d9e031b1ad3cafad6148ae12616cd67d310b2a8078328491e4239e
``cfr.v``            14,519,595  368f65def426e8d8cf8a3cb7c7f3248d4a1f2528d8af394a4201bbe461748f02
``cfr.spef``        151,190,587  e2c4634ea8594f8f851ec263039e715308740ea8704da1e001438020c6fef8df
``cfr.sdc``              64,964  ffdabdf49ae15da2ab08cb3a92cfe01017fa10674f920dbab602f8cdcb616cd8
``cfr.gds``         116,345,128  c0d95c4e11433e95c490770be822b22a10f9eb942a0ec198e19be178f8c32a67
================  =============  ================================================================

A clean checkout of commit 2398611 and the project's build gave these same
sums.

- ``cfr.lef``: equal to release 1.1's but for the pins' antenna figures
  (``ANTENNA*`` lines), which follow the block's new wires. Every line
  without ``ANTENNA`` is release 1.1's, byte for byte.
- ``cfr_slow.lib`` and ``cfr_fast.lib``: new, at 125 MHz. They carry the
  block's new clock insertion and clock-to-output, and no arc on
  ``scan_mode``.
- ``cfr.v``, ``cfr.spef`` and ``cfr.gds``: a new layout (new netlist, scan
  chains of 1,557 and 1,558 flops, new wires).
- ``cfr.sdc``: the 8.0 ns clock, the same port budgets in nanoseconds, and a
  new reference register for the mean clock arrival.

What did not change
~~~~~~~~~~~~~~~~~~~

The ports, their behaviour in every cycle, the pins and the outline, the
supply pins and the chip's TopMetal2 straps and feed points over the block,
the scan ports and shift at 25 MHz, and the minimum reset.

What the chip must redo
~~~~~~~~~~~~~~~~~~~~~~~

- Time the block with the new models at 125 MHz. Their clock insertion
  changed (mean arrival at the registers 2.19 ns at the slow corner and
  0.98 ns at the fast one, against 2.09 and 0.92 ns), so the chip's tree balances the registers that talk to
  the block against the new mean arrival.
- Hold ``scan_mode`` static in functional use, as before. The models no
  longer time ``rst_n`` through the scan-mode bypass at the functional period.
  In scan shift the tester keeps ``rst_n`` within the shift mode's 10 ns
  budget, which the block's own sign-off times.
- Load a prototype table computed for the chip's sample rate (integration
  notes, Clock and reset).
- Redo the chip's DRC, LVS and IR drop with the new GDS. Pin access, the
  floorplan and the supply straps stay as they are.

Main figures
~~~~~~~~~~~~

From the release run (runs record Release 2.0): setup at 8.0 ns +0.232 ns
(slow), +1.856 ns (typical), +2.235 ns (fast); hold +0.349, +0.201 and
+0.108 ns; 111,523 placed cells; 87.5 mW at 125 MHz with the workload's
activity (release 1.1: 78.2 mW at 112 MHz); static IR drop 0.060% on ``VDD``
and 0.061% on ``VSS``; clock skew 0.091 ns, port skew 0.057 ns; the worst
port group, the status outputs, +1.076 ns of setup. The README's table gives
every target against its result.

Release 1.1
-----------

Release 1.1 changes one thing at the ports. A slot with ``cout_tvalid`` low now
leaves with ``cout_tdata`` zero (I and Q both 0), also where a cancellation
pulse covers it, because the predistorter's adaptation capture reads
``cout_tdata`` at every edge. In release 1.0 such a slot carried the zero
sample less the cancellation. Slots with ``cout_tvalid`` high, the latency of
542 cycles, ``cout_tvalid``, the flags and every other port are unchanged. The
interface description states the new behaviour.

The change was made on release 1.0's routed layout as an engineering change:
32 AND gates and seven buffers in free sites beside the composite output
registers, 87 nets routed again, no cell of release 1.0 moved or removed. Pins,
outline, supply straps and the clock tree are release 1.0's. The runs record of
the release 1.1 change gives the cells, nets and slacks, and the runs record of
release 1.1 the sign-off runs.

Release 1.1 is signed off at commit c6a721f, which
builds the same files as commit de3d088. From a clean checkout of it, ``make
signoff`` ended in ``SIGNOFF PASS`` on release 1.0's configuration (29 checks)
and on release 1.1's (30 checks, the kit's extra DRC rules included), and
``signoff run signoff/cfr_eco.toml --release`` on the same build then ended
in ``SIGNOFF PASS`` (runs record of release 1.1).

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

``make eco-views`` writes them to ``build/eco/views/``:

================  ===========  ================================================================
file              bytes        SHA-256
================  ===========  ================================================================
``cfr.lef``            86,429  a4c12c598be4543a6332ad13c57bacf62321a1f764f43cc8838259342a808e76
``cfr_slow.lib``      466,860  88605a865f6daa99e5cdbfacff4300dc552b41b4b7fc5888741a8ab076de87c9
``cfr_fast.lib``      468,401  df0eba312ac6545d8028dc51e804c4f07c8e6616e48ad8974bb2fa3f86f5c7b6
``cfr.v``          14,457,554  98b9e0ba071b1bd9bbc2e1ff73914858c813949e31e2adea9efeeedac29271bb
``cfr.spef``      157,272,513  e075c72df53b757e1104c0f4542fe5af64c41ae268020819f6913859c5c66b64
``cfr.sdc``            65,246  19e5f9a1f49f39babcaf8079fe2dfeda5749c01584d665e03b61d2c2f7b44cad
``cfr.gds``       118,180,446  b906a356cd07af591938de93324a702aa9cd8c481ba3c0d256355f0fda1bbb75
================  ===========  ================================================================

The project's build and clean checkouts of commits de3d088 and c6a721f gave
these same sums, and the same clean checkouts gave release 1.0's seven sums
again for ``make views``. Each timing model is written in a session with its
own corner alone.

The abstract (``cfr.lef``) is release 1.0's, byte for byte, so the chip's
floorplan, pin access and supply connection stay as they are. Every other view
is new:

- ``cfr_slow.lib`` and ``cfr_fast.lib``: the input arcs are within a
  picosecond of release 1.0's. The clock-to-output of ``cout_tdata[25]`` grew
  by 26 ps at the slow corner and 11 ps at the fast one, from the new wires
  beside its output net, and 17 more outputs moved by 1 to 10 ps at the slow
  corner.
- ``cfr.v`` holds the new cells, ``cfr.spef`` their wires and the neighbours'
  new coupling, and ``cfr.gds`` the new cells and wires.
- ``cfr.sdc`` refers its port delays to another register of the same rebuild
  stage (``u_rebuild.g_lane[2].u_lane.g_step[8].y[21]`` for ``y[20]``), whose
  clock arrival is now the one nearest the mean. The budgets are unchanged.

The chip must read the new timing models, netlist, parasitics and GDS, and run
its timing again, port to port with the block. It need not change its
floorplan, pin placement, supply straps or routing to the block's pins. The
test of release 1.1's views in the project's test chip passed: floorplan,
1,512 of 1,512 supply crossings, 142 nets routed with 0 router and 0 antenna
violations, slow setup +0.398 ns and hold +0.481 ns, fast setup +2.297 ns and
hold +0.140 ns, and the GDS check on all 62 supply straps.

Release 1.0
-----------

Release 1.0 of the Almada-CFR hard macro is the routed layout built at commit
4db1eb3 (RTL of commit 3848013, ``NUM_GEN`` = 8, eight pulse generators, ten
SRAM macros, 110,520 placed cells). Built from a clean checkout of that commit
by ``make signoff``, it ended in ``SIGNOFF PASS``, and ``signoff run
signoff/cfr.toml --release``, with the release bars, ended in ``SIGNOFF PASS``
on the same build, both with 29 checks passed. The runs, their times and every figure are in the runs
record of release 1.0. The integration notes describe the block's outline,
pins, budgets, supplies, clock, reset, scan and metal fill.

Hand-off views
~~~~~~~~~~~~~~

``make views`` at commit 4db1eb3 writes the views to ``build/views/`` from the
routed layout; ``make signoff`` and ``make test`` build them too. The chip team
checks what it receives against these sizes and SHA-256 sums, which the clean
checkout's build gave and a rebuild of the same commit gives again:

================  ===========  ================================================================
file              bytes        SHA-256
================  ===========  ================================================================
``cfr.lef``            86,429  a4c12c598be4543a6332ad13c57bacf62321a1f764f43cc8838259342a808e76
``cfr_slow.lib``      466,879  fa0a95a07a7726a58f8e908c9e725402b40a21af49c0e9df3c886a7573a855de
``cfr_fast.lib``      468,203  0a77f0cb4d2278f92753c5a277016d3c2f96fffdf1ffa708b2f8c645eeb63ba3
``cfr.v``          14,452,112  9d03a9bf84d34494536301daeec6f39acbf8523ab118c2ded84980a532aed367
``cfr.spef``      157,228,786  abc448f51c4d81c58c07106332a30a47c503483361189258da035c9f57725317
``cfr.sdc``            65,246  23cbebec92c32fcd1f3683f6d1839b1e7388017367c565de1c2d00e1ffdca7a2
``cfr.gds``       118,134,306  18685792de213c0742a2ba4c678884327f5edbd1cdda9d06db5c16732cd6a917
================  ===========  ================================================================

The routed DEF from which they come is the layout of the earlier whole
sign-off, with the SHA-256::

    1c3899d63a8d624108d04a9f48279b98b82b1c14d9910165f637aa53b38f0fbb  final.def

``make chip-views`` placed these views in a test chip: the chip's 50
TopMetal2 straps joined to the block's supply pins at all 1,512 crossings,
142 nets routed to every signal pin with 0 router and 0 antenna violations,
setup and hold at all 141 signal pins (slow: setup +0.399 ns, hold
+0.481 ns; fast: setup +2.297 ns, hold +0.140 ns), each model within
0.149 ns of the block's own timing in every port group (5% of the period is
0.446 ns), and nothing of the block on TopMetal2 or TopVia2. A check added to
the chip test after the release commit, that each of the block's 62 TopMetal1
supply straps in its GDS carries TopVia2 cuts of the chip, passed on the same
views (commit 044b95c).

Main figures
~~~~~~~~~~~~

From the ``make signoff`` run of release 1.0, at 5% derates, 0.27 ns setup and
0.05 ns hold uncertainty, with extracted parasitics:

================================  ==================================================
figure                            release 1.0
================================  ==================================================
clock                             112 MHz (8.928 ns), one clock ``clk``
setup, ``func``                   +0.320 / +2.794 / +3.150 ns (slow, typical, fast)
hold, ``func``                    +0.179 / +0.102 / +0.049 ns
setup, ``shift``                  +26.850 ns and up
hold, ``shift``                   +0.179 / +0.101 / +0.049 ns
clock insertion                   0.993 to 2.603 ns at the clock sinks (slow, late)
register skew, port skew          0.488 ns (project's check), 0.295 ns
clock slew                        102.7 ps
die                               3,040 x 1,900 um, 5.776 mm2
placed cells, cell area           110,520, 1.722 mm2 (macros 2.423 mm2)
power, workload                   78.2 mW
static IR drop at the feed        VDD 0.069%, VSS 0.042% (limit 3%)
points
DRC, LVS                          0 markers (862 rules), LVS clean
================================  ==================================================

Open items
~~~~~~~~~~

Nothing is on the pending list, and no check failed. These remain open or were
not checked, each with its cause:

- Mutant 13, ``~scan_mode`` stuck at 1 in the prototype store's read enable,
  survives (29 of 30 and 20 of 20 mutants caught). The bench sees only the
  ports, and only a scan window that ends inside a rebuild would show the
  fault, whose taps the specification does not fix.
- Sign-off does not check metal density (the block carries no fill), the
  inside of the SRAM macros (black boxes in DRC and LVS), glitch power
  (activity from a zero-delay run), dynamic IR drop or current density.
- 1,370 of 40,396 compare points of the rtl check (multipliers and the
  rebuild's products) rest on 20,000 random cycles, not on a proof.
- 110,520 placed cells against the planned 105,000 (5% over), from the clock
  tree and the 778 hold cells added after placement (106,317 placed).
- About 117 hold cells on scan links that would keep about 0.09 ns of hold
  slack without them; the hold repair pads endpoints that met hold narrowly
  at an earlier stage.
- The logic of generators 2, 3, 6 and 7 lies 0.8 to 1.3 mm west of its pulse
  buffer, which lengthens one of the two worst setup groups; setup still has
  +0.320 ns at the slow corner.
- The test of the views in a chip has pins only: no chip cells, clock tree,
  DRC or LVS. Both models rest on one extraction.
