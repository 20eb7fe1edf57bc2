Release 2.0
===========

Release 2.0 is the 125 MHz grade at commit 2398611. Its runs were made in one
fresh clone of that commit with an empty ``HOME`` (``env -i`` with
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``PYTHON``) on
one build. The lock is not applicable outside the project's folder; in the
project the lock check passed on the same files.

make signoff
------------

``make signoff`` ran from 01:03:19 to 03:23:15 UTC (2 h 20 min) and exited 0. The flow rebuilt the layout to GDS
with both pictures, and the project's own checks passed::

    equiv: PASS (build/flow/synth.v exit 0 in 32 s, build/checks/layout.v exit 0 in 62 s)
    scan-shift: PASS (build/checks/layout.v: 8 chains, 12461 flops, 3180 shifts)
    reset-x: PASS (RTL: checked 3899 edges from the reset on, 0 unknown outputs)
    check_floorplan: passed
    clock-insertion: PASS (insertion 1.225 to 2.329 ns, limit 3.0; register skew 0.093 ns, limit 0.6;
        SRAM leads 0.819 to 0.878 ns; east edge 2.310 ns; 12508 sinks)
    gds-layers: PASS (build/flow/final.gds, ... TopMetal1 8923, TopMetal2 0)
    gating-mutants: PASS (4 of 4 mutants of the gating fail run numerics)
    compare-release: PASS (1000000 edges, 71 resets, 2296 pulses started, 209 armed, 135 swapped,
        32267 invalid slots)
    chip-views: PASS

The flow's own figures after the routed repair::

    eco: 0 router violations, 0 antenna violations
    eco: slow setup WNS 0.187 ns TNS 0.00 ns, hold WNS 0.286 ns TNS 0.00 ns
    eco: fast setup WNS 1.648 ns TNS 0.00 ns, hold WNS 0.072 ns TNS 0.00 ns

The whole ``signoff run signoff/cfr125.toml -j 6`` then started at about
01:18 UTC and ended::

    SIGNOFF PASS cfr125: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with goals 5 of 5 and record 19 of 19. DRC ran all 862 rules of the kit's
decks, its extra rules included, with no marker, in 7,837 s; LVS was clean,
and every figure equalled the release run's below.

signoff run --release
---------------------

``signoff run signoff/cfr125.toml -j 4 --release --out build/signoff/release``
ran on the same build from 01:39:32 to 02:29:21 UTC (49 min 49 s). It was
started while the whole sign-off was in its DRC decks, to fit the session's
time. Every built file was final by then, and neither run writes into the
build's layout. It ended::

    SIGNOFF PASS cfr125: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release bars found nothing open, goals 5 of 5 and record 19 of 19. DRC ran
the kit's main deck with no marker and left out the extra rules, as sign-off
does for any release of over 10,000 cells. Its figures::

    bench_samples_per_cycle=1 bench_latency_cycles=542 bench_peak_to_tap_cycles=31
    bench_rebuild_cycles=1590 synth_cells=98480 die_area_um2=5.776e+06 cell_area_um2=1.7322e+06
    wire_length_um=4.2314e+06 power_mw=87.499 period_ns=8 setup_slack_ns=0.23178
    hold_slack_ns=0.10801 timed_endpoints=54066 exceptions=2 excepted_endpoints=0

=====================================  ===================================================
figure                                 release 2.0
=====================================  ===================================================
setup, ``func``, slow / typ / fast     +0.232 / +1.856 / +2.235 ns
hold, ``func``, slow / typ / fast      +0.349 / +0.201 / +0.108 ns
setup, ``shift``, slow / typ / fast    +21.706 / +24.772 / +26.540 ns
hold, ``shift``, slow / typ / fast     +0.349 / +0.201 / +0.108 ns
mean clock arrival, slow / typ / fast  2.185 / 1.412 / 0.975 ns
clock skew, port skew, clock slew      0.091 ns, 0.057 ns, 67.6 ps
placed cells, cell area                111,523, 1.732 mm2 (97,028 logic cells synthesized)
wire                                   4.231 m, 0 router violations
power at 125 MHz, workload activity    87.5 mW (clock 12.0 mW, SRAMs 19.3 mW)
static IR drop at the feed points      VDD 0.060%, VSS 0.061% (0.73 mV)
coverage, mutants                      lines 100%, branches 99.6%; 96.7% and 100%
=====================================  ===================================================

The worst slack of each port group at the slow corner, read by the layout
tool on the release build's routed database with sign-off's slow extraction
and the constraints of mode ``func``:

=================================  ==========  ==========
port group                         setup       hold
=================================  ==========  ==========
composite inputs                   +2.647 ns   +0.465 ns
composite outputs                  +2.373 ns   +0.288 ns
packet port and strobe inputs      +1.269 ns   +0.307 ns
``pkt_tready``                     +1.577 ns   +0.724 ns
status outputs                     +1.076 ns   +0.533 ns
=================================  ==========  ==========

Views
-----

``make views`` in the clean clone wrote the same seven files, byte for byte,
as the project's build::

    file                 bytes  sha256
    cfr.lef              89268  6b8a3caeaf36e801bd4e8aa4af7a1a4655c6d2d8b683085247a5a3203f070708
    cfr_slow.lib        471310  2b4024fc671bb05f04e4d750e59437dcf6eb8f2238a838bced22b1cdcc2356ee
    cfr_fast.lib        469042  8dcc427807d9e031b1ad3cafad6148ae12616cd67d310b2a8078328491e4239e
    cfr.v             14519595  368f65def426e8d8cf8a3cb7c7f3248d4a1f2528d8af394a4201bbe461748f02
    cfr.spef         151190587  e2c4634ea8594f8f851ec263039e715308740ea8704da1e001438020c6fef8df
    cfr.sdc              64964  ffdabdf49ae15da2ab08cb3a92cfe01017fa10674f920dbab602f8cdcb616cd8
    cfr.gds          116345128  c0d95c4e11433e95c490770be822b22a10f9eb942a0ec198e19be178f8c32a67

The abstract equals release 1.1's in every line but the pins' antenna figures
(``ANTENNA*`` lines, 1,285 against 1,231), which follow the block's new
wires. Pin places, sizes and layers, the outline and the supply pins are
release 1.1's. In the chip test of the views, clocked at 125 MHz: slow setup
+0.482 ns and hold +0.374 ns, fast setup +1.726 ns and hold +0.121 ns, every
signal pin with setup and hold checks but ``scan_mode``, which the models
hold at 0, within 0.175 ns of the block's own timing; grid, route and GDS items
passed.

CI
--

CI (``.ci/run`` in another fresh clone of commit 2398611, with an empty
``HOME``) passed from 01:03:33 to 01:37:30 UTC (33 min 57 s): 29 passed, 0
failed.
