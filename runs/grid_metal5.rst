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

The Metal5 straps now belong to the macro grids of the upright SRAMs only,
where they cross the SRAMs' Metal4 supply pins, and the rails rise to TopMetal1
directly. The turned delay line is joined from TopMetal1 to its horizontal
Metal4 pins through Metal5. With that grid ``check_power_grid`` finds every
shape of VDD and VSS connected on the placed design, and every SRAM pin
(``VDD!``, ``VDDARRAY!``, ``VSS!``) is on VDD or VSS.

============================  ======================  =====================
grid                          floorplan               power grid check
============================  ======================  =====================
Metal5 straps over the core   PDN-0179, 68 channels   not reached
Metal5 straps over the SRAMs  built                   VDD and VSS connected
============================  ======================  =====================

Static IR drop was not analysed here. It is judged at sign-off on the routed
layout.
