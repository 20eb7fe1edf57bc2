Release 1.1
===========

Release 1.1 is the layout built at commit c6a721f:
release 1.0's routed layout (RTL of commit 3848013, routed DEF
``1c3899d63a8d...``) with the release 1.1 change made on it by
``flow/eco_zero_invalid.tcl`` and the patched RTL of ``eco/``. The runs record
of the release 1.1 change describes the change itself. Commit c6a721f builds
the same files as commit de3d088: it changed only records (README, runs
records, release notes and integration notes).

Release 1.1 is signed off. In one fresh clone of commit c6a721f with an
empty ``HOME`` (``env -i`` with ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``PYTHON`` alone), on one build, with nothing else running
on the machine:

- ``make signoff`` ended in ``SIGNOFF PASS`` on both configurations;
- ``signoff run signoff/cfr_eco.toml -j 6 --release`` then ended in
  ``SIGNOFF PASS``.

make signoff
------------

``make signoff``, from 14:21:54 to 17:05:45 UTC (2 h 44 min), exit status 0.
The build of both layouts to GDS, with the pictures, both sets of views and
the project's own checks on each layout, took 11 min. The two whole
sign-offs then ran side by side from 14:32:54 UTC; release 1.0's ended at
17:02:55 and release 1.1's at 17:05:45, each last with DRC and the kit's
extra rules (8,999 s and 9,154 s). The machine's available memory fell to
3.4 GB of 47 GB at its lowest (15:46 UTC), sampled every 10 s.

Release 1.0's configuration ended::

    SIGNOFF PASS cfr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with ``goals`` 5 of 5 and ``record`` 19 of 19. Its figures equal those of
release 1.0's own runs (setup +0.320 ns slow, hold +0.049 ns fast, 78.17 mW,
110,520 placed cells).

Release 1.1's configuration ended::

    SIGNOFF PASS cfr_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Its check lines, with the notes and the ``lock`` line left out::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        11 of 11 items passed, 32 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  placement    3 of 3 items passed, 115 s
    PASS  structure    6 of 6 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  grid         7 of 7 items passed, 175 s
    PASS  antenna      1 of 1 items passed, 222 s
    PASS  macros       11 of 11 items passed, 400 s
    PASS  crossings    4 of 4 items passed, 451 s
    PASS  parasitics   3 of 3 items passed, 492 s
    PASS  electrical   19 of 19 items passed, 493 s
    PASS  slack        42 of 42 items passed, 501 s
    PASS  corners      12 of 12 items passed, 504 s
    PASS  equiv        6 of 6 items passed, 535 s
    PASS  exceptions   3 of 3 items passed, 811 s
    PASS  constrained  19 of 19 items passed, 813 s
    PASS  clocks       10 of 10 items passed, 813 s
    PASS  sdc          20 of 20 items passed, 814 s
    PASS  frozen       6 of 6 items passed, 916 s
    PASS  gatesim      16 of 16 items passed, 1152 s
    PASS  power        3 of 3 items passed, 1525 s
    PASS  routing      6 of 6 items passed, 1671 s
    PASS  rtl          7 of 7 items passed, 2388 s
    PASS  ir           2 of 2 items passed, 2635 s
    PASS  lvs          11 of 11 items passed, 2750 s
    PASS  mutants      2 of 2 items passed, 2780 s
    PASS  drc          3 of 3 items passed, 9154 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

Its figures: 110,559 placed cells, 1.7228 mm2 of cells, 4.2806 m of wire,
78.18 mW, setup +0.319 ns at the slow corner and hold +0.049 ns at the fast
one (shift mode +0.049 ns), clock skew 0.461 ns, port skew 0.295 ns, clock
slew 102.7 ps, IR drop 0.069% on VDD and 0.042% on VSS, DRC with 862 rules
and no marker, LVS 239,940 instances compared with no fault, coverage 100% of
lines and 99.6% of branches, mutants 96.7% (survivor 13, as in release 1.0)
and 100% of control mutants. The frozen check kept ports, pins, pin order,
outline, clock tree and placement with 0 changes each, and its figures met
the goals of the change:

==============  =====  ==========
figure          value  goal
==============  =====  ==========
cells_added     39     39 to 39
cells_removed   0      at most 0
cells_moved     0      at most 0
cells_resized   0      (no goal)
nets_rerouted   87     at most 100
==============  =====  ==========

The project's own checks in the same make, before sign-off, all passed. On
release 1.0's layout::

    equiv: PASS (build/flow/synth.v exit 0 in 33 s, build/checks/layout.v exit 0 in 81 s)
    scan-shift: PASS (build/checks/layout.v: 8 chains, 12469 flops, 3182 shifts)
    reset-x: PASS (RTL: checked 3899 edges from the reset on, 0 unknown outputs)
    clock-insertion: PASS (insertion 0.993 to 2.603 ns, limit 3.0; register skew 0.488 ns, limit 0.6; SRAM leads 0.238 to 0.254 ns; east edge 2.454 ns; 12516 sinks)
    gds-layers: PASS (build/flow/final.gds, ... TopMetal2 0)
    check_floorplan: passed
    chip-views: PASS

and on release 1.1's::

    equiv: PASS (build/eco/synth.v exit 0 in 32 s, build/eco/checks/layout.v exit 0 in 79 s)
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
``signoff/cfr.feed.toml`` (762 VDD and 750 VSS crossings). The clone's working tree was unchanged afterwards:
the close picture that make writes again (``runs/eco_output_registers.png``)
came out byte for byte as committed.

