First whole sign-off
====================

The first whole sign-off run judged the routed layout of RTL 412e9c9 and the
bench of commit 49b4c32, from a frozen copy of the flow's output made at
09:24 (``signoff run signoff/cfr.toml -D layout=build/frozen1``, six cores,
2 h 10 min, most of it the DRC deck's extra rules). Its last line::

    SIGNOFF FAIL cfr (not signed off): 18 passed; failed: mutants, gatesim, equiv, rtl,
    structure, crossings, power, ir, parasitics, clocks, goals, record

Passed: lock, design, bench, size, coverage (100% of lines, 99.6% of
branches), placement, antenna, grid, electrical, slack, corners, macros,
exceptions, constrained, sdc, routing (no router violation), LVS and DRC
(main and extra rules, no marker).

=========================  =============  =============  =============
figure                     slow           typical        fast
=========================  =============  =============  =============
setup slack, ``func``      +0.343 ns      +2.768 ns      +3.130 ns
hold slack, ``func``       +0.305 ns      +0.169 ns      +0.087 ns
setup slack, ``shift``     +26.72 ns      +27.86 ns      +28.50 ns
hold slack, ``shift``      +0.305 ns      +0.169 ns      +0.087 ns
mean clock arrival         1.852 ns       1.185 ns       0.811 ns
=========================  =============  =============  =============

Clock skew 0.539 ns and port skew 0.473 ns, 113,166 placed cells, cell area
1.742 mm2, utilization with macros 74.1%, wire 4.26 m, no DRC marker.

The failures, their causes and the fixes:

- gatesim (final netlist), equiv, rtl, structure, crossings, power and ir did
  not run: the netlist written from the layout held a clock trunk buffer and
  a net of the same name (``clock_trunk_0``), which the netlist reader
  refuses::

      ERROR: Cannot add cell `\clock_trunk_0' because a signal with the same
      name was already created

  The trunk's buffers and nets now have names of their own. These checks
  have not been run again since.
- parasitics: the six trunk nets had no parasitics, for the same reason.
- clocks: the clock slew at 18 read-register clock pins was 205.8 ps at the
  typical corner against 150 ps. Each SRAM's delay cell drove every read
  register of its leaf. The delay cells now drive groups of read registers.
- mutants: 29 of 30 and 20 of 20 were caught, which passes the bars, but the
  run read a pending row that no longer applied. goals: likewise for the
  throughput row (the figure is now 1.0).
- record: runs/signoff.csv has no row yet, because no whole run has passed to
  record.
- The gate simulation of the synthesized netlist passed from all four
  starts.
