Die size
========

The die is derived from the first synthesis for a measured starting
utilization of 56%, with the standard cells counted after the scan swap and the
free area taken as the rows that the macros, their 20 um halos and the channel
blockages leave. It must keep 1.6:1, stay within 7 mm2 and keep the plan's
rows, channels and orientations.

Plan's rows
-----------

With the prototype store in the north row, four pulse buffers, the store, two
50 um channels and two 30 um gaps take 4 x 685.49 + 236.80 + 100 + 60 =
3,138.76 um, so the die must be at least 3,172 um wide. The smallest die that
holds the row, 3,172 x 1,982.5 um (6.289 mm2), gave for RTL 412e9c9::

    floorplan: cell area 1618499 um2, free area 3419278 um2, starting utilization 47.33%
    floorplan: free area for 56.0% would be 2890177 um2

On the earlier RTL snapshot b2f216 the plan's own die, 3,200 x 2,000 um, gave
46.16% and the smallest one 47.55%. The cells need 2.890 mm2 of free rows, and the macros, halos and blockages
take about 2.7 mm2 of the core, so the core must be about 5.6 mm2 and the die
about 3,040 um wide. That core holds the south row (2,982 um) but not the north
row with the store in it.

Store in the band
-----------------

The store is written by the packet port, whose pins are on the north edge, and
read by the rebuild engine at the centre, so it was moved from the north row
into the band below the north channel: orientation N, centred on the channel
and halfway down to the band's centre. The north row then holds four buffers
around one north channel, which takes every north pin and is widened to
100 um. It is 2,802 um long and no longer sets the width. The die was found
from three trial widths at 1.6:1 (floorplan stage only, in a scratch folder)
and then built in full:

====================  ===========  ============  ==========
die                   area         free rows     utilization
====================  ===========  ============  ==========
3,016 x 1,885 um      5.685 mm2    2.807 mm2     57.65%
3,032 x 1,895 um      5.746 mm2    2.864 mm2     56.50%
3,040 x 1,900 um      5.776 mm2    2.888 mm2     56.05%
3,048 x 1,905 um      5.806 mm2    2.922 mm2     55.40%
====================  ===========  ============  ==========

``flow/settings.tcl`` now uses 3,040 x 1,900 um. The band is 1,099 um high, and
the delay line leaves about 165 um of rows beyond the halos above and below it.

Read registers
--------------

The first placement on the new die met the clock by 0.16 ns only. Its worst
paths were SRAM reads whose register had been pulled far from the macro::

    g_gen[3].u_pulse_buffer.u_macro/B_DOUT[15] (RM_IHPSG13_2P_1024x32_c2_bm_bist)   7.841
    rebuffer17384/Y (sg13g2_inv_8)                                                 0.115
    rebuffer17385/Y (sg13g2_inv_16)                                                0.172
    g_gen[3].u_pulse_buffer.read_data[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)             0.026
    slack (MET)                                                                     0.158

The register stood at (1,404, 998) um, about 1.1 mm from its pin at
(2,499, 1,497) um. The floorplan now places each of the 304 read registers on
the first row outside the halo, opposite its data pin, and keeps it there
(``flow/read_registers.tcl``). The worst placed slack returned to the level of
the old die.

Figures
-------

All on RTL 412e9c9, ``NUM_GEN`` = 8, layout mode at the slow corner on ideal
clocks.

========================================  ============  ===========  ==============  ========
floorplan                                 utilization   free rows    placed cells    WNS (ns)
========================================  ============  ===========  ==============  ========
plan's rows, 3,172 x 1,982.5 um           47.33%        3.419 mm2    106,580         +0.34
store in the band, 3,040 x 1,900 um       56.05%        2.888 mm2    n/a             +0.16
the same, read registers at the pins      56.05%        2.888 mm2    106,752         +0.43
========================================  ============  ===========  ==============  ========

``make check-floorplan`` passes on the last layout, with a new check of the
die's ratio and area. Placement density overflow ended at 0.0997. Routing,
the clock tree and hold were not run for this record.
