Almada-CFR design review
========================

The architecture was reviewed against the requirements before any design
work. Each row gives a failing case that the review showed, its severity, the
fix that the specification now carries, and the bench run or flow run that
covers it. A second review of the plan added DR-19 to DR-23. Bench runs are
named by their ``+test`` argument. The status column gives the result of the
bench at commit 49b4c32 and of the layout and sign-off runs that the README
names.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 18 16

   * - id
     - failing case
     - fix
     - cover
     - status
   * - DR-1
     - A hop set ending 20 cycles after a strobe must wait for a generator
       that still reads the old half, and arms about 2,580 cycles after the
       packet.
     - Interface rule: the hop set's last word comes at least 1,100 cycles
       after the previous swapping strobe. An earlier one waits until the
       swap plus 1,100, arms late and sets ``late_arm``.
     - ``sequencing``
     - passes
   * - DR-2
     - A generator freed or gated while its last taps are still in its
       pipeline freezes them or scales them by the next coefficient.
     - A valid bit, the coefficient and the conjugate flag travel with every
       tap. The gate stays open while any stage is valid, the output is zero
       without a valid tap, and the SRAM enables fall before the gate closes.
     - ``generators``, SRAM wrapper assertions
     - passes
   * - DR-3
     - Twelve carriers at full weight saturate unnormalised taps, and signed
       weights can cancel the centre tap.
     - Unsigned weights, taps normalised by ``1 / (G[511] * sum of W)``,
       centre tap written as ``1 - 2^-15``, zero total weight reported.
     - ``numerics``
     - passes
   * - DR-4
     - A second hop set starts while the first is armed, and a strobe swaps
       in a half that is being written.
     - A rebuild clears armed when it starts, and a strobe with nothing armed
       keeps the old pulse.
     - ``sequencing``
     - passes
   * - DR-5
     - A registered ``pkt_tready`` falls too late to hold the next packet's
       words, which overwrite the hop set or the store during a rebuild.
     - ``pkt_tready`` sampled low from ``t_h + 2`` (``t_h`` the edge that
       accepts a hop set's last word) until armed, a one-word skid register
       for the word accepted at ``t_h + 1``, working copy of the hop set
       taken at the start; the interface description, Rebuild timing, gives
       the edges at which ``pkt_tready`` rises again.
     - ``packets``
     - passes
   * - DR-6
     - A hop set after reset builds a pulse from unwritten SRAM.
     - Prototype-loaded flag, hop set refused while it is clear, SRAM
       contents not trusted after reset.
     - ``reset``, ``packets``, four-state simulation
     - passes (bench runs and the four-state run)
   * - DR-7
     - Flush with the north row, the delay line blocks pulse buffer 0's pins
       and its read registers end up 420 um away.
     - Delay line centred in the band's height.
     - floorplan picture, placed slack of every SRAM read path
     - passes: SRAM reads met at placement (+0.43 ns) and in the whole
       sign-off (setup +0.408 ns at the slow corner)
   * - DR-8
     - A generator count tuned to the cell count breaks the floorplan above
       eight.
     - The count is set at the first synthesis within 3 to 10, the scripts
       place the buffers by query, and a count other than 8 gets a new
       floorplan and review.
     - first synthesis and placed counts in the runs record
     - eight chosen at placement (106,752 cells against 100,457 at seven); the
       whole sign-off counts 116,128 placed cells with the tree and hold
       buffers, so seven may be nearer 105,000 there (open)

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 18 16

   * - id
     - failing case
     - fix
     - cover
     - status
   * - DR-9
     - The peak-to-tap time is not visible at the ports as budgeted.
     - Figure defined as latency less 511, budget ``L + P <= 32``.
     - ``workload`` figures
     - passes (31 cycles)
   * - DR-10
     - A threshold change while a sample is between compare and coefficient
       gives a coefficient of the wrong sign.
     - Settings switch at a strobe for samples taken from its edge on, and the
       effective threshold travels with the peak.
     - ``detection``
     - passes
   * - DR-11
     - Round half up is not symmetric, and ``-(-32768)`` overflows 16 bits.
     - The second half is the conjugate of the stored word, negated at full
       width inside the multiply.
     - ``numerics``
     - passes
   * - DR-12
     - Full-scale samples need a 17-bit magnitude, and generator outputs and
       their sum need integer and growth bits.
     - Word lengths fixed in the specification.
     - ``numerics``
     - passes
   * - DR-13
     - A scan shift writes the SRAMs at random.
     - Enables held low while ``scan_mode`` is high.
     - scan shift simulation
     - passes (scan shift simulation; ``generators`` scan windows)
   * - DR-14
     - After a reset in mid-packet a data word decodes as a header.
     - Marker, type, reserved bits and length checked against ``pkt_tlast``;
       a failed packet is discarded to its last word and flagged.
     - ``reset``, ``packets``
     - passes
   * - DR-15
     - Events in one cycle have no defined order.
     - The specification orders them: strobe first, then the rebuild start;
       a peak at a strobe's edge plays the new pulse.
     - ``sequencing``, ``detection``
     - passes
   * - DR-16
     - The plan's pockets give 54% utilization, not 56%.
     - Die re-derived from the first synthesis for a measured 56%.
     - floorplan check
     - passes (56.05%)
   * - DR-17
     - The SRAM read margin is close to the skew budget.
     - Macro clock pins clocked 0.2 to 0.3 ns ahead of their read registers.
     - routed slack of every SRAM read
     - passes: leads 0.235 to 0.263 ns (clock insertion check), setup
       +0.408 ns in the whole sign-off
   * - DR-18
     - Default clock wire from the corner gives 3.0 to 3.1 ns of insertion.
     - Trunk on Metal4 and Metal5 with a wide rule.
     - insertion and skew measurement on the routed layout
     - passes: insertion 1.017 to 2.609 ns, register skew 0.527 ns (clock
       insertion check on the routed layout of commit 059fe41)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 18 16

   * - id
     - failing case
     - fix
     - cover
     - status
   * - DR-19
     - A hop set that builds no pulse (refused, or zero total weight) kept
       ``pkt_tready`` low until reset, so the prototype that would cure it
       could not enter.
     - ``pkt_tready`` is released when the hop set is armed, refused or
       reported as zero weight.
     - ``packets``
     - passes
   * - DR-20
     - One flat crest of an EDGE carrier has several rounding maxima, each
       starting a pulse that removes the whole excess.
     - Hold-off window: for ``H`` samples after a peak, a maximum counts only
       if it exceeds that peak by more than the margin ``M``, and it cancels
       only its excess over that peak.
     - ``detection``
     - passes
   * - DR-21
     - An incomplete prototype packet overwrites part of the store while the
       loaded flag stays set.
     - The flag is cleared by the packet's first tap and set only when its
       last word passes the length check.
     - ``packets``
     - passes
   * - DR-22
     - A peak near a strobe is compared with one threshold and scaled with
       another.
     - The effective threshold is captured with the peak and carried to the
       scaler.
     - ``detection``
     - passes
   * - DR-23
     - A generator stays busy after its last tap address, so an allowed
       overlap is dropped.
     - A generator is free again 1,023 cycles after its peak; coefficient and
       conjugate flag travel with each tap.
     - ``generators``
     - passes

Floorplan review
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 18 16

   * - id
     - failing case
     - fix
     - cover
     - status
   * - DR-24
     - The first synthesis gave 1.62 mm2 of cells after the scan swap, not
       1.9 mm2. The plan's north row (four buffers, the prototype store and
       two channels, 3,139 um) forces a die at least 3,170 um wide, which
       leaves 47.3% utilization against the specification's 56%.
     - The prototype store moves into the band below a single 100 um north
       channel, between the packet port and the rebuild engine. The die
       shrinks to 3,040 um by 1,900 um (1.6:1) for a measured 56.05%.
     - floorplan check, runs record of the die
     - passes (56.05%)

