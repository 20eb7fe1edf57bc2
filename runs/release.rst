Release 1.0
===========

Release 1.0 is the layout built at commit 4db1eb3 (RTL of commit 3848013,
``NUM_GEN`` = 8). That commit differs from the whole sign-off's commit
10a7b2e in records, documents and tests, in the GDS writer, which no longer
stamps the time, and in the failing twin of the chip test of the views. Its
routed DEF has the SHA-256 ``1c3899d63a8d...``, the same as the whole
sign-off's layout (commit b27ba33), so the figures are the same.

The RTL has been frozen since commit 3848013. An RTL change after it needs a
reason from a report, a review or a failing test.

Both runs were made in one fresh clone of commit 4db1eb3 with an empty
``HOME`` (``env -i`` with ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE``
and ``PYTHON`` alone), one after the other on the same build. The project's
CI (``.ci/run``) ran in another fresh clone of the same commit while the first
run was going on: 26 passed, 0 failed, in 32 min 4 s.

make signoff
------------

``make signoff``, started at 03:11 UTC and ended at 05:35 UTC (2 h 24 min).
The build from synthesis to GDS with the pictures and the project's own checks
took 6 min; DRC with the extra rules ended last, after 2 h 18 min, against
1 h 55 min in the whole sign-off (CI ran beside it for its first 32 min). It
ended::

    SIGNOFF PASS cfr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in the clone, which has no lock beside it to
compare; ``signoff lock`` in the project passes. ``record`` passed (19 of 19
figures within 2% of ``runs/signoff.csv``). The DRC run left out density and
the SRAM macros' insides.

The project's own checks in the same make, before sign-off, all passed::

    equiv: PASS (build/flow/synth.v exit 0 in 30 s, build/checks/layout.v exit 0 in 79 s)
    scan-shift: PASS (build/checks/layout.v: 8 chains, 12469 flops, 3182 shifts)
    reset-x: PASS (RTL: checked 3899 edges from the reset on, 0 unknown outputs)
    check_floorplan: passed
    clock-insertion: PASS (insertion 0.993 to 2.603 ns, limit 3.0; register skew 0.488 ns, limit 0.6; SRAM leads 0.238 to 0.254 ns; east edge 2.454 ns; 12516 sinks)
    gds-layers: PASS (... TopMetal2 0)
    chip-views: PASS

The feed points written from the routed layout equalled the committed
``signoff/cfr.feed.toml`` (762 VDD and 750 VSS crossings).

signoff run --release
---------------------

Then, in the same clone, ``signoff run signoff/cfr.toml -j 6 --release --out
build/signoff/release``, started at 05:36 UTC and ended at 06:18 UTC
(41 min 37 s). With more than 10,000 cells, a release run leaves out the
kit's extra DRC rules: its DRC ran 590 rules of the kit's main deck, with no
marker, in 32 min. The release bars found nothing open (``signoff/pending`` is
empty) and ``record`` passed again. Its check lines, with the notes and the
``lock`` line (not applicable in a clone) left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        11 of 11 items passed, 24 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  placement    3 of 3 items passed, 61 s
    PASS  structure    6 of 6 items passed, 111 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  antenna      1 of 1 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 315 s
    PASS  macros       11 of 11 items passed, 394 s
    PASS  crossings    4 of 4 items passed, 410 s
    PASS  parasitics   3 of 3 items passed, 448 s
    PASS  electrical   19 of 19 items passed, 449 s
    PASS  slack        42 of 42 items passed, 483 s
    PASS  corners      12 of 12 items passed, 484 s
    PASS  exceptions   3 of 3 items passed, 902 s
    PASS  constrained  19 of 19 items passed, 905 s
    PASS  clocks       10 of 10 items passed, 909 s
    PASS  sdc          20 of 20 items passed, 918 s
    PASS  routing      6 of 6 items passed, 1587 s
    PASS  lvs          11 of 11 items passed, 1743 s
    PASS  power        3 of 3 items passed, 1750 s
    PASS  gatesim      16 of 16 items passed, 1764 s
    PASS  drc          3 of 3 items passed, 1908 s
    PASS  mutants      2 of 2 items passed, 2016 s
    PASS  ir           2 of 2 items passed, 2203 s
    PASS  rtl          7 of 7 items passed, 2479 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

