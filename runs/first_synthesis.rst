First synthesis
===============

The first synthesis of the complete RTL (RTL 12eacf, ``NUM_GEN`` = 8) gave
these figures, from ``build/flow/synth/results.rpt``. The synthesis log's
summary line is kept with the tools (Log excerpts in their README). It put the
clock of 8.93 ns as met with 0.20 ns to spare, by its own estimate of the
layout.

=====================================  =============
figure                                 value
=====================================  =============
cells, buffers and tie cells included  100,890
registers                              11,701
area with the ten SRAMs                3.857 mm2
SRAM area                              2.423 mm2
standard-cell area                     1.434 mm2
=====================================  =============

The standard-cell area is 25% below the 1.9 mm2 that the plan's floorplan was
drawn for. Swapping in the scan flops after the floorplan adds about 0.17 mm2,
so the floorplan stage measures about 1.61 mm2. That shortfall is what keeps the
starting utilization under its target (see the die record).