Release 1.1 change review
-------------------------

The plan of the release 1.1 change was reviewed from the requirements, the
specification and the release 1.0 layout alone. The status column gives the
outcome on the layout of release 1.1 (commit 8913d5e) and its checks. Release 1.0 figures are the
layout tool's reading of its routed layout and extraction. Figures called the
trial come from the plan's cells, connections and placement applied to a copy
of that layout, then routed incrementally and extracted, with its views
written and its timing read at both corners in functional mode only. The trial
is not the release 1.1 layout. All hold slacks include the constraints' 50 ps
of hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 18 16

   * - id
     - failing case
     - fix
     - cover
     - status
   * - DR-25
     - Serious. The plan routes 72 nets again, expects no other net to
       change and sets a goal of at most 72 nets routed again. The router
       rips up neighbours to clear the violations of its first pass (14 on
       Metal2 in the trial). The trial changed the wires of 85 nets, the 72
       planned and 13 others. Among them are two clock leaf nets (one clocks
       ``cout_tdata[0]`` and ``cout_tdata[7]``), three scan enable and two
       reset buffer nets, and the net from the ``cout_tdata[13]`` register to
       its output buffer. Release 1.0's own repair stage did the same. It
       routed 121 nets again and 130 changed, one of the extra ones a clock
       net. The goal then fails, and the stage's timing report, which covers
       only the planned nets, does not see the others.
     - The goal allows for the router's neighbours (at most 100 nets, against
       85 in the trial). The stage lists every net whose wires changed outside
       the plan, puts the end points that they reach into its timing
       comparison, and reports the clock latency of the sinks of a changed
       clock net. The stage also runs the antenna check after routing, since
       the trial's global route found one antenna violation on the new nets
       (mended by a jumper, none after routing).
     - ECO stage report of the changed nets, frozen check of sign-off
     - fixed: goal of at most 100; 87 nets changed, 15 of them reworked
       by the router and listed by the stage (runs record Release 1.1
       change)
   * - DR-26
     - Minor. "Hold slack can only grow" does not hold for the other loads of
       the 33 existing nets routed again, which gain no cell. In the trial
       ``u_reduction.output_data[3][31]`` SCD (a load of bit 5's D net) fell
       from 0.268 to 0.226 ns at the fast corner and
       ``u_reduction.output_data[3][5]`` SCD from 0.287 to 0.256 ns. End points
       on no planned net lost up to 6 ps through coupling. None came near a
       limit, the worst touched end point after the trial being
       ``g_gen[7].u_generator.out_q[12]`` SCD at 0.104 ns. The design's worst
       hold, 0.042 ns at ``g_gen[4].u_pulse_buffer.read_data[24]`` SCD, is
       below the stage's 0.05 ns and untouched, so a rule on the design's
       worst would stop every run. The change also allows repair where it
       makes timing worse, while the plan only stops.
     - The stage compares the slack of every end point before and after, at
       both corners in ``func`` and ``shift``. Where an end point loses slack
       and ends below 0.05 ns of hold or 0 ns of setup, its hold is repaired
       or the stage stops. The sentence on hold is replaced by the measured
       change.
     - ECO stage report, timing in the ECO's sign-off at both corners and
       modes
     - fixed: every end point compared, none ended below the margins,
       worst hold loss 16 ps at the fast corner
   * - DR-27
     - Minor. The goals of 39 cells added and none removed count fill cells
       unless fill is left out of them. The plan excepts fill from the
       placement item only. In the trial, putting the fill back added 111 fill
       cells under new names, removed 113 and changed the master of 25 in
       place, besides the 39 new cells.
     - The except list names the fill cells (``FILLER_*``) with a reason, and
       the goals count cells other than fill.
     - frozen check of sign-off
     - no exception needed: sign-off's frozen check does not compare
       fill cells, and refused a fill exception as matching no change
   * - DR-28
     - Minor. The plan expects the timing models to change only in the last
       digits and the output arcs to stay as in release 1.0. The new wires
       couple to the 1.1 mm nets from the output registers to the east edge.
       In the trial the net of ``cout_tdata[25]`` rose from 97.8 to 105.2 fF
       and its clock-to-output arc grew by 43 ps at the slow corner and 18 ps
       at the fast one. 21 of the 62 outputs changed by 1 ps or more at the
       slow corner. The views' constraints change too, because the register
       nearest the mean clock arrival, the reference pin of every port delay,
       moved to ``u_peak_detector.data_pipe[5][4]``, so all 282 port delay
       lines differ. The abstract came out equal to release 1.0's byte for
       byte, as planned.
     - The plan names the netlist, SPEF, GDS, both timing models and the
       constraints as new views of release 1.1 and gives the largest change
       of a port arc. Only the abstract is held equal.
     - views' manifest against release 1.0's, chip test of the views, port
       budgets in the ECO's sign-off
     - fixed in part: three times the spacing on the trunk and branches;
       ``cout_tdata[25]`` +26 ps at the slow corner against +259 ps
       without; the plan names every new view
   * - DR-29
     - Note. An invalid slot under a pulse. ``output_data`` and
       ``output_valid`` of the reduction load at the same edges through the
       three transport stages, so ``result_valid`` and ``result_data`` always
       belong to one slot. A simulation of ``cfr_reduction`` with the plan's
       output register gave, in three following slots: a valid sample
       (1000, 100) under a pulse of (4000, -2000) quarter LSB leaves as
       (0, 600) with ``cout_tvalid`` high. The next slot, invalid under the
       same pulse, has ``result_data`` (-1000, 500) and ``result_valid`` low,
       and the registers load (0, 0). The next valid slot without a pulse
       passes unchanged.
     - None needed. The gate acts only where ``result_valid`` is low.
     - bench run with pulses over invalid slots against the patched model,
       equivalence of the ECO's netlist with the patched RTL
     - passes (``numerics``, ``eco-equiv``)
   * - DR-30
     - Note. The first slot after reset and the first 542. The output
       registers and ``output_valid`` are reset, and ``output_valid[0]``
       stays low until the delay line's live bit rises, so ``cout_tdata`` is
       zero and ``cout_tvalid`` low through edge ``r + 544`` as in release
       1.0. No pulse can play before one is swapped in after reset, so no
       slot near a reset carried a cancellation in release 1.0 either.
     - None needed.
     - ``reset`` bench run, four-state simulation on the ECO's netlist
     - passes (``reset``, ``eco-reset-x``)
   * - DR-31
     - Note. Scan shift and capture. The data registers are
       ``sg13g2_sdfrbpq_1``, and each D net also feeds the SCD of another
       flop (for bit 0, its own). In the trial all 12,469 SCD and 12,478 SCE
       pins keep their drivers and only the 32 D pins change, so the chains
       are unchanged. In shift SCE is high and the gates are off the path.
       In capture a register takes ``result_valid`` and its data bit through
       its gate.
     - None needed.
     - scan shift simulation through every chain on the ECO's netlist
     - passes (``eco-scan-shift``)
   * - DR-32
     - Note. Sites and fanout. The registers lie at x = 1,494.24 to
       2,451.84 um and y = 638.82 to 767.34 um, and the valid source at
       (1,609.44, 899.64) um, as the plan gives. The grouping gives 4, 7, 6,
       6, 6 and 3 registers, and the loads of 3, 6 and at most 7 are within
       the kit's fanout of 8. The free sites hold only fill cells. The 80 um
       by 90 um around the 17 registers between x = 1,855 and 1,935 um
       holds 1,968 fill sites, room for 358 cells of five sites
       (``sg13g2_and2_1`` and ``sg13g2_buf_2`` are five sites wide). In the
       trial every gate was placed within 7.62 um of its register (15 in the
       next row), no start cell moved, and the trunk net is 1,242 um long
       with 0.17 pF.
     - None needed.
     - ECO stage report (placement, no start cell moved), electrical check
       of the ECO's sign-off
     - passes (stage report, electrical check)
   * - DR-33
     - Note. Timing of the new paths. The plan's release 1.0 figures are
       confirmed: 7.540 ns setup (bit 15), 0.119 ns hold (bit 6, bit 26 the
       same) and 7.879 ns and 0.181 ns at ``cout_tvalid``'s D. In the trial
       the data registers' worst setup is 6.800 ns at the slow corner
       (bit 23) and their worst hold 0.163 ns at the fast (bit 6). The
       longest valid branch, to ``cout_tdata[8]``, arrives at 3.457 ns at
       the slow corner with 6.973 ns of setup slack and has 0.406 ns of hold
       at the fast. ``cout_tvalid``'s D has 7.849 ns and 0.191 ns. No slew,
       capacitance or fanout limit is broken.
     - None needed.
     - ECO stage report, timing in the ECO's sign-off
     - passes (stage report, sign-off slack)
   * - DR-34
     - Note. Behaviour that the interface description fixes elsewhere. The
       plan changes ``cout_tdata`` only in slots with ``cout_tvalid`` low. The
       latency of 542, ``cout_tvalid``, the ``overrun`` flag (taken from
       ``cout_tvalid``), the zero output for the first 542 edges after reset
       and the rule of no logic after an output's last flop are kept, since
       the gate lies before the register.
     - None needed.
     - ``workload`` figures (latency), ``reset`` bench run, overrun case
     - passes (bench runs)

125 MHz grade review
--------------------

The plan of the 125 MHz grade (specification, 125 MHz grade) was reviewed from
the requirements, the specification, the interface description, the runs
record Measurement at 8.0 ns and the kit's Liberty and LEF views alone. The
plan then under review added a root stage to the detector and a
partial-product stage to each generator, and took both out of the transport
toward the east edge. The status column gives the outcome in the plan as it
now stands and in the runs that the README names.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 14 16

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - DR-35
     - The generator split adds 1,552 scan flops (0.099 mm2) to 1.624 mm2
       of cells in the fixed 2.888 mm2 of free rows: 59.8% against the
       specification's 56%, and a band set from the grade's own floorplan
       would never report it.
     - serious
     - Keep the band at 56% with one point either side. Place each
       generator at its buffer first and split the multiply only if its
       paths still fail.
     - floorplan check; setup of pulse buffer k to generator k with the
       regions alone
     - adopted: the split was built, measured at global route (+0.236 ns
       against +0.232 ns without it, 60.42% against 56.0%) and dropped; the
       band stays at 56%
   * - DR-36
     - With a detector stage the allocation moves to ``t + 17`` and
       ``stat_gen_busy[k]`` would first be sampled high at ``t + 19``, not
       ``t + 18``.
     - moderate
     - Load the status register from the allocation logic one edge
       earlier.
     - ``compare-release``, which compares ``stat_gen_busy`` at every edge
     - no longer applies: the detector's root steps are shared out anew over
       its stages and no stage is added, so the allocation stays at
       ``t + 16``
   * - DR-37
     - An SRAM input path loses the whole move of the SRAM clock against its
       launching register (0.89 to 1.13 ns), not the lead's growth of
       0.70 ns, which leaves 0.08 to 0.31 ns on the rebuild's write bus by
       the measurement's figures.
     - moderate
     - Launch every SRAM input from registers at the SRAM's pins, with a
       write bus stage per buffer from the rebuild's padding, and report the
       SRAM input slack.
     - setup into each SRAM after the tree and routed
     - plan corrected to the whole move; no stage added, since the routed
       trial of the new clock kept at least +2.07 ns on the write bus and
       +3.0 ns on the generators' addresses and enables
   * - DR-38
     - The lead is itself 0.80 to 0.95 ns of skew between an SRAM and its
       read registers, so a skew limit read over every clock pin fails, and
       the plan does not say that the SRAM pins are left out.
     - moderate
     - State that the skew limit covers the registers' clock pins and that
       the SRAM clock pins are held to the lead window, and report both
       apart.
     - clock insertion check
     - adopted in the specification (125 MHz grade, Floorplan and clock);
       the check already reports the registers' skew and the leads apart
   * - DR-39
     - ``pkt_tready`` leaves 1.88 - 0.5 = 1.38 ns, not more than 1.4 ns.
     - minor
     - Quote 1.38 ns.
     - sign-off's slack at the ports
     - adopted
   * - DR-40
     - The register count of the split plan was off by 33 in the transport.
     - minor
     - Correct the count.
     - register count of the first synthesis
     - no longer applies: no register is added or removed
   * - DR-41
     - The timing models are written with ``scan_mode`` at 0, so the chip
       cannot time ``rst_n`` to every flop through the bypass in scan
       shift.
     - minor
     - Deliver shift-mode models as well, and time both modes in the chip
       test of the views.
     - chip test of the views in shift mode
     - not adopted: the hand-off keeps one model per corner, as the
       requirements list it. The block's own shift mode times the bypass
       from the pin at 25 MHz with 10 ns of input budget, and the
       integration notes give that budget for ``rst_n`` in scan shift

The cases that the review worked through and found sound: peak to first tap
in 31 cycles and composite latency 542, recounted stage by stage; the
1,589-cycle rebuild and the 1,100-cycle rule after a swap (the last read of
the old half at ``t_w + 1,040``, 60 edges of margin); the split's word
lengths (partial products within 24 bits, products within 32, no saturation
of ``g``); the reduction's 24-bit sum; the SRAM read equation (lead - 0.59 ns
by the plan, lead - 0.68 ns from the Liberty's 7.55 ns, and lead - 0.75 ns
measured, all positive over the window); fast-corner hold at the read
registers (above +1.9 ns) and at the SRAM inputs; the port budget arithmetic;
clock insertion under 3.0 ns; hold on the scan links; scan shift on eight
chains at 25 MHz; and the reset inside the block in both modes.