It ended::

    SIGNOFF PASS cfr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Figures
-------

Both runs gave the same figures, which are those of the whole sign-off.
Extracted parasitics, 5% derates, 0.27 ns setup and 0.05 ns hold uncertainty,
54,090 timed endpoints, two exceptions with no endpoint excepted, TNS zero in
every mode and corner.

================================  ==================================================
figure                            release 1.0
================================  ==================================================
setup, ``func``, slow/typ/fast    +0.320 / +2.794 / +3.150 ns
hold, ``func``, slow/typ/fast     +0.179 / +0.102 / +0.049 ns
setup, ``shift``                  +26.850 / +27.935 / +28.533 ns
hold, ``shift``                   +0.179 / +0.101 / +0.049 ns
mean clock arrival                2.091 / 1.343 / 0.924 ns
clock skew, port skew             0.461 ns, 0.295 ns (limit 0.5 ns)
clock slew                        102.7 ps (limit 150 ps)
die                               3,040 x 1,900 um, 5.776 mm2 (goal at most 5.776)
placed cells                      110,520 (synthesis 97,548)
standard-cell area, macros        1.722 mm2, 2.423 mm2, utilization 73.8%
wire                              4.28 m, 790,930 vias, 0 router violations
DRC                               0 markers: 862 rules (``make signoff``),
                                  590 (``--release``)
LVS                               clean, 239,905 instances, 111,194 nets, 144 ports
power, workload                   78.2 mW (clock 10.6 mW, SRAMs 17.3 mW)
static IR drop                    VDD 0.069% (0.826 mV), VSS 0.042% (0.500 mV),
                                  fed at the 1,512 strap crossings
bench                             8 runs, 1.0 samples per cycle, latency 542,
                                  peak to tap 31, hop set to armed 1,590 cycles
coverage, mutants                 100% lines, 99.6% branches; 29 of 30 and 20 of 20
================================  ==================================================

The excerpt of the run keeps only the floorplan check's verdict. On the
project's build of the same layout (routed DEF with the same SHA-256), the
check gives::

    PASS die: 3040 x 1900 um, 1.600:1 with the long side east-west, 5.776 mm2 (limit 7.0 mm2)
    PASS utilization: 55.93% (1615153 um2 of cells on 2887605 um2 of free rows), target 56.0% within 1.0 points
    PASS scan chains: 8 chains of 1559, 1559, 1558, 1559, 1558, 1559, 1558, 1559 flops
    PASS routing layers: signals Metal2-Metal5, clocks Metal4-Metal5, nothing on TopMetal2

Hand-off views
--------------

``build/views/manifest.txt`` of the clone, written by ``make views`` within
``make signoff``::

    file                 bytes  sha256
    cfr.lef              86429  a4c12c598be4543a6332ad13c57bacf62321a1f764f43cc8838259342a808e76
    cfr_slow.lib        466879  fa0a95a07a7726a58f8e908c9e725402b40a21af49c0e9df3c886a7573a855de
    cfr_fast.lib        468203  0a77f0cb4d2278f92753c5a277016d3c2f96fffdf1ffa708b2f8c645eeb63ba3
    cfr.v             14452112  9d03a9bf84d34494536301daeec6f39acbf8523ab118c2ded84980a532aed367
    cfr.spef         157228786  abc448f51c4d81c58c07106332a30a47c503483361189258da035c9f57725317
    cfr.sdc              65246  23cbebec92c32fcd1f3683f6d1839b1e7388017367c565de1c2d00e1ffdca7a2
    cfr.gds          118134306  18685792de213c0742a2ba4c678884327f5edbd1cdda9d06db5c16732cd6a917

