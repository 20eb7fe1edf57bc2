Release 2.1
===========

Release 2.1 is the power recovery of the 125 MHz grade at commit 7a67aae. Its
runs were made in one fresh clone of that commit, with the lock beside it and
an empty ``HOME`` (``env -i`` with ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``PYTHON``), on one build.

An earlier clone of commit 2fa72c7, the same sources and flow, gave the same
layout and views. Its release run ended ``SIGNOFF FAIL`` on the record check
alone (``power_mw: 74.11, recorded as 87.327``), because the recorded figures
still held release 2.0's power. The power figure was renewed with sign-off's
``--record`` (commit c44d42e) and the runs were made again.

make signoff
------------

``make signoff`` ran from 07:59:46 to 10:23:19 UTC (2 h 23 min) and exited
0. The flow rebuilt the layout to GDS with both pictures, and the
project's own checks passed::

    equiv: PASS (build/flow/synth.v exit 0 in 34 s, build/checks/layout.v exit 0 in 61 s)
    scan-shift: PASS (build/checks/layout.v: 8 chains, 12475 flops, 3184 shifts)
    reset-x: PASS (RTL: checked 3899 edges from the reset on, 0 unknown outputs)
    check_floorplan: passed
    clock-insertion: PASS (insertion 1.178 to 2.437 ns, limit 3.0; register skew 0.141 ns, limit 0.6;
        SRAM leads 0.885 to 0.923 ns; east edge 2.436 ns; 12541 sinks)
    gds-layers: PASS (build/flow/final.gds, ... TopMetal1 8923, TopMetal2 0)
    gating-mutants: PASS (4 of 4 mutants of the gating fail run numerics)
    compare-release: PASS (1000000 edges, 71 resets, 2296 pulses started, 209 armed, 135 swapped,
        32267 invalid slots)
    gate-open: PASS (19 gates agree with their conditions at 42848 edges)
    chip-views: PASS

The flow's own figures after the routed repair::

    eco: 0 router violations, 0 antenna violations
    eco: slow setup WNS 0.203 ns TNS 0.00 ns, hold WNS 0.164 ns TNS 0.00 ns
    eco: fast setup WNS 1.599 ns TNS 0.00 ns, hold WNS 0.044 ns TNS 0.00 ns

The whole ``signoff run signoff/cfr125.toml -j 6`` then started at about
08:08 UTC and ended::

    SIGNOFF PASS cfr125: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the lock 3 of 3, goals 7 of 7 and record 19 of 19. DRC ran all 862
rules of the kit's decks, its extra rules included, with no marker, in 8,203
s; LVS compared 237,327 instances, 111,253 nets and 144 ports and was clean.
Every figure equalled the release run's below.

signoff run --release
---------------------

``signoff run signoff/cfr125.toml -j 4 --release --out build/signoff/release``
ran on the same build from 08:07:50 to 09:04:18 UTC (56 min 28 s), beside the
whole sign-off, once the views and the project's checks were written. Neither
run writes into the build's layout. It ended::

    SIGNOFF PASS cfr125: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock compared equal (3 of 3 items), the release bars found nothing open,
goals 7 of 7 (``power_mw`` at most 78.0 and ``workload_ns`` at least 340,000
among them) and record 19 of 19. DRC ran the kit's main deck with no marker
and left out the extra rules, as sign-off does for any release of over 10,000
cells. Its figures::

    bench_samples_per_cycle=1 bench_latency_cycles=542 bench_peak_to_tap_cycles=31
    bench_rebuild_cycles=1590 bench_cycles=42850 synth_cells=98307 die_area_um2=5.776e+06
    core_area_um2=5.6199e+06 cell_area_um2=1.7311e+06 wire_length_um=4.3099e+06 power_mw=74.11
    period_ns=8 setup_slack_ns=0.32936 hold_slack_ns=0.049504 timed_endpoints=54188 exceptions=2
    excepted_endpoints=0

