Release 2.2
===========

Release 2.2 is release 2.1 with spare cells, signed off on the kit's own
standard-cell Liberty, at commit 305dc82. Its runs were made in one fresh
clone of that commit, with the lock beside it and an empty ``HOME`` (``env
-i`` with ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and
``PYTHON``), on one build. The flow wrote the same routed DEF and the same
seven views, byte for byte, as the work tree's build of the same sources
(runs record Spare cells).

make signoff
------------

``make signoff`` ran from 12:18:53 UTC. The flow rebuilt the layout to GDS
with both pictures, and the project's own checks passed::

    floorplan: cell area 1642818 um2 (1622115 um2 of function, 20702 um2 of spares), free area 2887605 um2,
        starting utilization 56.89% (56.18% without spares)
    equiv: PASS (build/flow/synth.v exit 0 in 29 s, build/checks/layout.v exit 0 in 59 s)
    scan-shift: PASS (build/checks/layout.v: 8 chains, 12475 flops, 3184 shifts; 140 spare flops (spare_*)
        have no scan input and are not counted)
    reset-x: PASS (RTL: checked 3899 edges from the reset on, 0 unknown outputs)
    check_floorplan: passed
    spare-map: PASS (70 groups, 1540 spare cells (350 tie cells), 20702 um2; 111017 placed cells of the
        function besides fill and macros; every register within 184 um of a group (limit 200 um))
    clock-insertion: PASS (insertion 1.165 to 2.451 ns, limit 3.0; register skew 0.133 ns, limit 0.6;
        SRAM leads 0.851 to 0.910 ns; east edge 2.449 ns; 12681 sinks)
    gds-layers: PASS (build/flow/final.gds, ... TopMetal1 8923, TopMetal2 0)
    gating-mutants: PASS (4 of 4 mutants of the gating fail run numerics)
    compare-release: PASS (1000000 edges, 71 resets, 2296 pulses started, 209 armed, 135 swapped,
        32267 invalid slots)
    gate-open: PASS (19 gates agree with their conditions at 42848 edges)
    chip-views: PASS

The flow's own figures after the routed repair::

    eco: 0 router violations, 0 antenna violations
    eco: slow setup WNS 0.200 ns TNS 0.00 ns, hold WNS 0.150 ns TNS 0.00 ns
    eco: fast setup WNS 1.666 ns TNS 0.00 ns, hold WNS 0.056 ns TNS 0.00 ns

``make signoff`` ended at 14:45:53 UTC (2 h 27 min) and exited 0. The whole
``signoff run signoff/cfr125.toml -j 6`` started at about 12:31 UTC and
ended::

    SIGNOFF PASS cfr125: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the lock 3 of 3, goals 7 of 7 and record 19 of 19. DRC ran all 862
rules of the kit's decks, its extra rules included, with no marker, in 8,428
s; LVS, with the kit's own cell GDS and CDL, compared 238,127 instances,
113,371 nets and 144 ports and was clean. Every figure equalled the release
run's below.

signoff run --release
---------------------

``signoff run signoff/cfr125.toml -j 4 --release --out build/signoff/release``
ran on the same build from 12:31:09 to 13:23:38 UTC (52 min 29 s), beside the
whole sign-off, once the views and the project's checks were written. Neither
run writes into the build's layout. It ended::

    SIGNOFF PASS cfr125: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock compared equal (3 of 3 items), the release bars found nothing open,
goals 7 of 7 (``power_mw`` 75.064 against at most 78.0, ``workload_ns``
342,796 against at least 340,000) and record 19 of 19. DRC ran the kit's main
deck (590 rules) with no marker and left out the extra rules, as sign-off does
for any release of over 10,000 cells. LVS compared 238,127 instances, 113,371
nets and 144 ports with no open or short, the spares' open outputs included.
The structure, electrical and constrained checks passed with the spares and
needed no allowance. Its figures::

    bench_samples_per_cycle=1 bench_latency_cycles=542 bench_peak_to_tap_cycles=31
    bench_rebuild_cycles=1590 bench_cycles=42850 synth_cells=98307 die_area_um2=5.776e+06
    core_area_um2=5.6199e+06 cell_area_um2=1.7516e+06 wire_length_um=4.306e+06 power_mw=75.064
    period_ns=8 setup_slack_ns=0.096899 hold_slack_ns=0.039812 timed_endpoints=54188 exceptions=2
    excepted_endpoints=0

=====================================  ===================================================
figure                                 release 2.2 (release 2.1 on revision 0.1.3)
=====================================  ===================================================
setup, ``func``, slow / typ / fast     +0.097 / +1.694 / +2.090 ns (+0.329 / +1.842 / +2.219)
hold, ``func``, slow / typ / fast      +0.169 / +0.097 / +0.040 ns (+0.232 / +0.140 / +0.050)
setup, ``shift``, slow / typ / fast    +22.057 / +25.026 / +26.717 ns (+23.085 / +25.694 / +27.159)
hold, ``shift``, slow / typ / fast     +0.169 / +0.102 / +0.044 ns (+0.255 / +0.140 / +0.050)
mean clock arrival, slow / typ / fast  2.279 / 1.471 / 1.013 ns (2.280 / 1.477 / 1.021)
clock skew, port skew, clock slew      0.132 ns, 0.072 ns, 89.4 ps (0.149 ns, 0.077 ns, 84.7 ps)
placed cells, cell area                111,017 of the function and 1,540 spares, 1.752 mm2,
                                       96,782 logic cells (110,579, 1.731 mm2)