Power plan review
-----------------

A review of the power plan of the 125 MHz grade (specification, Power at
125 MHz) added DR-42 onward. The plan was worked through from the requirements
and the specification, with the RTL read only to settle a case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 14 16

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - DR-42
     - The saving table cannot be reached with the plan's own 4.7 uW for the
       clock of a flop. Its rows imply 5.8 uW for each closed flop of the
       payload gate (3.4 mW over 595 flops closed at 98.5% of edges), 6.5 uW
       for the settings pipe and 8.9 uW for the decision gate, and 5.3 and
       5.5 uW for the input and read gates even if those were closed at
       every edge. At 4.7 uW the five groups save at most 2.75 + 1.38 +
       1.59 + 1.50 + 1.20 = 8.4 mW, less 0.2 mW for the gates and flags,
       so the workload would read at least 79.3 mW against the limit of
       78.0 mW. The uncounted margin is also smaller than stated, because
       the hop set registers already held between their own payload words
       in release 2.0 and the gate stops no switching behind them.
     - serious
     - Take each group's saving from release 2.0's power report by instance
       (the clock pins of the gated flops, the leaf buffers that move under
       the gate and, for the decision stages, the data switching that
       stops), and state the figure used per flop. Read the power of the
       gated synthesized netlist on the workload before layout. The reserves
       named in the plan give at most about 1.8 mW (the reciprocal's 269
       flops at 4.7 uW and the rebuild's 0.5 mW), so a shortfall must be
       known before the layout is built on the plan.
     - power of the gated netlist on the whole workload at the typical
       corner, by group, against 78.0 mW
     - adopted in the specification (Power at 125 MHz, Expected saving):
       the groups' power is taken from release 2.0's report by instance,
       6 to 8 uW a flop with its leaf buffers. Measured on the first gated
       layout: 74.168 mW, 13.3 mW below release 2.0 (runs record Power
       recovery)
   * - DR-43
     - The open-cycle check computes each gate's condition from the same
       signals that its enable is built from (a word taken in state
       PAYLOAD, the strobe and its six delays, the seven valid flags,
       ``read_valid``, ``out_valid`` and its delay). It catches a gate held
       open at any edge outside the condition, but a condition that is
       wrong in the table passes in the RTL and in the check alike. Whether
       each condition is enough then rests on the port comparison, whose
       workload and million random edges seldom reach the narrow cases: two
       strobes a few edges apart with a settings packet between them, a
       reset that leaves a generator idle for long after it, or a word
       taken from the skid register in the first cycle after a rebuild.
     - minor
     - Keep an ungated shadow copy of every gated register in the
       simulation, and at each edge where a reader uses the register assert
       that the two copies agree. The settings pipes' last stage and the
       reduction inputs are read at every edge, and the other groups under
       their reader's condition (the next stage's valid, ``proto_load_en``
       for the store's address and data). Keep the count of open edges
       against the table, run the check on the workload and on every
       directed run of the locked bench, and show it failing on a mutant
       that narrows each condition.
     - open-cycle check with shadow registers on every bench run and on the
       narrowing mutants
     - not adopted: the shadow copies were not built. The conditions'
       sufficiency rests on the locked bench's nine runs, the directed
       ``settings_pipe`` run (strobes three edges apart) and the comparison
       with release 2.0 on a million edges with 71 resets. Listed as open in
       the README
   * - DR-44
     - A mutant that only widens an enable, such as the decision gate's
       enable tied to one or a read gate enabled by ``read_en`` as well as
       ``read_valid``, changes nothing at the ports. The locked bench cannot
       kill it, and sign-off's mutant run counts it as a survivor. The plan
       does not say how these mutants are treated.
     - minor
     - Give the widening mutants as equivalent at the ports, with that
       reason, and kill each in the open-cycle check, which is seen to fail
       on it.
     - sign-off's mutant report, open-cycle check on the widening mutants
     - adopted: the open-cycle check fails on the decision gate held open
       (``make gate-open-fails``). Sign-off's draw holds no widening mutant.
       Its survivors 6 and 21 on the settings pipes are caught by the new
       ``settings_pipe`` run, and mutant 94 (an input gate's flag never
       reset) was replaced as equivalent from a start of zeros, since the
       flag's reset matters only to registers that start unknown
   * - DR-45
     - The power limit is read with the workload's activity, but the plan
       does not say how that activity reaches the registers under a gate.
       After the tree is built each gated clock is a set of buffered nets
       that the RTL simulation does not name. A power analysis that gives
       every pin of the clock network the clock's own activity reports the
       1,808 gated registers as clocked at every edge, so working gates
       show no saving and a gate held open in the netlist is not seen
       either.
     - minor
     - Annotate each gate's output (or its enable) from the simulation and
       propagate that activity through its subtree. The runs record gives
       each gated group's clock power in release 2.0 and after, and one run
       with the new enables forced high shows the difference.
     - power by group at the typical corner, gates working and forced open
     - no change needed: sign-off's power check simulates the final
       netlist, so every gated clock net carries its own activity; the power
       record gives each group before and after (reduction inputs 0 to 7 and
       read registers fall with their open fractions)
   * - DR-46
     - The plan notes that a gate's clock pin is clocked earlier than its
       registers, but gives neither the amount nor the latency to which the
       1,808 gated registers are balanced. Built as an ordinary sink, a
       gate's clock pin meets the tree's common latency and its registers
       arrive later by the gate's delay and the subtree under it, while the
       last register skew in these records is 0.527 ns of the 0.6 ns limit
       (DR-18). The read registers move with their gate, so each SRAM's lead
       of 0.80 to 0.95 ns grows by the same amount unless the SRAM clock
       points are chosen after the gated subtrees are built.
     - minor
     - Give each gate's clock pin the tree's sink latency less the insertion
       of its own subtree, so that its registers land with their
       neighbours. Choose the SRAM clock points after the gated subtrees
       exist, and have the clock insertion check list the arrival of each
       gate's registers.
     - clock insertion check on the routed layout (insertion, register
       skew, port registers, leads)
     - checked on the routed layout: register skew 0.144 ns (limit
       0.6), insertion 1.173 to 2.439 ns, SRAM leads 0.887 to 0.930 ns; the
       gates are placed at their registers' centre and the tree builder
       balances the gated subtrees with the rest
   * - DR-47
     - Release 2.0 already clocked the SRAMs early and still placed 125 of
       its 193 hold cells at the SRAM inputs to meet 0.15 ns, so the early
       clocks are no reason to drop that margin. "Kept only where it is
       needed" sets no threshold. Read against sign-off's 0.05 ns, it
       removes the cells on every SRAM input that reads 0.05 to 0.15 ns with
       extraction, which is the whole margin that was set for the SRAMs'
       slew-dependent hold time, and the saving table counts nothing for it.
     - minor
     - Keep 0.15 ns at every SRAM input, or state the margin that stays and
       the power that the removed cells save.
     - fast-corner hold at every SRAM input in sign-off, reported against
       0.15 ns, and the hold-cell count in the runs record
     - adopted: the margin is set from the SRAM inputs' hold at the
       fast corner with sign-off's extraction, 0.05 ns for the 0.046 ns that
       release 2.0's layout shows (runs record Power recovery). With the
       repair's padding of endpoints that meet hold also turned off, the
       SRAM input hold cells fall from 125 to 34 and all hold cells from 193
       to 55
   * - DR-48
     - The specification (125 MHz grade, Cells, utilization and hold) still
       says that the grade adds no register, and DR-40 is closed on that,
       while the power plan adds 14 flags, 19 gates and their ORs. The
       reason given for the input gates says that the flag makes the
       registers load zeros "after any start", but a start opens nothing
       through the flag, which opens the gate at every edge of a reset and
       at the first edge after it.
     - minor
     - Count the new cells in Cells, utilization and hold (well under a
       tenth of a point of utilization), and give the flag's edges as they
       are.
     - floorplan check (56% with one point either side), placed cell count
     - adopted in the specification (Cells, utilization and hold; Gates)

The power-plan cases that the review worked through and found sound are
these. A gate that closes with a sample still in its pipe loses nothing: the
payload registers load only on their own words, the settings stages are all
equal seven edges after the last strobe, the decision stages move whenever
any of the seven valid flags is set, an input register holds the zero that
it would load from the edge after ``out_valid`` falls, and a read register
follows ``read_valid``, so the last tap is captured after the generator stops
issuing. A peak in the first cycle after the decision gate opens moves,
because the enable is an OR of registered valid flags, and the scaler uses
the ``T_e`` captured with the peak while the compare reads the last settings
stage. A packet or hop set during a rebuild waits as before, since a word is
taken only outside a rebuild and the skid register stays on the ungated
clock. A strobe in the cycle in which the settings gate would close, or two
strobes a few edges apart, are covered because the strobe's own cycle is in
the enable and the window runs seven edges from the later strobe. A reset in
mid-traffic is safe, because the settings pipes, the shadow settings and
every valid flag reset without a clock edge, registers without reset are
read only under a valid or after their own packet has rewritten them, and
the input flag resets to one, so the input registers load the generators'
reset zeros within the four-cycle minimum reset. Scan shift opens every gate
through ``scan_en``, capture follows enables that come from scan flops, and
the 14 flags are stitched by location with every other flop. Every enable is
launched from registers. The longest run about 1.5 mm (the strobe from the
packet port to the detector, and ``read_valid`` and ``out_valid`` from a
generator placed far from its buffer or from the reduction) and keep more
than 4 ns by estimate after the gate's early clock, which in turn adds to
their hold slack at the fast corner.

Spare cell plan review
----------------------

A review of the spare cell plan of release 2.2 (specification, Spare cells)
added DR-49 onward. The plan was worked through from the requirements and the
specification, with the kit's Liberty views (slow 1.08 V at 125 C, fast
1.32 V at -40 C) and LEF views for cell sizes, delays and antenna ratios, and
0.173 fF/um for a signal wire. The flow's settings were read only where a row
says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 14 16

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - DR-49
     - A fix joins a spare flop's clock to the nearest leaf net of the tree,
       as the integration notes (Spare cells) repeat. The 20 groups of the
       grid's second and seventh lines stand beside the pulse buffers' pin
       edges, where the nearest clock nets are the read gates' subtrees
       (open at 2% to 60% of edges) and the SRAM clock branches (0.80 to
       0.95 ns ahead of the registers at the slow corner). In the peak
       detector the nearest leaf can be the settings pipe's gated subtree,
       open at under 0.1% of edges. A register on a gated leaf loads only
       while that gate is open. One on an SRAM branch breaks the 0.6 ns
       register skew by itself, and at the fast corner, where the lead is
       about half, a direct link from its Q to a neighbour's D (about
       0.15 ns of hold by the fast Liberty, before the 0.05 ns uncertainty)
       reads about -0.35 ns, which the delay cell in front of its own D does
       not mend. The tree is built with a leaf fanout of 8 (the flow's
       settings, read for this case) and sign-off holds clock nets to a
       fanout of 8, so a full leaf cannot take the new flop. The reset
       buffer nets have the same limit.
     - serious
     - Join the flop to a leaf of the ungated tree, or of a gate whose
       condition covers the new register, that has fewer than 8 sinks and
       an arrival within the registers' skew, and never to an SRAM branch.
       Join its reset to a reset net with a free load. The spare map lists,
       for each group, the nearest such leaf and reset net with distance,
       sink count and slow-corner arrival, and the integration notes give
       the rule.
     - spare map (leaf list); at the fix's release, sign-off's electrical,
       clocks, hold and equivalence checks and the clock insertion check
     - adopted: the specification (Spare cells, Connections) and the
       integration notes (Spare cells) give the rule, and the spare map
       lists for each group the nearest ungated leaf, the nearest gated leaf
       with its gate's unit, and the nearest reset net, each with a free
       load (distance only; arrival is left to timing). Groups in the
       rebuild engine and the generators lie up to 420 um from an ungated
       leaf and within 50 um of their own unit's gated leaves
   * - DR-50
     - The plan's grid (275 um by 220 um, 10 columns centred on the core)
       puts its end columns at x = 282.66 and 2,757.66 um, 267 um inside
       the core's west and east edges, so half the grid's diagonal (176 um)
       bounds the distance only between the end columns. The composite
       output registers stand on the row against the east edge, about
       262 um east of the last column. One midway between two lines lies
       about 284 um from the nearest grid group and about 265 um from the
       output stage's two anchors, which stand at the centroids of the two
       halves of a column of registers that spans the band's height. The
       composite input registers between the south row's halo and the delay
       line's lie about 270 um from a group. The bound of 200 um then fails,
       and the plan does not say that the spare map fails above it. The
       flow's settings (read for DR-49) use 300 um by 220 um and a search of
       150 um, not 275 um and 100 um.
     - minor
     - Set the east-west pitch to 300 um, as the settings do, which puts the
       end columns 154.8 um inside the core's edges and every point of the
       band within 190 um of a grid point. State the search distance and a
       bound that includes a group's offset from its point, and have the
       spare map fail above that bound.
     - spare map (distance from every register to the nearest group)
     - adopted: 300 um by 220 um, searched within 150 um; the spare map
       fails above 200 um and measured 184 um on the routed layout (runs
       record Spare cells)
   * - DR-51
     - The 69 groups leave 3,413 um2 (0.12 points) below 57%: 1,622,115 +
       20,407 = 1,642,522 um2 on 2,887,605 um2 is 56.88%. The 70 groups of
       the integration notes leave 3,117 um2. The Floorplan section says
       that the floorplan check reads utilization on every placed layout,
       and the spare plan says that it reads it on the floorplan. Read on
       the placed layouts, the margin is about 210 cells of
       ``dlygate4sd3_1`` (16.33 um2), while release 2.0's hold repair alone
       placed 193 hold cells, and placement repair and the tree add cells
       after the floorplan as well. The placement around 69 fixed groups
       also differs from release 2.1's, so its repairs need not add the
       same cells.
     - minor
     - State the stage at which the check reads the band. If every placed
       layout counts, take the count from release 2.1's largest placed
       figure and keep at least 0.2 points in hand (the 58 grid groups alone
       give 56.77%, with 6,666 um2 in hand), and give the figure at each
       stage in the runs record.
     - floorplan check on every placed layout, runs record of the spare
       layout
     - adopted in part: the specification now says that the check reads the
       starting utilization on the floorplan, where only the function's
       cells and the spares count, fixed by the RTL and the floorplan's
       scripts. The margin of 0.11 points was kept, since no repair cell
       counts there
   * - DR-52
     - A fix that puts a spare gate into an existing path detours to the
       group and back. A peak detector register beside the delay line's
       pins (x about 440 um, y about 950 um) lies about 160 um from the
       nearest grid groups at x = 557.66 um. By the slow Liberty, a flop's Q
       through an inverter reaches the next D at 0.38 ns when the cells
       stand together, at 0.65 ns with two 160 um legs and at 0.88 ns with
       two 270 um legs (DR-50), and the slower edge lengthens the D setup, so
       the detour costs 0.33 to 0.62 ns of setup slack at 8.0 ns, about
       2 ps per micron of distance to the group. A new register on a path of
       its own keeps more than 6.5 ns. The detector, the rebuild's CORDIC
       step, the generators' multiply and the scaler were the groups below
       0.3 ns at the tree (125 MHz grade, Failing groups), so an inverted
       compare bit or a changed rounding bit inside such a path misses
       setup. The plan gives no setup budget for a fix.
     - minor
     - Give the detour's cost in the plan and, for each unit of the fix
       table, the worst setup slack at the registers that its likely fixes
       touch on release 2.2's routed layout. Where that slack is below the
       detour's cost, put the unit's anchor group within 50 um of those
       registers, or drive the return leg with the group's ``buf_4``.
     - setup slack at the likely fixes' registers on the spare layout;
       sign-off's setup at the fix's release
     - adopted in part: the specification gives the detour's cost and the
       rule to drive the return leg with the group's buffer; the worst-paths
       record of the spare layout gives the slack by group. The anchors
       were not moved within 50 um of likely fix points
   * - DR-53
     - The delay cell is given as about 0.5 ns at the fast corner. The fast
       Liberty gives ``dlygate4sd3_1`` 0.30 ns into a flop's D (0.72 ns at
       the slow corner). A new flop whose D comes straight from a register
       beside it has about 0.15 ns of hold at the fast corner before the
       0.05 ns uncertainty, so it misses once its clock arrives more than
       0.10 ns after its source's. With the delay cell it covers about
       0.40 ns of such skew, not about 0.60 ns.
     - minor
     - Quote 0.30 ns at the fast corner and 0.72 ns at the slow one, and the
       skew that the cell covers. A fix that needs more takes a second
       group's delay cell.
     - sign-off's hold at the fast corner at the fix's release
     - adopted in the specification (Spare cells, Fixes the block may
       need)
   * - DR-54
     - The group's tie nets carry 8, 8, 7 and 7 loads (``tielo``) and 7
       (``tiehi``), so a fix can add one high input and two low ones before
       sign-off's fanout limit of 8. The fix table takes tie cells for the
       detector's threshold or hold-off constant and the packet port's word
       count constant. A constant changed to 1 in two bits needs two high
       inputs, and a spare flop that stands for a register without reset
       needs its ``RESET_B`` high, so the ``tiehi`` would carry 9 or 10
       loads.
     - minor
     - State that a fix takes a constant from a free tie load or from a
       spare gate whose output is constant (a NOR with its inputs low or an
       inverter with its input low gives 1, a NAND with its inputs high
       gives 0), and that no tie net carries more than 8 loads after a fix.
       The spare map gives each tie net's free loads.
     - spare map; sign-off's electrical check at the fix's release
     - adopted: the specification and the integration notes give the rule,
       and the spare map gives each group's free tie loads (1 high, 2 low)
   * - DR-55
     - A spare flop that a fix uses is a ``dfrbp_1`` without a scan input,
       so after the fix the block is no longer full scan. The tester can
       neither load nor observe that register, and the faults behind it
       lose coverage. The floorplan check and the scan shift simulation
       still pass, because both leave out every flop with the spare prefix.
       A scan master (``sdfrbp_1``, 18.24 um wide against 13.92 um) would
       widen the group's first row from 39.84 um to 48.48 um and take
       0.08 points, which DR-51 does not leave.
     - minor
     - State the loss in the plan. Every fix that uses a spare flop names it
       in its release notes and runs record, and the scan shift simulation
       lists by name the flops that it leaves out.
     - scan shift simulation at the fix's release
     - adopted in the specification and the integration notes: the loss is
       stated and a fix's release names the flop; the scan shift simulation
       gives the count of spare flops that it leaves out
   * - DR-56
     - Three of the project's checks fail on the fix that the spares exist
       for. The clock insertion check fails on a spare flop with a clock
       arrival, the spare map on any tie connection that differs from the
       floorplan, and the floorplan check on a spare flop on a chain. The
       integration notes (Spare cells) ask the spare map to show every
       unused spare unchanged, which the specification does not say. A
       used spare keeps its name, because the frozen check keeps the cells
       as they are, so the prefix alone no longer marks an unused cell.
     - minor
     - Have each fix's release list the spares that it uses with their new
       connections, and have the three checks judge a listed spare as a
       function cell (a clock arrival within the skew, ties cut only at the
       pins used). State this in the specification's list of checks that
       see the spares.
     - clock insertion check, spare map and floorplan check on the fix's
       layout
     - open: the specification and the integration notes say that a fix's
       release lists its spares and that the three checks must take that
       list. They do not take one yet; listed as open in the README
   * - DR-57
     - The frozen check compares a fix's layout with its start database.
       Routed databases are not kept in the repository, so make rebuilds
       that start from release 2.2's frozen scripts. Nothing compares the
       rebuilt start with release 2.2's GDS, whose base layers are the
       masks. A rebuild that places one cell elsewhere, or gives a group
       another site, passes the frozen check while its metal fits no mask
       set.
     - minor
     - Keep with release 2.2 a listing of every instance (name, master,
       place and orientation, fill cells included) from its routed
       database, with its digest in the release notes, and have the fix's
       flow compare its rebuilt start with it before the fix is made.
     - listing comparison, then the frozen check (base layers) at the
       fix's release
     - adopted in the integration notes: the fix's flow rebuilds the
       released layout and compares its GDS's SHA-256 with the release
       manifest's before the fix (the GDS has been rebuilt byte for byte
       from clean checkouts since release 2.1)
   * - DR-58
     - The group's first item gives 17 cells of 145.2 um2 with 37 inputs.
       The cells listed there are 13, of 123.4 um2 by the kit's LEF. The
       37 inputs belong to 17 cells only when the buffer, the delay cell and
       the two flops are counted too. The group's total of 22 cells and
       295.8 um2 is right. A flop held in reset has Q at 0 and ``Q_N`` at 1,
       not both outputs at 0. The integration notes give 70 groups, the
       specification 69.
     - note
     - Correct the figures, the outputs' levels and the group count.
     - spare map (masters and count)
     - adopted in the specification (Spare cells)
   * - DR-59
     - The list of checks that see the spares leaves out equivalence. The
       final netlist holds 138 registers and 1,380 other cells that neither
       the RTL nor the synthesized netlist has, and sign-off's equivalence
       and RTL checks and the proof in CI compare it register by register.
     - note
     - Name these checks among those that see the spares, with the reason
       that a spare flop is held in reset, so its outputs are constant, and
       that no spare output drives a net.
     - equivalence in CI and in sign-off on the spare layout
     - adopted in the specification (Spare cells, Checks that see the
       spares); the project's equivalence check passed on the spare layout
       (layout netlist in 68 s)