The project's own build of the same commit, and the CI clone, gave the same
seven sums: with the GDS time stamps gone, every view is reproduced byte for
byte. ``make chip-views`` on the clone's views::

    floorplan: PASS (chip 3219.84 x 2080.26 um, block 3040.00 x 1900.00 um at (60.00, 60.06) R0, halo 20.0 um, 142 signal pins (west 34, south 20, east 34, north 54))
    grid: PASS (50 straps on TopMetal2, 1512 of 1512 crossings with the block's supply pins joined, 1512 vias, check_power_grid clean on VDD and VSS)
    route: PASS (142 nets, 0 router violations, 0 antenna violations, 13792 um of wire)
    timing slow: PASS (141 of 141 pins with setup and hold checks, worst setup +0.399 ns, hold +0.481 ns; largest difference from the block's own timing +0.149 ns (packet_inputs input hold slack) of 0.446 ns allowed)
    timing fast: PASS (141 of 141 pins with setup and hold checks, worst setup +2.297 ns, hold +0.140 ns; largest difference from the block's own timing +0.074 ns (packet_inputs input hold slack) of 0.446 ns allowed)
    gds: PASS (build/chip_views/check/chip.gds: cfr from build/views/cfr.gds at (60.00, 60.06) N, 90936572 shapes, none on TopMetal2 or TopVia2; 4536 TopVia2 cuts of the chip, all on the block's TopMetal1)

Its failing twin (``make chip-views-fails``, in CI) failed as it must, on the
moved pin ``burst_strobe`` in the floorplan and the route and on the removed
setup arc of ``cin_tvalid`` in the slow timing, and passed the other items.

After the release commit, commit 044b95c added to the GDS item a check that
each of the block's TopMetal1 supply straps, as its GDS draws them, carries
TopVia2 cuts of the chip, and a dropped ``VDD`` shape to the failing twin. On
the same views, in the project's build, the GDS item passed with all 62 straps
joined; the twin failed on the dropped strap as it must.

Open at the release
-------------------

``signoff/pending`` is empty and no check failed. Open or not checked, each
with its cause:

- Mutant 13 survives (``rtl/cfr_sram_1p.v:18``, ``~scan_mode`` stuck at 1 in
  the prototype store's read enable). The bench sees only the ports, and only
  a scan window that ends inside a rebuild would show it. The specification
  does not fix which taps such a rebuild writes, so the model cannot predict
  them.
- Not checked by sign-off: metal density, the SRAM macros' insides, glitch
  power (activity from a zero-delay run), dynamic IR drop and current density.
  The release run also left out the kit's extra DRC rules, which the
  ``make signoff`` run checked.
- The rtl check rests 1,370 of its 40,396 compare points on 20,000 random
  cycles.
- 110,520 placed cells against the planned 105,000 (5% over).
  ``NUM_GEN`` was chosen at placement, where eight gave 106,752 cells and
  seven 100,457, and the clock tree and hold cells came after.
- About 117 hold cells sit on scan links that would keep about 0.09 ns of
  hold slack without them on the routed wires, because the hold repair pads
  endpoints that met hold narrowly at an earlier stage. Clocking the SRAMs
  earlier would lower the need at their inputs, and was not tried.
- The register skew of 0.488 ns (limit 0.6 ns) is mostly that of the SRAM
  read registers, which are clocked late on purpose.
- The logic of generators 2, 3, 6 and 7 lies 0.8 to 1.3 mm west of its pulse
  buffer, which lengthens the pulse buffer to generator paths, one of the two
  worst setup groups.
- The chip test of the views has pins only, with no chip cells, clock tree,
  DRC or LVS. The abstract closes every layer up to TopMetal1 over the whole
  block, and both timing models rest on one extraction.
- The chip test's failing twin covers a moved signal pin and a missing setup
  arc, and since commit 044b95c a dropped supply shape. A missing TopVia2 row
  in the chip grid was seen to fail by hand only. At release 1.0, before the
  GDS item's strap check, a supply shape missing from the abstract would have
  passed the chip test.