wire                                   4.306 m, 0 router violations (4.310 m)
power at 125 MHz, workload activity    75.064 mW over 342,796 ns (74.110 mW; 75.044 mW on the
                                       kit's Liberty)
  of it clock tree, SRAMs              9.58 mW, 19.33 mW (9.45 mW, 19.33 mW)
static IR drop at the feed points      VDD 0.069%, VSS 0.111% (0.068%, 0.097%)
coverage, mutants                      lines 100%, branches 99.6%; 96.7% and 100% (same)
hold cells                             71 (55)
=====================================  ===================================================

Release 2.1's figures in brackets are its release run's, on the flow
platform's Liberty; the runs record Spare cells gives release 2.1's layout on
the kit's Liberty too. The 16 more hold cells follow the new placement: the
flow read the kit's Liberty in both releases, so the library change at
sign-off added none of them.

Ports
-----

The worst slack of each port group at the slow corner, from the block's own
timing in the chip test of the views (the views' netlist, constraints and
SPEF, the flow's extraction):

=================================  ==========  ==========
port group                         setup       hold
=================================  ==========  ==========
composite inputs                   +2.869 ns   +0.223 ns
composite outputs                  +2.285 ns   +0.269 ns
packet port and strobe inputs      +1.690 ns   +0.158 ns
``pkt_tready``                     +1.602 ns   +0.686 ns
status outputs                     +1.625 ns   +0.511 ns
scan inputs                        +0.464 ns   +0.305 ns
=================================  ==========  ==========

In the chip test, clocked at 125 MHz, the models gave slow setup +0.616 ns and
hold +0.323 ns, fast setup +1.736 ns and hold +0.111 ns, every signal pin but
``scan_mode`` with setup and hold checks, within 0.165 ns of the block's own
timing (0.400 ns allowed).

Views
-----

``make views`` in the clean clone wrote::

    file                 bytes  sha256
    cfr.lef              89255  c3d91337f2426f1cb7a98c1e52e09c0e94a3f17518b7f03ac271169990990509
    cfr_slow.lib        470451  6cd00a184185b45f83d9c37b3a90b478146a524243f31eee1ee69b81871fd248
    cfr_fast.lib        471498  1b8b6344c7a60a53b3cc4e6eb930ce9561dc2074ca619014c79a2d75af3c928f
    cfr.v             14641393  7c2563d14d2ff7def78a4aa229958d9b120c5ed1bda78fc8e2e3a7afcf91247e
    cfr.spef         153959702  e512845879fdf25789f370b91ce05553bd671e56ba5fa2c78d3af7483827e47d
    cfr.sdc              64964  9c6d51c2d68450dc60c100340f50e0301f1a6e9366b7b91731eb26119cab4ed7
    cfr.gds          117548410  5a8885a856f1b332371cd5ed7414a900c9e4c98183f9f16ae563647b1ae1467f

The abstract equals release 2.1's in every line but the pins' antenna figures
(``ANTENNA*`` lines, 1,285 against 1,279), which follow the block's new
wires. Pin places, sizes and layers, the outline and the supply pins are
release 2.1's. The GDS's SHA-256 above is the one that a fix in metal alone
compares its rebuilt start with (integration notes, Spare cells).

CI
--

CI (``.ci/run`` in another fresh clone of commit 305dc82, with an empty
``HOME``) ran from 13:30:02 to 14:00:16 UTC (30 min 14 s), beside the whole
sign-off's DRC decks, and ended ``35 passed, 0 failed``. That is 14 s over
the 30 minutes allowed. The steps in the foreground took 1,809 s, the
longest sign-off's layout checks (911 s), the equivalence checks with their
failing twin (253 s), the early sign-off (124 s) and the flow to GDS (196 s);
the spare map and its failing twin added 42 s. The floorplan check's reading
of a routed DEF was then made faster (12 s to 7 s a read, commit 02c5c49).
CI in a fresh clone of commit 46d2f2f (these records, the same sources and
flow), on a machine with nothing else running, ran from 14:50:41 to
15:15:11 UTC (24 min 30 s) and ended ``35 passed, 0 failed``.

Not checked
-----------

Sign-off leaves out metal density, SRAM insides, glitch power and dynamic IR
drop. The rtl check left 1,375 of 40,414 compare points to random cycles in
the release run. Sign-off's mutant draw holds none on the spares, which have
no RTL. The spare map, the clock insertion check and the floorplan check
judge every spare as unused and take no list of spares used by a fix yet.

After the release: the magnitude run
------------------------------------

Commit 427c394 adds the bench's tenth run, ``magnitude``, and changes no RTL,
constraint or flow file. CI (``.ci/run`` in a fresh clone of commit 18d3505,
with an empty ``HOME``) ran from 09:27:08 to 09:46:29 UTC (19 min 21 s) and
ended ``37 passed, 0 failed``. Its ``make magnitude-mutants`` printed::

    rtl/: run magnitude passes
    mutant_magnitude_bit5: caught, 10 errors, first at edge 2307: cout_tvalid 1 cout_tdata 008e00ed, expected 1 008f00ed
    magnitude-mutants: PASS (1 of 1 mutants fail run magnitude)

and its sign-off function checks (``make function``)::

    PASS  bench        13 of 13 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 18 s
    PASS  mutants      2 of 2 items passed, 239 s
            note: survivor 13 (all): rtl/cfr_sram_1p.v:18: '~scan_mode' stuck at 1, in the logic of u_prototype_store.read_enable

The ten runs take 16 s together in the bench check. ``signoff run
signoff/cfr125.toml --only gatesim`` at commit 18d3505, on the flow's build
of the same RTL and flow files, runs every bench run on the synthesis netlist
and on the routed one::

    PASS  gatesim      20 of 20 items passed, 173 s

Before the case was committed, the RTL with the fault's patch was also run
against the case's ports as the model gives them with bit 5 of every power
dropped, and passed, so the RTL fault and the model's agree on this case.
That run is not among the committed tests. The whole sign-off was not run
again.