The spare-plan cases that the review worked through and found sound are
these. By the kit's LEF a group takes 295.75 um2 in rows of 39.84 um and
38.40 um, which fit 83 sites, and 69 groups give 1,518 cells, 345 tie cells,
20,407 um2 and 56.88%, with at most 80 groups below 57%. The grid of 10 by 8
points gives 58 groups, because its first and last lines fall in the SRAM
rows and two points fall over the delay line. Every spare input is on a tie
net of at most 8 loads, and an input left floating is an undriven pin to
sign-off's structure check. On the clock tree the 138 spare flops would
cost 0.65 mW, 138 sinks and a hold path at each. Tied, they cost none, and the
typical Liberty gives the spares about 4 nW of leakage a group, so the
78.0 mW limit stands. A flop held in reset is known from the start, so the
four-state simulation sees no unknown from it. The spares are added after
the scan swap and have no scan input, so no chain or shift changes. Fixed
and marked do-not-touch, a spare is kept by placement, the tree, repair and
fill. The resizer's tie repair and buffer removal leave a do-not-touch tie
net and its cells alone, while without the mark the tie repair replaces a
group's tie cell by one for each load under new names (seen on a small
netlist of the kit's cells), which the spare map would report. Sign-off's
constrained check takes a clock pin held by a tie cell as constant, as the
plan states, although OpenSTA's own ``check_setup`` lists such a pin as
unclocked. At IR drop a group draws leakage only, so the rows around it
carry less current than rows of function cells, against a drop under 0.1% of
the supply and a limit of 3%. At DRC the spares are kit cells in rows. At LVS
an open output has no net in the database to compare, and each tie output is
a diffusion, so the short tie wires raise no antenna. A fix's long new wire
does: a flop's D or the delay cell's input (0.1092 um2 of gate) allows
21.8 um2 of metal by the kit's cumulative ratio of 200, about 109 um of
Metal2, so the integration notes' rule to mend an antenna by a layer change
and never by a diode, which would be a new cell, is needed on most fixes.
The names are unique under the prefix, with groups numbered 000 to 068, and
the frozen check's base layers see no change from a fix that only rewires
spares. These figures are those of the plan as reviewed, with 69 groups; after
DR-50 it places 70 groups of 1,540 cells and 20,702 um2 (56.89%).
