Runs
====

Every run that decided something about the floorplan or the flow has a record
beside this file, and one row below. A run names its RTL by the commit that
holds it, or, for runs made while the RTL was still being written, by the first
six digits of ``sha256sum rtl/*.v | sha256sum``. Slacks are from the layout
mode of the constraints (``scan_en`` and ``scan_mode`` free) at the slow corner
with 5% derates and 0.27 ns setup uncertainty, on ideal clocks and wires
estimated from the placement. Hold is not judged before the clock tree, and
the placement rows have no route overflow or DRC count. There the overflow
column gives the density overflow at the end of global placement. The clock tree
and route rows are the flow's own figures, on the built tree, with wires
estimated from the placement and extracted after routing. The rows of the
first whole sign-off, the layout checks, the whole sign-off and the release
are routed layouts judged by sign-off, with extracted parasitics; the routed
repair rows are the flow's own timing on extracted wires. The ECO rows are
release 1.1's change on release 1.0's routed layout, with the patched RTL of
``eco/``, judged by sign-off's layout checks. From the route on, the overflow is that of global routing and the DRC count the
router's.

=============================  =======  =======  ==================  ========  ========  ========  =======  ======================================
run                            RTL      NUM_GEN  stage reached       WNS (ns)  TNS (ns)  overflow  DRC      area
=============================  =======  =======  ==================  ========  ========  ========  =======  ======================================
`first_synthesis`_             12eacf   8        synthesis           +0.17     n/a       n/a       n/a      100,890 cells, 3.857 mm2 with SRAM
`grid_metal5`_                 b2f216   8        floorplan (failed)  n/a       n/a       n/a       n/a      die 3,172 x 1,982.5 um
`die`_                         b2f216   8        detailed placement  +0.31     0.00      0.0991    not run  die 3,200 x 2,000 um, 46.16%
`die`_                         b2f216   8        detailed placement  +0.32     0.00      0.0995    not run  die 3,172 x 1,982.5 um, 47.55%
`num_gen`_                     412e9c9  7        detailed placement  +0.31     0.00      0.0990    not run  100,457 placed cells, 41.73%
`num_gen`_                     412e9c9  8        detailed placement  +0.34     0.00      0.0985    not run  106,580 placed cells, 47.33%
`num_gen`_                     412e9c9  9        synthesis           +0.27     n/a       n/a       n/a      103,250 cells, 4.191 mm2 with SRAM
`die`_                         412e9c9  8        detailed placement  +0.16     0.00      n/a       not run  die 3,040 x 1,900 um, 56.05%
`die`_                         412e9c9  8        detailed placement  +0.43     0.00      0.0997    not run  106,752 placed cells, 56.05%
`clock_tree`_                  412e9c9  8        clock tree          n/a       n/a       n/a       not run  latency 1.47 to 3.11 ns, trees apart
`clock_tree`_                  412e9c9  8        clock tree          +0.479    0.00      n/a       not run  SRAM lead 0.247 to 0.252 ns
`route`_                       412e9c9  8        detailed route      +0.086    0.00      0         0        112,161 cells, hold +0.087 ns
`signoff_first`_               412e9c9  8        whole sign-off      +0.343    0.00      0         0        113,166 cells, hold +0.087 ns
`layout_checks`_               412e9c9  8        layout checks       +0.324    0.00      0         0        112,161 cells, hold +0.102 ns
`rtl_names`_                   412e9c9  8        rtl check (failed)  n/a       n/a       n/a       n/a      34 registers named apart
`route_repair`_                3848013  8        detailed route      -0.054    -0.06     0         0        layout of b4b406f, hold +0.075 ns
`route_repair`_                3848013  8        routed repair       +0.201    0.00      0         0        layout of b4b406f, hold +0.104 ns
`route_repair`_                3848013  8        routed repair       +0.201    0.00      0         0        layout of 059fe41, hold +0.130 ns
`signoff`_                     3848013  8        whole sign-off      +0.408    0.00      0         0        116,128 cells, hold +0.136 ns, PASS
`supply_feed`_                 3848013  8        ir check            n/a       n/a       n/a       n/a      layout of 059fe41, VDD 0.071%, VSS 0.084%
`hold_repair`_                 3848013  8        routed repair       +0.203    0.00      0         0        layout of b27ba33, 778 hold cells (4,665)
`signoff`_                     3848013  8        whole sign-off      +0.320    0.00      0         0        110,520 cells, hold +0.049 ns, PASS
`worst_paths`_                 3848013  8        routed layout       +0.203    0.00      0         0        layout of b27ba33, flow's extraction
`release`_                     3848013  8        release             +0.320    0.00      0         0        commit 4db1eb3, two runs PASS, views
`eco`_                         3848013  8        ECO layout checks   n/a       n/a       0         0        net and cell names equal, frozen stopped
`eco`_                         3848013  8        ECO layout checks   +0.319    0.00      0         0        83 nets rerouted over the goal of 72
`eco`_                         3848013  8        ECO layout checks   +0.319    0.00      0         0        110,559 cells, 87 nets rerouted, PASS
`release_1_1`_                 3848013  8        release             +0.319    0.00      0         0        commit c6a721f, three runs PASS
`measure_125`_                 8a35e30  8        clock tree          -0.499    -78.10    0.0986    not run  98,732 cells, 56.24%, route stopped
`grade_125`_                   dcc7242  8        global route        +0.236    0.00      n/a       not run  generator split, 60.42%
`grade_125`_                   0822117  8        global route        +0.232    0.00      n/a       not run  56.01%
`grade_125`_                   0822117  8        routed repair       +0.202    0.00      0         0        hold +0.074 ns, scratch build
`grade_125`_                   0822117  8        layout checks       +0.256    0.00      0         0        hold +0.091 ns, scratch build
`grade_125`_                   0822117  8        global route        -2.061    n/a       n/a       not run  generator regions, seed 1
`grade_125`_                   0822117  8        global route        +0.064    0.00      n/a       not run  generator regions, seed 2
`release_2_0`_                 0822117  8        release             +0.232    0.00      0         0        commit 2398611, two runs PASS
`power_recovery`_              361b7be  8        power check         n/a       n/a       0         0        74.168 mW, first gated layout
`power_recovery`_              361b7be  8        layout checks       +0.319    0.00      0         0        74.120 mW, 110,873 cells
`power_recovery`_              361b7be  8        timing checks       +0.329    0.00      0         0        hold +0.0495 ns, 55 hold cells
`release_2_1`_                 361b7be  8        release             +0.329    0.00      0         0        commit 7a67aae, two runs PASS
`spares`_                      361b7be  8        detailed placement  -0.40     -114.29   n/a       not run  69 spare groups, 56.88%, 358 um gap
`spares`_                      361b7be  8        routed repair       +0.200    0.00      0         0        70 spare groups, 56.89%, 112,557 cells
`spares`_                      361b7be  8        timing checks       +0.065    0.00      0         0        release 2.1's layout, kit's Liberty
`spares`_                      361b7be  8        timing checks       +0.097    0.00      0         0        hold +0.040 ns, 75.064 mW
`release_2_2`_                 361b7be  8        release             +0.097    0.00      0         0        commit 305dc82, two runs PASS
=============================  =======  =======  ==================  ========  ========  ========  =======  ======================================

The clock tree's design, trunk and SRAM clock lead are recorded in
`clock_tree`_. The power records ``power_2_0.rst`` and ``power_2_1.rst`` are
written by ``make power-record`` from a sign-off run's folder and say which.
The spare map ``spare_map.rst`` is written by ``make spare-map`` from the
routed layout and says which. Synthesis slacks are the synthesis tool's own estimate of the layout. The
pictures ``placed.png`` and ``routed.png`` are written by ``make picture`` and
``make routed-picture`` from the placed and repaired DEFs of release 2.2's
layout. They show the SRAMs, the placement density, the spare groups (small
highlighted blocks), where each unit's registers lie and the pin groups. The record of the
whole sign-off holds the latest run, with the earlier one beside it.

.. _first_synthesis: first_synthesis.rst
.. _num_gen: num_gen.rst
.. _grid_metal5: grid_metal5.rst
.. _die: die.rst
.. _route: route.rst
.. _signoff_first: signoff_first.rst
.. _clock_tree: clock_tree.rst
.. _layout_checks: layout_checks.rst
.. _rtl_names: rtl_names.rst
.. _route_repair: route_repair.rst
.. _signoff: signoff.rst
.. _supply_feed: supply_feed.rst
.. _hold_repair: hold_repair.rst
.. _worst_paths: worst_paths.rst
.. _release: release.rst
.. _eco: eco.rst
.. _release_1_1: release_1_1.rst
.. _measure_125: measure_125.rst
.. _grade_125: grade_125.rst
.. _release_2_0: release_2_0.rst
.. _power_recovery: power_recovery.rst
.. _release_2_1: release_2_1.rst
.. _spares: spares.rst
.. _release_2_2: release_2_2.rst
