Power grid without core Metal5 straps
=====================================

The first grid had Metal1 rails, Metal5 horizontal straps over the whole core
and TopMetal1 vertical straps, with the rails joined to TopMetal1 and the
Metal5 straps to TopMetal1. The grid generator stopped::

    [WARNING PDN-0178] Remaining channel (15.3600, 26.2400) - (75.3600, 41.8000) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (15.3600, 64.0400) - (75.3600, 79.6000) on Metal1 for nets: VDD
    ...
    [ERROR PDN-0179] Unable to repair all channels.

All 68 channels were VDD rails, each lying under a VSS Metal5 strap. Metal5 runs
parallel to the rails, so a rail under a strap of the other net has no place at
which a via stack can rise to TopMetal1, along its whole length.

The cause was the straps' offset, not Metal5 as such. The rails alternate
between the nets every 3.78 um, so straps centred over rails of their own net
(VDD straps on VDD rails, VSS straps an odd number of rows away on VSS rails)
cut no rail off, and a grid built that way would have passed.

The grid was kept without core Metal5 straps, for these reasons, measured on
the routed layout of commit 059fe41:

- The rails rise to the TopMetal1 straps directly, every 100 um. With the
  block fed only where the chip's TopMetal2 straps cross its TopMetal1 straps
  (1,512 feed points, runs record of the supply feed points), the
  static drop is 0.071% on VDD and 0.084% on VSS at 78.8 mW, under 3% of the
  specification's 3% limit. Metal5 straps could only shorten the rail
  segments between TopMetal1 straps, which carry part of a drop that is already
  negligible.
- Core straps of 2.2 um at a 75.6 um pitch, one per net, would take about 14
  of every 180 horizontal Metal5 tracks (8%) over the rows, with their spacing.
  The route uses 638 mm of Metal5, about 9% of its track length over the
  rows (whole sign-off of commit f73bc08), so the tracks are not short either. The straps are left out because the
  drop does not need them, not because they do not fit.

The Metal5 straps belong to the macro grids of the upright SRAMs only, where
they cross the SRAMs' Metal4 supply pins, and the rails rise to TopMetal1
directly. The turned delay line is joined from TopMetal1 to its horizontal
Metal4 pins through Metal5. With that grid ``check_power_grid`` finds every
shape of VDD and VSS connected, and every SRAM pin (``VDD!``, ``VDDARRAY!``,
``VSS!``) is on VDD or VSS.

============================  ======================  =====================
grid                          floorplan               power grid check
============================  ======================  =====================
Metal5 straps over the core   PDN-0179, 68 channels   not reached
(offset across both nets)
Metal5 straps over the SRAMs  built                   VDD and VSS connected
============================  ======================  =====================

Core straps centred on rails of their own net were not built or routed here,
so their effect on the route is estimated from track counts, not measured.
