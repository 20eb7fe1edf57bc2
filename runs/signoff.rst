Whole sign-off
==============

The whole sign-off judged the layout of commit 10a7b2e (RTL 3848013,
``NUM_GEN`` = 8), the first with hold repair by delay cells and the supply fed
at the chip's strap crossings. It was run from a clean clone of that commit as
``make signoff SIGNOFF_FLAGS=--record``, which builds synthesis to GDS, runs the
project's own checks and then ``signoff run signoff/cfr.toml -j 6 --record``.
The whole make took 2 h 0 min; DRC ended last, its extra rules taking 1 h 55
min. Its last line::

    SIGNOFF PASS cfr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no lock beside it to compare;
``signoff lock`` in the project passes. ``record`` is not applicable in a run
that writes ``runs/signoff.csv``, which is committed as written. The clone's
``final.def`` has the same SHA-256 as the flow's in the project.

The earlier whole sign-off, on the layout of commit 059fe41 with the
configuration of commit f73bc08, also ended in ``SIGNOFF PASS`` (29 passed, in
2 h 26 min). Its figures stand in the second column.

Timing
------

Extracted parasitics (maximum RC at the slow corner, minimum at the fast), 5%
derates, 0.27 ns setup and 0.05 ns hold uncertainty, 54,090 timed endpoints,
two exceptions with no endpoint excepted. TNS is zero in every mode and corner.

===============================  =========================  =========================
figure                           10a7b2e                    059fe41
===============================  =========================  =========================
setup, ``func``, slow/typ/fast   +0.320 / +2.794 / +3.150   +0.408 / +2.573 / +2.971
hold, ``func``, slow/typ/fast    +0.179 / +0.102 / +0.049   +0.408 / +0.230 / +0.136
setup, ``shift``                 +26.850 / +27.935 /        +26.415 / +27.644 /
                                 +28.533                    +28.326
hold, ``shift``                  +0.179 / +0.101 / +0.049   +0.408 / +0.245 / +0.144
mean clock arrival               2.091 / 1.343 / 0.924      2.059 / 1.326 / 0.913
port skew (limit 0.5 ns)         0.295 / 0.172 / 0.111      0.444 / 0.259 / 0.155
clock skew                       0.461                      0.508
clock slew (limit 150 ps)        102.7 ps                   100.8 ps
===============================  =========================  =========================

Slacks in ns. The worst setup path runs from a read register of pulse buffer 2
to generator 2's complex multiply. The worst hold path, at the fast
corner, is the scan link from ``u_delay_line.valid_shift[179]`` into a read
register of pulse buffer 4, the first of its group in the chain. The ten worst
of each, by the flow's own extraction, are in the worst-paths record.

Layout and power
----------------

=============================  =========================  =========================
figure                         10a7b2e                    059fe41
=============================  =========================  =========================
die                            3,040 x 1,900 um           same
                               (5.776 mm2, goal at most
                               5.776 mm2)
placed cells                   110,520                    116,128
standard-cell area             1.722 mm2                  1.760 mm2
utilization with macros        73.8%                      74.4%
wire                           4.28 m, 790,930 vias       4.31 m, 813,553 vias
router violations, opens,      0                          0
shorts, antenna violations
DRC markers (862 rules)        0                          0
LVS                            clean, 239,905 instances   clean
power, workload                78.2 mW                    78.8 mW
static IR drop                 VDD 0.069%, VSS 0.042%,    VDD 0.070%, VSS 0.084%,
                               at the 1,512 strap         every TopMetal1 strap fed
                               crossings                  along its length
=============================  =========================  =========================

Logic and function
------------------

Bench: eight runs pass, 1.0 samples per cycle, latency 542 cycles, 31 cycles
from peak to first tap, 1,590 cycles from hop set to armed pulse. Coverage
100% of lines and 99.6% of branches. Mutants: 29 of 30 (96.7%) and 20 of 20
caught; survivor 13 is ``rtl/cfr_sram_1p.v:18``, ``~scan_mode`` stuck at 1 in
the prototype store's read enable. Gate simulation passes (16 of 16). equiv
proves the final netlist equal to the synthesized one. rtl passes, with 1,370
of 40,396 compare points (multipliers and the rebuild's products) resting on
20,000 random cycles rather than a proof. Crossings: the reset synchronizer in
``func``; the ``shift`` entry for ``rst_n`` is taken on its reason and not
verified.

Not checked by the run: the inside of the SRAM macros (DRC and LVS black
boxes), metal density, glitch power (activity from a zero-delay run), current
density, and the scan chains. The project's own checks in the same make passed
on the same layout: equivalence of the synthesized and routed netlists to the
RTL, scan shift through the eight chains, the four-state reset check, the
floorplan check, the committed feed points, clock insertion 0.993 to 2.603 ns
with register skew 0.488 ns and SRAM leads 0.238 to 0.254 ns, the GDS layer
check and the hand-off views. The test of the views in a chip was added after
the clone's commit and was run on the same layout's views in the project.
