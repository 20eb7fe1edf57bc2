Die size
========

The die was to be derived from the first synthesis for a measured starting
utilization of 56%, with the standard cells counted after the scan swap and the
free area taken as the rows that the macros, their 20 um halos and the channel
blockages leave. It must keep 1.6:1, stay within 7 mm2 and hold the plan's SRAM
rows.

The north row fixes the width. Four pulse buffers, the prototype store, two
50 um channels and two 30 um gaps take 4 x 685.49 + 236.80 + 100 + 60 =
3,138.76 um, so with the core 15 um inside the die and snapped to the site grid
the die must be at least 3,170 um wide. The smallest die that holds the row is
3,172 x 1,982.5 um (6.289 mm2), and ``flow/settings.tcl`` now uses it. The
floorplan stage then reported, for RTL b2f216::

    floorplan: cell area 1625804 um2, free area 3419278 um2, starting utilization 47.55%
    floorplan: free area for 56.0% would be 2900101 um2

=======================  ==================  ===========  ===========  ============  ========
die                      area                free area    cell area    utilization   WNS (ns)
=======================  ==================  ===========  ===========  ============  ========
3,200 x 2,000 um (plan)  6.400 mm2           3.522 mm2    1.626 mm2    46.16%        +0.31
3,172 x 1,982.5 um       6.289 mm2           3.419 mm2    1.626 mm2    47.55%        +0.32
=======================  ==================  ===========  ===========  ============  ========

The target is out of reach with this floorplan. The cells need 2.90 mm2 of free
rows, and the macros, halos and blockages take 2.70 mm2 of the core, so the
core would have to be about 5.60 mm2 and the die about 3,032 x 1,895 um
(5.75 mm2). Its core, some 3,002 um wide, holds the south row (2,982 um) but
not the north row. With the prototype store out of the north row, the row
shrinks to 2,852 um and that die fits. That moves a macro that the plan places,
so it is left for a reviewed change of the floorplan. Until then the check of
the floorplan fails on utilization, and every other floorplan and scan target
passes. On the committed RTL (412e9c9) the same die gives 47.33%.
