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
     - ``pkt_tready`` low from a hop set's last word until armed, a two-word
       skid buffer, working copy of the hop set taken at the start.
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
