Release 1.1
===========

Release 1.1 is the layout built at commit de3d088: release 1.0's routed
layout (RTL of commit 3848013, routed DEF ``1c3899d63a8d...``) with the
release 1.1 change made on it by ``flow/eco_zero_invalid.tcl`` and the patched
RTL of ``eco/``. The runs record of the release 1.1 change describes the
change itself. Release 1.1 is not signed off yet: release 1.1's whole
sign-off in ``make signoff`` was killed, as described below, and has to run
again.

The runs were made in one fresh clone of commit de3d088 with an empty
``HOME`` (``env -i`` with ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE``
and ``PYTHON`` alone), on one build.

make signoff
------------

``make signoff``, started at 10:17 UTC and ended at 13:02 UTC (2 h 45 min).
The build of both layouts to GDS, with the pictures, both sets of views and
the project's own checks on each layout, took 12 min. The two whole
sign-offs then ran side by side from 10:29 UTC, and DRC with the extra rules
ended last.

Release 1.0's configuration ended::

    SIGNOFF PASS cfr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with ``record`` passed (19 of 19 figures) and DRC with the extra rules clean
after 2 h 33 min. Its figures equal those of release 1.0's own runs (setup
+0.320 ns slow, hold +0.049 ns fast, 78.2 mW).

Release 1.1's configuration passed 20 checks (design, bench, size, coverage,
placement, structure, antenna, crossings, grid, equiv, parasitics,
electrical, slack, corners, macros, frozen, exceptions, constrained, clocks,
sdc; rebuilt and lock not applicable). Then, at about 10:56 UTC, the kernel's
out-of-memory killer stopped its process (10.1 GB resident), so it gave no
verdict, and ``make signoff`` failed. A minute before, the machine had 123 MB
free: besides the two sign-offs, a CI clone of the same commit was in its
own sign-off steps. The DRC jobs of the killed run went on without a
parent until about 13:00. The CI clone was stopped at 10:59 to protect the
remaining run (below), and release 1.1's whole sign-off must be run again on
a machine with nothing else on it.

The project's own checks in the same make, before sign-off, all passed. On
release 1.0's layout::

    equiv: PASS (build/flow/synth.v exit 0 in 29 s, build/checks/layout.v exit 0 in 77 s)
    scan-shift: PASS (build/checks/layout.v: 8 chains, 12469 flops, 3182 shifts)
    reset-x: PASS (RTL: checked 3899 edges from the reset on, 0 unknown outputs)
    chip-views: PASS

and on release 1.1's::

    equiv: PASS (build/eco/synth.v exit 0 in 30 s, build/eco/checks/layout.v exit 0 in 80 s)
    scan-shift: PASS (build/eco/checks/layout.v: 8 chains, 12469 flops, 3182 shifts)
    reset-x: PASS (ECO netlist: checked 3899 edges from the reset on, 0 unknown outputs)
    clock-insertion: PASS (insertion 0.993 to 2.604 ns, limit 3.0; register skew 0.488 ns, limit 0.6; SRAM leads 0.238 to 0.254 ns; east edge 2.454 ns; 12516 sinks)
    gds-layers: PASS (build/eco/final.gds, ... TopMetal2 0)
    check_floorplan: passed
    eco-reset-x-fails: PASS (release 1.0's netlist fails: cout_tdata is fffaffe1 with cout_tvalid low at 25569.792 ns, samples)
    eco-bench-fails: PASS (the RTL in rtl/ fails run numerics: 10 errors, first at edge 2235: cout_tdata 00000001 with cout_tvalid low, expected zero)
    eco-gating-mutants: PASS (4 of 4 mutants of the gating fail run numerics)
    chip-views: PASS

The feed points written from each routed layout equalled the committed
``signoff/cfr.feed.toml`` (762 VDD and 750 VSS crossings). ``make views``
gave release 1.0's seven SHA-256 sums again, and ``make eco-views`` gave
release 1.1's, the same as the project's build (the release notes list both).

signoff run --release
---------------------

Then ``signoff run signoff/cfr_eco.toml -j 6 --release --out
build/signoff/release_eco`` ran in the same clone, on the same build, from
12:55 to 13:36 UTC (41 min 19 s). It was started while the last two DRC decks
of ``make signoff`` (release 1.0's, and the orphaned one of the killed run)
were still running, since every file that it reads had been final since
10:29. With more than 10,000 cells a release run leaves out the kit's extra
DRC rules: its DRC ran the main deck with no marker. It ended::

    SIGNOFF PASS cfr_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The release bars found nothing open, ``goals`` passed 10 of 10 (the five
locked goals and the five of the change) and ``record`` 19 of 19 against
release 1.1's rows. Its check lines, with the notes and the ``lock`` line
left out::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        11 of 11 items passed, 23 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  placement    3 of 3 items passed, 101 s
    PASS  structure    6 of 6 items passed, 123 s
    PASS  antenna      1 of 1 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  grid         7 of 7 items passed, 316 s
    PASS  crossings    4 of 4 items passed, 412 s
    PASS  parasitics   3 of 3 items passed, 440 s
    PASS  electrical   19 of 19 items passed, 445 s
    PASS  corners      12 of 12 items passed, 469 s
    PASS  slack        42 of 42 items passed, 471 s
    PASS  equiv        6 of 6 items passed, 510 s
    PASS  exceptions   3 of 3 items passed, 693 s
    PASS  constrained  19 of 19 items passed, 695 s
    PASS  sdc          20 of 20 items passed, 697 s
    PASS  macros       11 of 11 items passed, 779 s
    PASS  frozen       6 of 6 items passed, 782 s
    PASS  gatesim      16 of 16 items passed, 958 s
    PASS  power        3 of 3 items passed, 1241 s
    PASS  rtl          7 of 7 items passed, 1934 s
    PASS  drc          3 of 3 items passed, 2040 s
    PASS  routing      6 of 6 items passed, 2142 s
    PASS  mutants      2 of 2 items passed, 2244 s
    PASS  ir           2 of 2 items passed, 2255 s
    PASS  lvs          11 of 11 items passed, 2458 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

Its figures: 110,559 placed cells, 1.7228 mm2 of cells, 4.2806 m of wire,
78.18 mW, setup +0.319 ns at the slow corner and hold +0.049 ns at the fast
one, clock skew 0.461 ns, port skew 0.295 ns, clock slew 102.7 ps, and the
frozen figures 39 cells added, 0 removed, 0 moved, 0 resized and 87 nets
rerouted.

This is not the whole sign-off that the release asks for: the kit's extra
DRC rules and the ``make signoff`` verdict of release 1.1's configuration are
still missing for commit de3d088.

CI
--

A CI clone of commit de3d088 (``.ci/run`` with an empty ``HOME``) passed its
first 29 steps, through the release 1.1 stage (``eco-layout``), and was then
stopped, as above. The steps after it (``eco-ci``, ``eco-scan-shift``,
``eco-reset-x``, ``eco-reset-x-fails``) passed in the project's build on the
same commit. An earlier CI clone of commit 2b77d65 ran to its end in 50 min
18 s, with 34 steps passed and one failed: the sign-off subset of release 1.1
lacked the bench and placement figures that the locked goals need, which
commit de3d088 adds.
