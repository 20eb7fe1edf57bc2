Generator count
===============

``NUM_GEN`` is set to the count whose placed design comes nearest 105,000
cells. The committed RTL (412e9c9) was synthesized at 7, 8 and 9 generators,
and placed at 7 and 8 on the same die (3,172 x 1,982.5 um). Nine generators do
not fit the two SRAM rows, so that count was synthesized only.

=========  ===========  ==========  ================  ============  ========
NUM_GEN    synthesized  registers   cells after scan  placed cells  WNS (ns)
=========  ===========  ==========  ================  ============  ========
7          92,322       12,112      1.549 mm2         100,457       +0.31
8          97,624       12,469      1.618 mm2         106,580       +0.34
9          103,250      12,826      n/a               n/a           n/a
=========  ===========  ==========  ================  ============  ========

Placed cells exclude the SRAMs and include the port buffers and what placement
repair added. Eight generators miss 105,000 by 1,580 cells and seven by 4,543,
so ``NUM_GEN`` stays at 8. Each generator adds about 5,300 synthesized cells
and 6,100 placed ones.

The placed worst paths at eight generators are the SRAM reads, from the macro's
clock pin to its read register (7.84 ns of clock to output with the late
derate)::

    g_gen[0].u_pulse_buffer.read_data[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.32    7.98    0.34 (MET)
    g_gen[2].u_pulse_buffer.read_data[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.32    7.97    0.35 (MET)

and then the generators' complex multiply, behind the read registers::

    g_gen[2].u_generator.product_qi[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.31    7.85    0.45 (MET)
    g_gen[5].u_generator.product_ii[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.31    7.81    0.48 (MET)

The read registers are scan flops, whose setup (0.35 ns) is about 0.15 ns more
than a plain flop's. These slacks come before the clock tree, which is planned
to clock the SRAMs 0.2 to 0.3 ns ahead of their read registers.