Release 1.1's views from ``make eco-views`` in the clone (the same sums as the
project's build; ``cfr.lef`` equals release 1.0's)::

    file                 bytes  sha256
    cfr.lef              86429  a4c12c598be4543a6332ad13c57bacf62321a1f764f43cc8838259342a808e76
    cfr_slow.lib        466860  88605a865f6daa99e5cdbfacff4300dc552b41b4b7fc5888741a8ab076de87c9
    cfr_fast.lib        468401  df0eba312ac6545d8028dc51e804c4f07c8e6616e48ad8974bb2fa3f86f5c7b6
    cfr.v             14457554  98b9e0ba071b1bd9bbc2e1ff73914858c813949e31e2adea9efeeedac29271bb
    cfr.spef         157272513  e075c72df53b757e1104c0f4542fe5af64c41ae268020819f6913859c5c66b64
    cfr.sdc              65246  19e5f9a1f49f39babcaf8079fe2dfeda5749c01584d665e03b61d2c2f7b44cad
    cfr.gds          118180446  b906a356cd07af591938de93324a702aa9cd8c481ba3c0d256355f0fda1bbb75

and ``make views`` gave release 1.0's seven sums again (release notes,
Release 1.0). Each timing model is written in a session with its own corner
alone; in the clone, ``cout_tdata[25]``'s rising clock-to-output table starts
at 3.113 ns in ``cfr_slow.lib`` and at 1.401 ns in ``cfr_fast.lib``.

signoff run --release
---------------------

Then ``signoff run signoff/cfr_eco.toml -j 6 --release --out
build/signoff/release_eco`` ran in the same clone, on the same build, from
17:26:54 to 18:08:34 UTC (41 min 40 s), with nothing else running. With more
than 10,000 cells a release run leaves out the kit's extra DRC rules (its
note says so); its DRC ran 590 rules of the main deck with no marker, and the
whole sign-off above ran all 862. It ended::

    SIGNOFF PASS cfr_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The release bars found nothing open, ``goals`` passed 10 of 10 (the five
locked goals and the five of the change) and ``record`` 19 of 19 against
release 1.1's rows. Its check lines, with the notes and the ``lock`` line
left out::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        11 of 11 items passed, 23 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  structure    6 of 6 items passed, 127 s
    PASS  grid         7 of 7 items passed, 131 s
    PASS  antenna      1 of 1 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 268 s
    PASS  crossings    4 of 4 items passed, 313 s
    PASS  macros       11 of 11 items passed, 399 s
    PASS  equiv        6 of 6 items passed, 427 s
    PASS  parasitics   3 of 3 items passed, 529 s
    PASS  electrical   19 of 19 items passed, 531 s
    PASS  slack        42 of 42 items passed, 540 s
    PASS  corners      12 of 12 items passed, 554 s
    PASS  frozen       6 of 6 items passed, 724 s
    PASS  exceptions   3 of 3 items passed, 829 s
    PASS  constrained  19 of 19 items passed, 830 s
    PASS  clocks       10 of 10 items passed, 830 s
    PASS  sdc          20 of 20 items passed, 832 s
    PASS  gatesim      16 of 16 items passed, 1064 s
    PASS  power        3 of 3 items passed, 1648 s
    PASS  lvs          11 of 11 items passed, 1749 s
    PASS  drc          3 of 3 items passed, 1863 s
    PASS  routing      6 of 6 items passed, 2100 s
    PASS  mutants      2 of 2 items passed, 2196 s
    PASS  ir           2 of 2 items passed, 2362 s
    PASS  rtl          7 of 7 items passed, 2482 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

Its figures equal those of the whole sign-off above: 110,559 placed cells,
setup +0.319 ns slow, hold +0.049 ns fast, 78.18 mW, and the frozen figures
39 cells added, 0 removed, 0 moved, 0 resized and 87 nets rerouted.

CI
--

CI (``.ci/run`` on a clean checkout of commit c6a721f, with an empty
``HOME``) passed in 2,453 s (40 min 53 s), release 1.1's stage and checks
included.

The earlier attempt
-------------------

A first ``make signoff`` in a clone of commit de3d088 (same build inputs)
ended release 1.0's configuration in ``SIGNOFF PASS`` with 29 checks, but
release 1.1's whole run was killed by the kernel's out-of-memory killer (10.1
GB resident) after 20 checks had passed, because a CI clone ran on the
machine beside the two sign-offs. ``signoff run --release`` on that build
passed with 30 checks. That attempt signs nothing off; the runs above, on a
machine with nothing else running, replace it.

A later run from a clean clone
------------------------------

In a later fresh clone of commit d448430 (the records of this release after
its release commit, with the same build inputs), with an empty ``HOME`` and
nothing else running, ``make signoff`` failed. Release 1.0's configuration
ended in ``SIGNOFF PASS`` with 30 checks, ``lock`` included, and all fourteen
view sums of both releases equalled their records, but the kernel killed
release 1.1's sign-off for lack of memory (a 9.5 GB sign-off process, 15
minutes after the two sign-offs started side by side). Run alone afterwards on
the same build, release 1.1's configuration ended in ``SIGNOFF PASS`` with 31
checks, ``lock`` included, in 67 minutes, with the figures above (setup
+0.319 ns, hold +0.049 ns, 78.18 mW, goals 10 of 10). ``make signoff`` of
commit c6a721f starts both sign-offs side by side and does not fit this
machine's 47 GB. The way that fits runs the two make lines of its
``signoff`` target and then the two sign-offs one after the other, as the
README gives it.