=====================================  ===================================================
figure                                 release 2.1 (release 2.0)
=====================================  ===================================================
setup, ``func``, slow / typ / fast     +0.329 / +1.842 / +2.219 ns (+0.232 / +1.856 / +2.235)
hold, ``func``, slow / typ / fast      +0.232 / +0.140 / +0.050 ns (+0.349 / +0.201 / +0.108)
setup, ``shift``, slow / typ / fast    +23.085 / +25.694 / +27.159 ns (+21.706 / +24.772 / +26.540)
hold, ``shift``, slow / typ / fast     +0.255 / +0.140 / +0.050 ns (+0.349 / +0.201 / +0.108)
mean clock arrival, slow / typ / fast  2.280 / 1.477 / 1.021 ns (2.185 / 1.412 / 0.975)
clock skew, port skew, clock slew      0.149 ns, 0.077 ns, 84.7 ps (0.091 ns, 0.057 ns, 67.6 ps)
placed cells, cell area                110,579, 1.731 mm2, 96,782 logic cells (111,523, 1.732 mm2)
wire                                   4.310 m, 0 router violations (4.231 m)
power at 125 MHz, workload activity    74.110 mW over 342,796 ns (87.499 mW)
  of it clock tree, SRAMs              9.45 mW, 19.33 mW (11.95 mW, 19.33 mW)
static IR drop at the feed points      VDD 0.068%, VSS 0.097% (0.060%, 0.061%)
coverage, mutants                      lines 100%, branches 99.6%; 96.7% and 100% (same)
hold cells                             55 (193)
=====================================  ===================================================

The power by unit, class, register group and gate is in the runs record Power
of release 2.1, written from this run's folder.

Ports
-----

The worst slack of each port group at the slow corner, from the block's own
timing in the chip test of the views (the views' netlist, constraints and
SPEF, the flow's extraction):

=================================  ==========  ==========
port group                         setup       hold
=================================  ==========  ==========
composite inputs                   +2.806 ns   +0.217 ns
composite outputs                  +2.304 ns   +0.346 ns
packet port and strobe inputs      +1.667 ns   +0.233 ns
``pkt_tready``                     +1.609 ns   +0.706 ns
status outputs                     +1.141 ns   +0.560 ns
scan inputs                        +0.244 ns   +0.172 ns
=================================  ==========  ==========

In the chip test, clocked at 125 MHz, the models gave slow setup +0.383 ns and
hold +0.310 ns, fast setup +1.699 ns and hold +0.106 ns, every signal pin but
``scan_mode`` with setup and hold checks, within 0.156 ns of the block's own
timing (0.400 ns allowed).

Views
-----

``make views`` in the clean clone wrote::

    file                 bytes  sha256
    cfr.lef              88957  c015b8b0887e69998c4e98f9cbcd6b738c6d318aac0822d0c29c2724c5007d0b
    cfr_slow.lib        471130  65fc97cd79ea3fbb5335cc57b1c9a88f803e3f3928fb6fa04d0fd91fa930269d
    cfr_fast.lib        471648  4b7094eef7adb9a2e979b355223a0a4f4dea9938fa923253f992a3ed43d9f0d6
    cfr.v             14447920  e8af6399afee625abeee8665ce796ef9daae1d91cef5d33b568824ff456472df
    cfr.spef         152739777  f1f0a808efa4ba62060320600e121eee5f77ea241aa72335dd67672df720f788
    cfr.sdc              62144  c24c5754c3d440e649eb453ef940e11cc9ad385736b620e0921f234bd88bf145
    cfr.gds          116787132  f4687f7049a8bab8498742eeaf73f2d922fef8edfeb0136e4e390653a8442f4a

The clone of commit 2fa72c7 wrote the same seven files. The abstract equals
release 2.0's in every line but the pins' antenna figures (``ANTENNA*`` lines,
1,279 against 1,285), which follow the block's new wires. Pin places, sizes
and layers, the outline and the supply pins are release 2.0's.

CI
--

CI (``.ci/run`` in another fresh clone of commit 7a67aae, with an empty
``HOME``) ran from 09:04:43 to 09:33:57 UTC (29 min 14 s), beside the whole
sign-off's DRC decks, and ended ``33 passed, 0 failed``. Sign-off's function
checks now run beside the flow steps (1,750 s of the total). The longest
steps were the layout checks of sign-off, the flow to GDS and the equivalence
checks with their failing twin.

Not checked
-----------

Sign-off leaves out metal density, SRAM insides, glitch power and dynamic IR
drop. The rtl check left 1,372 of 40,414 compare points to random cycles in the
whole sign-off. Release 2.0 was not rebuilt from commit 2398611 in this
session.
