Whole sign-off
==============

The whole sign-off run judged the repaired layout of commit 059fe41 (RTL
3848013, ``NUM_GEN`` = 8) with the configuration of commit f73bc08, whose
changes since 059fe41 (hand-off views, and an SDC guard on the port drivers
that the flow does not set) give a byte-identical ``final.def``. It was run as
``signoff run signoff/cfr.toml -j 6 --record`` on six cores and took
2 h 26 min. Every check but DRC had finished after 36 minutes; DRC ended last,
its extra rules running on one core each. Its last line::

    SIGNOFF PASS cfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``; that
file is the run's own output and is committed as it was written.

Timing
------

Extracted parasitics (maximum RC at the slow corner, minimum at the fast),
5% derates, 0.27 ns setup and 0.05 ns hold uncertainty, 54,090 timed
endpoints, two exceptions with no endpoint excepted. TNS is zero in every
mode and corner.

==========================  =============  =============  =============
figure                      slow           typical        fast
==========================  =============  =============  =============
setup slack, ``func``       +0.408 ns      +2.573 ns      +2.971 ns
hold slack, ``func``        +0.408 ns      +0.230 ns      +0.136 ns
setup slack, ``shift``      +26.415 ns     +27.644 ns     +28.326 ns
hold slack, ``shift``       +0.408 ns      +0.245 ns      +0.144 ns
mean clock arrival          2.059 ns       1.326 ns       0.913 ns
port skew (limit 0.5 ns)    0.444 ns       0.259 ns       0.155 ns
==========================  =============  =============  =============

Clock skew 0.508 ns, clock slew at registers 100.8 ps at the typical corner
(limit 150 ps).

Layout and power
----------------

=============================  ===========================================
figure                         value
=============================  ===========================================
die                            3,040 x 1,900 um (5.776 mm2)
core                           3,009.6 x 1,867.3 um (5.620 mm2)
placed cells                   116,128
standard-cell area             1.760 mm2 (macros 2.423 mm2)
utilization with macros        74.4%
wire                           4.31 m (Metal2 1.18, Metal3 1.66, Metal4
                               0.83, Metal5 0.64), 813,553 vias
router violations, opens,      0
shorts, antenna violations
DRC markers (862 rules)        0; density not checked
LVS                            clean, SRAMs as black boxes
power, workload                78.8 mW (clock 10.7 mW, SRAMs 17.3 mW)
static IR drop                 VDD 0.070%, VSS 0.084% (limit 3%), fed at
                               every TopMetal1 supply pin
=============================  ===========================================

Logic and function
------------------

Bench: eight runs pass, 1.0 samples per cycle, latency 542 cycles,
31 cycles from peak to first tap, 1,590 cycles from hop set to armed pulse.
Coverage 100% of lines and 99.6% of branches. Mutants: 29 of 30 (96.7%) and
20 of 20 caught; survivor 13 is ``rtl/cfr_sram_1p.v:18``, ``~scan_mode``
stuck at 1 in the prototype store's read enable. Gate simulation passes on the
synthesized and the final netlist from all four starts. equiv proves the final
netlist equal to the synthesized one. rtl passes, with 1,371 of 40,396 compare
points (multipliers and the rebuild's products) resting on 20,000 random
cycles rather than a proof. Crossings: the reset synchronizer in ``func``; the
``shift`` entry for ``rst_n`` is taken on its reason and not verified.

What the run did not check: the inside of the SRAM macros (DRC and LVS black
boxes), metal density, glitch power (activity from a zero-delay run), and the
scan chains, which the project's own scan shift simulation covers. The
project's own checks on the same layout passed: equivalence to the RTL,
scan shift, clock insertion 1.017 to 2.609 ns with register skew 0.527 ns,
the GDS layer check, the floorplan check and the hand-off views.
