Supply feed points
==================

Sign-off had computed the static IR drop with every TopMetal1 supply strap
fed along its whole length, which the chip does not do. The chip feeds the
block only where its own TopMetal2 straps cross the block's TopMetal1 straps
of the same net, through TopVia2. The integration notes and the
specification's floorplan section now fix those straps: east-west, 2.2 um
wide, 75.6 um pitch for each net (the pitch and width of the chip grid in the
kit's reference flow), ``VDD`` centred at y = 18.9 + 75.6 k um and ``VSS``
at y = 56.7 + 75.6 k um in the block's coordinates.

``make feed-points`` runs ``scripts/feed_points.py``, which reads the
TopMetal1 stripes of the routed DEF and writes each same-net crossing's
centre, on TopMetal1, as a sign-off feed point (``signoff/cfr.feed.toml``,
included by ``signoff/cfr.toml``): 762 points on 32 ``VDD`` straps and 750 on
30 ``VSS`` straps. ``make feed-points-current`` checks in CI that the
committed file matches the routed layout.

Sign-off's ir check was run alone on the routed layout of commit 059fe41
(``signoff run signoff/cfr.toml --only ir -D layout=...``, 17 min), with the
same workload power as the whole run::

    PASS  ir           2 of 2 items passed, 1018 s
            note: static, with ideal supplies: VDD at the 762 points of power.sources; VSS at the 750 points of power.sources
    drop/VDD  0.070583 % (at most 3), 0.847 mV at _094068_ (427.945, 744.995)
    drop/VSS  0.084333 % (at most 3), 1.01 mV at g_gen[2].u_generator.data_coefficient[2]$_DFF_P_ (1319.46, 1307.58)

===========================  ==========  ==========  ========
feed                         VDD         VSS         power
===========================  ==========  ==========  ========
every strap, whole length    0.070%      0.084%      78.8 mW
1,512 strap crossings        0.0706%     0.0843%     78.8 mW
===========================  ==========  ==========  ========

The drop hardly moves, because it arises in the Metal1 rails between the
TopMetal1 straps, 100 um apart, and not along the straps: a TopMetal1 strap
6 um wide carries its current at most 37.8 um to the next feed point. The
block uses 0.084% of the supply, 2.8% of the specification's 3%, which
leaves 2.916% of the supply (35 mV at 1.2 V) for the chip's own grid down to
the crossings.

Not modelled: the TopVia2 arrays themselves (a feed point is an ideal source
on TopMetal1), dynamic drop, and current density, which sign-off does not
judge (its per-segment currents are in the run's ir folder).

The whole sign-off of commit 10a7b2e, on the layout of the hold repair, fed at
the same 1,512 points, measured 0.069% on ``VDD`` (0.826 mV) and 0.042% on
``VSS`` (0.500 mV) at 78.2 mW. The block then uses 2.3% of the limit.
