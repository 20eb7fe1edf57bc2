Almada-CFR specification
========================

Almada-CFR is the crest-factor reducer of the GSM/EDGE base-station transmit
chip. It takes the composite of up to 12 hopping carriers at one complex sample
per cycle, finds peaks above a threshold and subtracts a scaled cancellation
pulse centred on each peak. The pulse is the windowed principal Laurent pulse
of GMSK, modulated to every active carrier and weighted, so the cancellation
noise falls inside the carriers' own bands. The block is a hard macro on IHP
SG13G2 with one clock, ``clk``, at 125 MHz (8.0 ns). Releases 1.0 and 1.1
ran at 112 MHz (8.928 ns). The 125 MHz grade keeps release 1.1's behaviour at
every port in every cycle, and its outline and pins (see 125 MHz grade).

The ports, packet formats and status bits are given in the interface
description. This document gives the arithmetic, the timing of every event
that can be seen at the ports, the memories, reset, test, and the floorplan.

Units
-----

=====================  =================================================  ==================================
unit                   module                                             function
=====================  =================================================  ==================================
packet port            ``cfr_packet_port``                                decodes and checks packets, holds
                                                                          the shadow settings and hop set,
                                                                          writes the prototype store
rebuild engine         ``cfr_rebuild``, four ``cfr_rotation_lane``,       computes the 512 stored taps of a
                       ``cfr_carrier_tree``                               new pulse and broadcasts each tap
                                                                          to every pulse buffer
peak detector          ``cfr_peak_detector``                              magnitude, threshold, local
                                                                          maximum, hold-off window
scaler                 ``cfr_scaler``                                     reciprocal of the magnitude and
                                                                          the cancellation coefficient
allocator              ``cfr_allocator``                                  starts the lowest-numbered free
                                                                          generator on each peak
generators             ``NUM_GEN`` copies of ``cfr_generator``            each plays its pulse once, scaled
                                                                          by its coefficient
reduction              ``cfr_reduction``                                  sums the generators and subtracts
                                                                          the sum from the delayed sample
delay line             ``cfr_delay_line``                                 delays the composite so that the
                                                                          pulse centre meets its peak
wrappers               ``cfr_sram_2p``, ``cfr_sram_1p``,                  the only modules that instantiate
                       ``cfr_clock_gate``, ``cfr_reset_sync``             macros, clock gates and
                                                                          synchronizer flops
=====================  =================================================  ==================================

``NUM_GEN`` is the generator count, accepted from 3 to 10. Each generator owns
one pulse buffer, and up to ``NUM_GEN`` pulses overlap.

Notation
--------

All arithmetic is on integers in two's complement. ``a >>> s`` is an
arithmetic shift right (the floor of ``a / 2^s``).

- ``rnd(a, s) = (a + 2^(s-1)) >>> s`` for ``s >= 1`` rounds half up. A
  narrowing that drops ``s`` fraction bits always uses it.
- ``sat(a, b)`` limits ``a`` to ``[-2^(b-1), 2^(b-1) - 1]``.
- ``usat(a, b)`` limits ``a`` to ``[0, 2^b - 1]``.
- ``bitlen(a)`` of a positive integer is the position of its leading one plus
  one (``bitlen(1) = 1``, ``bitlen(46341) = 16``).

A sample is ``(I, Q)``, each 16 bits signed in Q1.15. Full scale is
``2^15``.

Arithmetic
----------

Magnitude
~~~~~~~~~

The magnitude of a sample is the square root of its power, rounded to the
nearest integer::

    S = I*I + Q*Q                 (at most 2^31, 32 bits unsigned)
    k = floor(sqrt(S))            (integer square root, at most 46340)
    m = k + (S - k*k > k ? 1 : 0)

``m`` needs 16 bits unsigned, because ``(-32768, -32768)`` gives 46,341. The square root
cannot fall exactly on a half, so the rounding has no tie. The hardware may
compute ``k`` by any exact method (the detector uses a restoring square root).

Reciprocal
~~~~~~~~~~

The same reciprocal serves the scaler (of a magnitude) and the rebuild (of the
normalising product). For a positive integer ``D`` with ``e = bitlen(D)``::

    Dn = D << (17 - e)            if e <= 17
    Dn = D >> (e - 17)            if e > 17     (truncated)
    Y  = min(floor(2^33 / Dn), 2^17 - 1)

so that ``2^16 <= Dn < 2^17``, ``2^16 < Y <= 2^17 - 1`` and
``1/D`` is close to ``Y * 2^-(16 + e)``. ``Y`` is the exact quotient, so the
hardware may use any exact division (a restoring division, one quotient bit a
step).

Cancellation coefficient
~~~~~~~~~~~~~~~~~~~~~~~~

For a peak ``x = (I, Q)`` of magnitude ``m`` and an effective threshold
``T_e < m`` (see Detection)::

    e  = bitlen(m)
    Y  = reciprocal of m
    F  = rnd(T_e * Y, e)          (T_e / m in Q0.16)
    k  = max(0, 2^16 - F)         (1 - T_e / m in Q0.16, 17 bits unsigned)
    cI = sat(rnd(I * k, 16), 16)
    cQ = sat(rnd(Q * k, 16), 16)

The coefficient ``c = (cI, cQ)`` is in Q1.15. Its components never exceed a
sample's, but its magnitude reaches ``sqrt(2) - T``, so the generator output
carries an integer bit. Because ``T_e < m``, ``F`` never exceeds ``2^16``, and
``cI`` and ``cQ`` always fit 16 bits, so the clamp and the saturations above
never act. The RTL leaves them out.

Pulse taps
~~~~~~~~~~

The cancellation pulse has 1,023 taps, index 0 to 1,022, centred on tap 511.
The rebuild stores taps 0 to 511 as ``S[n] = (SI[n], SQ[n])``, 16 bits each.
Tap ``k`` of the played pulse is ``S[k]`` for ``k <= 511`` and the conjugate of
``S[1022 - k]`` for ``k >= 512``.

A hop set gives each carrier ``c`` (0 to 11) a 24-bit frequency word ``F_c``
and a 16-bit unsigned weight ``W_c``. ``G[n]`` (0 to 511) is the prototype,
16 bits signed. The ideal tap is::

    p[n] = sum over c of W_c * G[n] / (G[511] * sum of W) * exp(j*2*pi*F_c*(n - 511) / 2^24)

so the centre tap is 1. The rebuild computes it as follows.

Normalisation, once per hop set::

    D   = G[511] * (W_0 + ... + W_11)       (at most 35 bits)
    e   = bitlen(D)
    Y   = reciprocal of D
    A_c = usat((W_c * Y) << (16 - e), 18)   if e <= 16
    A_c = usat(rnd(W_c * Y, e - 16), 18)    if e > 16

A hop set with ``D <= 0`` (every weight zero, or ``G[511] <= 0``) builds no
pulse and is reported as zero weight. ``A_c`` is the carrier's amplitude
``W_c / D`` scaled by ``2^32``, 18 bits unsigned.

Amplitude, per carrier and tap::

    v = sat(rnd(A_c * G[n], 14), 20)

``v`` carries the tap in units of ``2^-18`` of full scale.

Phase, per carrier and tap, with ``F_c`` read as an unsigned 24-bit word::

    theta = (F_c * (n - 511)) mod 2^24
    q     = ((theta + 2^21) mod 2^24) >> 22              (quadrant, 0 to 3)
    z0    = theta - q * 2^22, taken into [-2^21, 2^21)   (residual angle)

The hardware steps ``theta`` by ``F_c`` from ``(-511 * F_c) mod 2^24``.

Rotation. The quadrant turns ``(v, 0)`` by ``q`` times 90 degrees exactly::

    q = 0: (x, y) = ( v,  0)      q = 1: (x, y) = ( 0,  v)
    q = 2: (x, y) = (-v,  0)      q = 3: (x, y) = ( 0, -v)

then 16 CORDIC rotation steps, ``i`` = 0 to 15, on 22-bit ``x`` and ``y`` and
a 24-bit ``z = z0``::

    d  = (z >= 0) ? +1 : -1
    x' = x - d * (y >>> i)
    y' = y + d * (x >>> i)
    z' = z - d * ATAN[i]

with ``ATAN[i] = round(atan(2^-i) * 2^24 / (2*pi))``:

====  ==========  ====  ========  ====  =======  ====  =====
i     ATAN        i     ATAN      i     ATAN     i     ATAN
====  ==========  ====  ========  ====  =======  ====  =====
0     2,097,152   4     166,669   8     10,430   12    652
1     1,238,021   5     83,416    9     5,215    13    326
2     654,136     6     41,718    10    2,608    14    163
3     332,050     7     20,860    11    1,304    15    81
====  ==========  ====  ========  ====  =======  ====  =====

The steps grow the vector by ``K = 1.64676`` and leave it within 22 bits.

Carrier reduction, per tap, over the 12 carriers (idle carriers have
``W_c = 0`` and contribute zero)::

    SX = sum of x,  SY = sum of y                    (26 bits signed)
    SI[n] = sat(rnd(SX * 39797, 19), 16)
    SQ[n] = sat(rnd(SY * 39797, 19), 16)

``39797 = round(2^16 / K)`` removes the CORDIC gain, and the shift returns
from ``2^-18`` units to Q1.15.

The centre tap is written as ``S[511] = (32767, 0)``, which is the
normalised value ``1`` saturated. The computed value lies within a few LSB of
it, and writing the constant makes the peak's own tap exact.

Generator output
~~~~~~~~~~~~~~~~

For tap ``(pI, pQ)`` and coefficient ``(cI, cQ)``, with ``pQ`` negated for the
second half at full width (because ``-(-32768)`` does not fit 16 bits)::

    yI = pI * cI - pQ * cQ
    yQ = pI * cQ + pQ * cI
    gI = sat(rnd(yI, 13), 20)
    gQ = sat(rnd(yQ, 13), 20)

``g`` is in Q2.17, 20 bits signed, and never saturates. A generator with no
valid tap outputs zero.

Reduction
~~~~~~~~~

For the delayed sample ``(dI, dQ)`` and the generator outputs::

    SI = sum of gI over the generators   (24 bits signed)
    SQ = sum of gQ over the generators
    oI = sat(rnd(4 * dI - SI, 2), 16)
    oQ = sat(rnd(4 * dQ - SQ, 2), 16)

Word lengths
~~~~~~~~~~~~

=============================  =======  ==================================================
quantity                       bits     why
=============================  =======  ==================================================
sample I, Q                    16       Q1.15 at the ports
power ``S``                    32       ``2 * 2^30``
magnitude ``m``                16       46,341 for ``(-1, -1)``, unsigned
threshold ``T``, margin        16       a magnitude below full scale
reciprocal ``Y``               17       ``2^16 < Y < 2^17``
``1 - T/m``                    17       Q0.16, up to ``2^16``
coefficient                    16 + 16  components bounded by the sample's
pulse tap                      16 + 16  centre tap ``1 - 2^-15``
normalising product ``D``      35       ``2^15 * 12 * 2^16``
amplitude ``A_c``              18       ``W_c / D * 2^32``
rotation ``x``, ``y``          22       ``K * 2^19 < 2^21``
carrier sums                   26       12 carriers of 22 bits
generator output               20       Q2.17, up to ``sqrt(2)``
generator sum                  24       ten outputs of 20 bits
=============================  =======  ==================================================

Prototype
---------

The prototype ``G[n]`` is loaded by a prototype packet and is the project's
only use of outside theory. Its derivation and quantization are given in
`Prototype derivation`_.

Detection
---------

Each accepted sample goes to the delay line and to the peak detector. A cycle
without ``cin_tvalid`` enters as the sample ``(0, 0)``, so sample ``n`` is the
one taken at the ``n``-th rising edge after reset, valid or not.

The detector marks sample ``n`` as a peak when it is a local maximum and lies
above the effective threshold:

- local maximum: ``m[n] >= m[n-1]`` and ``m[n] > m[n+1]``, so a flat top gives
  one peak at its last sample and two peaks are at least two samples apart;
- outside a hold-off window: ``m[n] > T``, with ``T_e = T``;
- inside a hold-off window: ``m[n] > B + M``, with ``T_e = B``.

The sample before the first one after reset counts as ``(0, 0)``.

``T`` is the threshold, ``M`` the margin and ``H`` the hold-off length, all
from the settings. Each marked peak opens a window that covers the next ``H``
samples and sets ``B`` to its magnitude. A peak opens its window whether or
not it starts a generator (a dropped peak, or one before any pulse is swapped
in, opens one too), and a strobe neither opens nor closes a window. The
window's length is the ``H`` in force for the peak that opens it, and the
margin is the ``M`` in force for the sample being tested. ``H = 0`` gives no window. The window
stops one crest from starting a pulse at each of its rounding maxima. A
maximum inside the window that exceeds the last peak by more than the margin
starts a pulse that removes only its excess over that peak, because the
earlier pulse already takes the rest.

After reset ``T = 65,535``, ``M = 0`` and ``H = 0``, so nothing is marked
until settings arrive.

Settings take effect at a burst strobe. A sample taken at or after the
strobe's edge uses the new settings, and one taken before it uses the old,
wherever it is in the pipeline. The detector captures ``T_e`` with each peak
and the scaler uses that copy, so a peak never meets two thresholds.

Generation
----------

The allocator gives each peak to the lowest-numbered free generator. A
generator that starts on the peak taken at edge ``t`` issues the reads of its
1,023 taps in 1,023 consecutive cycles and is free again for a peak taken at
edge ``t + 1,023`` or later. A coefficient and a conjugate flag travel down
the generator's pipeline with every tap, so a restart in the first free cycle
never scales an old tap by the new coefficient. A peak that finds every
generator busy is dropped and sets the ``peak_dropped`` flag.

The peak taken at edge ``t`` plays the pulse made active by the latest
swapping strobe at an edge at or before ``t``. No generator starts until a
pulse has been swapped in after reset. Peaks before that are not cancelled and
set no flag.

Tap ``k`` of the pulse for peak sample ``n`` is subtracted from output sample
``n - 511 + k``.

Latency
-------

The composite latency is 542 cycles: a sample taken at rising edge ``t`` is
presented on ``cout_tdata`` with ``cout_tvalid`` in the cycle that ends at
rising edge ``t + 542``. ``cout_tvalid`` then equals the ``cin_tvalid`` of
edge ``t``, so a zero sample keeps its slot with ``cout_tvalid`` low. From
release 1.1 the composite output registers load zero in such a slot, whatever
cancellation covers it.

With ``L`` the cycles from a peak's edge to the cycle in which tap 0 meets the
delayed sample ``n - 511`` at the subtraction, and ``P`` the stages after the
subtraction, the latency is ``L + 511 + P``. The first sample that a pulse
changes leaves ``L + P = 31`` cycles after its peak sample was taken, against
the specification's 32.

=========================================================  ======  ================
stage                                                      cycles  edges
=========================================================  ======  ================
input register                                             1       ``t``
power and square root                                      6       ``t+1`` to ``t+6``
normalisation, threshold, local maximum and window         2       ``t+7``, ``t+8``
reciprocal                                                 4       ``t+9`` to ``t+12``
coefficient                                                3       ``t+13`` to ``t+15``
allocation and start                                       1       ``t+16``
address, SRAM read, read register                          3       ``t+17`` to ``t+19``
conjugation, complex multiply, rounding                    2       ``t+20``, ``t+21``
generator sum, subtraction, rounding and saturation        5       ``t+22`` to ``t+26``
transport toward the east edge                             3       ``t+27`` to ``t+29``
output register                                            1       ``t+30``
``L + P``                                                  31
=========================================================  ======  ================

The edges are those at which each stage's registers load for tap 0 of the
peak taken at edge ``t``. The local maximum waits for the magnitude of the
next sample, one edge behind. The delay line holds the rest. Sample ``n``,
taken at edge ``t``, is written at address ``n mod 1024`` (counting from the
first sample after reset) at edge ``t + 2`` and read at edge ``t + 531``, so
the read address trails the write address by ``D_dl = 529``. The other 13
edges are registers on the composite path: two before the macro, the read
register, the reduction, the transport registers and the output register.

If ``rst_n`` is first sampled high at edge ``r``, the sample taken at edge
``r + 3`` is the first to leave. ``cout_tvalid`` is low and ``cout_tdata`` is
zero through edge ``r + 544``, because the delay line holds no sample written
since reset.

Rebuild and burst sequencing
----------------------------

A hop-set packet loads the shadow hop set. The rebuild copies it into working
registers when it starts, so the next packet cannot change a rebuild in
progress.

Let ``t_h`` be the edge that accepts a hop set's last word and ``t_w`` the
edge of the latest swapping strobe (or no constraint if none since reset). The
rebuild starts at the first edge ``e >= t_h + 1`` with ``e >= t_w + 1,100``,
and the pulse is armed 1,589 cycles later: ``stat_armed`` is first sampled
high at edge ``e + 1,589``. Under the interface rule (hop set in the guard
period) ``e = t_h + 1`` and the hop set is armed exactly 1,590 cycles after
its last word, within the specification's 1,600. A start later than
``t_h + 1`` sets the ``late_arm`` flag.

The 1,100 cycles cover the 1,023 reads of a generator started just before the
swap on the half that became inactive, plus the detection pipeline, so the
rebuild never writes a half that a generator reads.

The rebuild itself: the working hop set is copied, ``D`` is formed from a
copy of ``G[511]`` kept when the prototype's word 511 was written, its
reciprocal is formed, and each lane computes ``A_c`` for its three
carriers. Then each lane takes carriers ``l``, ``l + 4`` and ``l + 8`` in turn,
one a cycle, so every tap needs three cycles and the 512 taps 1,536. The
carrier tree adds the four lanes and accumulates the three cycles, and one
broadcast bus writes the tap to port A of every pulse buffer, into the
inactive half. Of the 1,589 cycles, 1,536 issue taps and the rest are the
copy, the reciprocal, the pipeline fill and the broadcast registers, padded to
the fixed count.

A refused or zero-weight hop set is decided at its last word. It starts no
rebuild, never waits and leaves armed as it was.

At each edge the events are taken in this order:

1. A strobe swaps the halves when the pulse is armed at that edge, that is,
   when ``stat_armed`` is sampled high and no strobe swapped at the previous
   edge. It clears armed and records ``t_w``. A strobe
   with nothing armed changes no half and sets ``strobe_unarmed``. Either way
   the shadow settings become active.
2. A rebuild whose start condition holds starts and clears armed, so a strobe
   never swaps in a half being written, and a later hop set replaces an armed
   one.

A strobe in the cycle in which armed rises therefore swaps.

Packets and the rebuild share the packet port as the interface description
gives under Rebuild timing: ``pkt_tready`` is sampled low from ``t_h + 2``
until the hop set is armed, refused or reported as zero weight, so one word at
most, accepted at ``t_h + 1``, waits in the one skid register. With ``a`` the
edge at which ``stat_armed`` is first sampled high, ``pkt_tready`` is sampled
high again at ``a``, or at ``a + 1`` when a word is held; after a refused or
zero-weight hop set, from ``t_h + 3``, or from ``t_h + 4`` when a word is held.
Nothing reaches the prototype store or the shadow hop set during a rebuild.

The prototype-loaded flag is cleared by reset and by the first tap that a
prototype packet writes, and set by the last word of a prototype packet that
passes the length check. A hop set that arrives with the flag clear is refused
and sets ``hop_refused``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - use
   * - ``g_gen[k].u_pulse_buffer``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - ``NUM_GEN``
     - words 0 to 511 are half 0, 512 to 1,023 half 1; port A written by the
       rebuild, port B read by generator ``k``; ``SI`` in [15:0], ``SQ`` in
       [31:16]
   * - ``u_delay_line.u_sram``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 1
     - circular buffer, port A writes, port B reads
   * - ``u_prototype_store``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 1
     - ``G[0]`` to ``G[511]``, written by prototype packets, read by the
       rebuild

The macros have no collision handling. The design never lets the two ports of
one macro meet on an address and never writes the prototype store during a
rebuild, and the wrappers assert both. Each macro's ``A_DLY`` and ``B_DLY``
are tied to 1, the BIST inputs are tied off with ``*_BIST_EN`` low, and the
enables are held low when idle and whenever ``scan_mode`` is high, so a scan
shift never writes a macro. Every read is captured in a register at the
macro's pins, because the macros' clock-to-output is about 7.5 ns at the slow
corner. Address, data and enables come straight from registers.

SRAM contents are not trusted after any reset: the prototype-loaded flag
guards the store, no generator starts before a pulse is swapped in, and the
output is held at zero until the delay line has been written.

Reset
-----

``rst_n`` is asserted asynchronously and released through the two-stage
synchronizer ``cfr_reset_sync``. A reset returns every control register to
its reset value: no packet in progress, no settings but the reset values, no
prototype, nothing armed, no pulse active, every generator free and every flag
clear. Words of a packet cut by the reset are not remembered, and a packet
that resumes after it fails the header check and is discarded up to its last
word.

The minimum reset is four cycles of ``clk`` with ``rst_n`` low. Assertion
clears the control registers at once. The four cycles let the synchronizer
settle and drive the macros' enables low for at least one edge before the
release. Datapath registers without a reset are flushed by the valid bits
that travel with them, and the output stays at zero until 542 cycles after
the release.

No port accepts a transfer in reset: ``cin_tready`` and ``pkt_tready`` are low
while ``rst_n`` is low and until the synchronizer releases, and are first
sampled high at the third edge after ``rst_n`` is sampled high.

Clocking and test
-----------------

One clock, ``clk``, enters at the south-west corner. The clock tree starts
with a trunk on Metal4 and Metal5 from the pin to a tap at the centre of the
logic band. Clock gates (``cfr_clock_gate`` on ``sg13g2_slgcp_1``) stop each
idle generator and the rebuild engine. Their test enable is ``scan_en``. A
generator's gate is open while it is busy or any of its stages holds a valid
tap. The SRAM clock pins are driven from the trunk by branches of their own,
so that each SRAM is clocked ahead of its read registers (see 125 MHz grade),
and their enables save the power.

Full scan uses eight chains of about equal length, stitched by location after
placement. Each SRAM's read registers follow one another in their chain. In ``scan_mode`` the reset synchronizer is bypassed, so the tester
drives the reset directly and a shift never resets a flop, and every SRAM
enable is held low.

==========  ==========  ==============  =====================================
mode        clock       ``scan_mode``   ``scan_en``
==========  ==========  ==============  =====================================
``func``    8.0 ns      0               0
``shift``   40 ns       1               1
==========  ==========  ==============  =====================================

Prototype derivation
--------------------

The prototype is the principal pulse ``C0`` of the Laurent decomposition of
binary GMSK with ``BT = 0.3`` and modulation index ``h = 1/2`` ("An M-ary
Continuous Phase Modulated System with Coherent Detection and Frequency Domain
Equalization", Chapter 3, Full Decomposition). Time is in symbols of
``T = 48/13 us`` (270.833 kbaud).

The Gaussian frequency pulse is truncated to ``L = 4`` symbols and rescaled so
that the phase pulse ends at 1/2::

    s    = sqrt(ln 2) / (2*pi*0.3)
    g(t) = (Phi((t + 1/2) / s) - Phi((t - 1/2) / s)) / 2      for |t| <= 2, else 0
    q(t) = a * (integral of g from -2 to t - 2)               for 0 <= t <= 4
    a    = 1 / (2 * integral of g from -2 to 2)               (1.00008)

``Phi`` is the standard normal distribution function. The cut removes 0.008%
of the pulse area. With ``L = 3`` it would remove 0.36% and move the final
taps by up to 16 LSB, while a six-symbol pulse gives the same taps as
``L = 4`` within 1 LSB.

For ``h = 1/2`` the decomposition gives::

    u(t)  = sin(pi * q(t))                          for 0 <= t <= 4
    u(t)  = u(8 - t)                                for 4 < t <= 8
    C0(t) = u(t) * u(t + 1) * u(t + 2) * u(t + 3)   for 0 <= t <= 5, else 0

``C0`` is symmetric about ``t = 2.5``. At 112 MHz a symbol is
``112 * 48 / 13 = 413.54`` samples, and tap ``n`` lies at::

    t[n] = 2.5 + (n - 511) / 413.54

so ``G[511]`` falls on the pulse centre and the 1,023 taps cover 1.236 symbols
either side of it. There ``C0`` is still 12.3% of its peak. The pulse is
therefore tapered by a raised cosine over the whole half length::

    w[n] = (1 + cos(pi * (n - 511) / 512)) / 2

which reaches zero one tap beyond each end. The spectra of the possible
tapers, computed at 112 MHz from the unquantised taps, are:

==========================  ==============  ==============  ================  ================
taps                        energy within   energy beyond   largest sidelobe  half-power
                            200 kHz         300 kHz         from 400 kHz      width
==========================  ==============  ==============  ================  ================
whole pulse, not windowed   0.9999          5.5e-7          -72.9 dB          120 kHz
1,023, no taper             0.9983          1.1e-3          -35.6 dB          129 kHz
1,023, outer half tapered   0.9938          9.6e-4          -31.2 dB          150 kHz
1,023, whole half tapered   0.9946          2.0e-5          -64.3 dB          185 kHz
==========================  ==============  ==============  ================  ================

A taper over the outer half only shortens the pulse and leaves its sidelobes
where the cut put them. The full taper keeps them more than 60 dB down from
400 kHz on, so the cancellation noise stays out of the channels two or more
away from each carrier. Its cost is a main lobe about half as wide again,
which still holds 99.5% of the energy within 200 kHz.

The taps are normalised to the centre and rounded to 16 bits::

    G[n] = floor(32767 * C0(t[n]) * w[n] / C0(2.5) + 1/2)     for n = 0 to 511

so ``G[511] = 32767``, and the table rises without a dip from ``G[0] = 0``
through ``G[128] = 1681``, ``G[256] = 10736`` and ``G[384] = 25422``.
``G[0]`` to ``G[2]`` are zero. ``model/prototype.py`` computes the table and
the figures above.

Floorplan
---------

The floorplan is drawn for ``NUM_GEN`` = 8. The die is 3,040 um by 1,900 um
(5.776 mm2, 1.6:1, long side east-west) and the core lies 15 um inside it,
snapped to the rows: x from 15.36 to 3,024.96 um and y from 15.12 to
1,882.44 um. Rows are of ``CoreSite`` (0.48 um by 3.78 um). Every macro
stands on a site of the rows, and so on the kit's 5 nm manufacturing grid.
The layout's scripts find macros, registers, ports and nets by query and place
the ``NUM_GEN`` pulse buffers half in each row.

=============================  ===========  =====================================================
region                         orientation  contents, west to east
=============================  ===========  =====================================================
north row, flush with the      N            pulse buffers 0 and 1, the 100 um north channel,
core's top edge                             pulse buffers 2 and 3, 30 um between buffers
south row, flush with the      FS           the 80 um clock channel, pulse buffers 4 and 5, the
core's bottom edge                          100 um scan channel, pulse buffers 6 and 7
west end of the band           W            the delay line, centred in the band's height
logic band, below the north    N            the prototype store, centred on the channel and
channel                                     halfway down to the band's centre
=============================  ===========  =====================================================

The pins of a pulse buffer face the band. The band between the rows is 1,099
um high, so the delay line leaves 204 um below it and 207 um above it, about
165 um of rows beyond the halos, for generators 4 and 0 against their
buffers' pins. The prototype store is written by the packet port, which lies
between the north channel and the store, and read by the rebuild engine south
of its pins. Every SRAM read register is placed on the first row outside the
halo, opposite its data pin, before placement and is kept there.

Every macro has a 20 um halo with no rows. The north channel carries a
placement blockage, so that the north pins' wires reach the band. The clock
and scan channels carry blockages for global placement only, since the clock
trunk and the scan port buffers are placed there later.

=====================================  ======  ======================================  =========
ports                                  edge    place                                   layer
=====================================  ======  ======================================  =========
``clk``, ``rst_n``                     south   x = 30 um and 40 um, in the clock       Metal2
                                               channel
``scan_*``                             south   the scan channel                        Metal2
``pkt_*``, ``burst_strobe``,           north   the north channel                       Metal2
``stat_*``
``cin_*``                              west    between the south row's halo and the    Metal3
                                               delay line's
``cout_*``                             east    over the band's height                  Metal3
=====================================  ======  ======================================  =========

Signals route on Metal1 to Metal5. The power grid has Metal1 rails, 6 um
TopMetal1 straps running north-south at a pitch of 100 um, which are the
block's supply pins, and 2.2 um Metal5 straps at a pitch of 75.6 um over the
upright SRAMs, which cross their Metal4 supply pins. The delay line, turned
W, has horizontal Metal4 supply pins, which are joined from TopMetal1
through Metal5. Metal5 straps run over the SRAMs only. Over the rows they
are not needed: the rails rise to every TopMetal1 strap, and with the block
fed only at the crossings of the chip's TopMetal2 straps the static drop stays
under 0.1% of the supply on each rail, against the 3% limit. Nothing is drawn
on TopMetal2. ``VDDARRAY!`` is joined to ``VDD``.

The chip feeds the block from TopMetal2 straps running east-west over it,
2.2 um wide at a pitch of 75.6 um for each net, the pitch that the kit's
reference flow uses for its chip grid. Their centre lines lie at y = 18.9 +
75.6 k um (``VDD``) and y = 56.7 + 75.6 k um (``VSS``) in the block's
coordinates, and a TopVia2 array joins them to every TopMetal1 strap of the
same net that they cross. Sign-off takes these 1,512 crossings as the supply
feed points (``signoff/cfr.feed.toml``, written by ``make feed-points``).

The die is derived from the first synthesis. Utilization is the standard-cell
area after the scan swap over the rows that the macros, their halos and the
north channel's blockage leave free. The cells of RTL 412e9c9 take
1.618 mm2, so 56% needs 2.890 mm2 of free rows. The macros with their halos
and the blockage take 2.732 mm2 of the core, so the core needs about
5.62 mm2. The south row, at 2,982 um, sets the least core width, and a die of
1.6:1 then gains about 3,600 um2 of free rows for each micron of width. The
die of 3,040 um by 1,900 um has 2.888 mm2 of free rows, and a starting
utilization of 56.05%. The project's floorplan check measures die, pin
sides, macro orientation, keep-outs and routing layers on every placed
layout, and the starting utilization on that layout's floorplan, with a
tolerance of one point.

125 MHz grade
-------------

The 125 MHz grade is release 1.1 closed at 8.0 ns in the same outline. Every
port behaves as in release 1.1 in every cycle, and the outline, pin names,
positions and layers and the supply pins are release 1.1's, so the macro drops
into the chip where release 1.1 sits. Only the timing views and the insides
change. The targets of the requirements stand as they are: uncertainties of
0.27 ns (setup) and 0.05 ns (hold), the port budgets in nanoseconds, since
they are the neighbours' own delays, scan shift at 25 MHz on eight chains,
clock insertion at most 3.0 ns with at most 0.6 ns of skew, 3% of IR drop per
rail and ``NUM_GEN`` = 8.

Failing groups
~~~~~~~~~~~~~~

Release 1.1's RTL, synthesized for 8.0 ns and taken through release 1.1's
floorplan, placement and clock tree, missed by 0.50 ns after the tree (runs
record Measurement at 8.0 ns). The groups below 0.3 ns of slack, by the units
that the worst path joins, and the fix for each:

=====================================  =========  ==========================================  ========================================
group                                  slack at   cause                                       fix
                                       the tree
=====================================  =========  ==========================================  ========================================
pulse buffer k and delay line, SRAM    -0.50 ns   clock-to-output 7.84 ns with the derate,    SRAM clock pins early, lead 0.80 to
read to read register                             a lead of only 0.25 ns                      0.95 ns (SRAM read paths below)
pulse buffer k to generator k          -0.19 ns   1.5 mm from the read register to a          none in the RTL, the layout's repair;
                                                  generator placed far from its buffer,       regions at the buffers were tried and
                                                  then the whole multiply                     left out (Floorplan and clock)
peak detector to peak detector         -0.05 ns   four wide restoring root steps in one       root steps shared out anew over the same
                                                  cycle                                       stages, at most three wide steps a stage
rebuild engine to rebuild engine       -0.01 ns   one CORDIC step, a 22-bit adder chain       none in the RTL, the layout's repair
generator k to generator k             +0.04 ns   the 16 by 16 multiply in one cycle          none in the RTL, the layout's repair
scaler to scaler                       +0.16 ns   division steps                              none in the RTL, the layout's repair
=====================================  =========  ==========================================  ========================================

No register stage is added, so the latency at every port stays as it is
(composite 542 cycles, peak sample to first tap 31, rebuild 1,589) and the
register boundaries are release 1.1's. A stage in the detector would move the
pulse buffer's first read to edge ``t + 19``, and with ``scan_mode`` raised
in mid-traffic the word that the buffer then holds differs from release 1.1's
at ``cout_tdata``. The detector's 16 root steps are shared out anew over its
five stages instead: seven in the first, whose steps start from zero and stay
narrow, then three, three and two, and the last step with the rounding. No
stage holds more than three wide steps, against four before.

A split of the generator's multiply over two stages, with one transport
register toward the east edge taken out to keep the latency, was built and
dropped (DR-35). At global route, with the SRAM clock lead and the detector's
new steps, it gave +0.236 ns against +0.232 ns without it, and cost 1,552
registers and four points of utilization. Without the split the generator
groups lay at +0.20 ns (pulse buffer k to generator k, over 1.2 mm) and
+0.24 ns at global route.

Floorplan and clock
~~~~~~~~~~~~~~~~~~~

The die, core, rows, macro places and orientations, channels, pins and power
grid are release 1.1's, so the abstract is expected to equal release 1.1's
byte for byte. Two placement rules are added, each finding its cells by
query. The composite output registers are placed at their east-edge pins, on
the row opposite each pin against the core's edge, with the registers that
feed them through logic alone just inside, as the SRAM read registers are at
theirs. The transport registers between the reduction at the band's centre
and those output registers are then moved to even shares of the way after
global placement, so that no hop crosses the band alone.

Each generator was also to be placed in a region beside the pins of its own
pulse buffer. Regions sized from the generators' cells (found through the
logic that feeds only their registers) put every generator within 270 um of
its buffer, but cost the generator groups 0.1 to 0.8 ns at the tree and at
global route against the same flow without them, and moved by several tenths
from one placement to another (runs record Closure at 125 MHz). Those groups
are limited by the 30 to 38 levels of the multiply, not by the wire, and the
region crowded each multiplier. The generators are therefore placed by the
timing-driven placement, as in release 1.1, and the regions are left out.

The clock trunk and the tree from the tap are release 1.1's. The SRAM clock
pins stay off the tree while it is built and are then driven from earlier
points of the clock distribution, so that each SRAM is clocked ahead of its
read registers by a lead of 0.80 to 0.95 ns at the slow corner. The flow and
the project's clock insertion check hold that window. The registers keep the
tree's balance: every clock pin within 3.0 ns, the registers within the 0.6 ns
skew limit, and the port registers within 0.5 ns of the mean arrival. The
skew limit covers the registers' clock pins. The ten SRAM clock pins are held
to the lead window instead, because the lead is itself a designed skew of
0.80 to 0.95 ns between each SRAM and its read registers (DR-38). Sign-off's
skew figure counts registers only, and the clock insertion check reports the
registers' skew and the SRAMs' leads apart.

SRAM read paths at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner the two-port SRAMs' clock-to-output is 7.41 to 7.55 ns,
7.84 ns with the 5% derate, at the read data's load. The read register stands
on the first row outside the halo, under 35 um from its pin, and the scan
flop's setup at the SRAM's slow output edge is about 0.45 ns. With the clock
pin at arrival ``a`` and the read registers at ``a + lead``::

    slack = (a + lead + 8.0 - 0.27 - 0.45) - (a + 7.84 + 0.03)
          = lead - 0.59 ns

The measurement found the slack 0.75 ns below the lead, with the read
registers clocked late through delay cells, whose slow edges lengthen the
setup. With the read registers on ordinary leaves of the tree, the first
trial of the new clock read the slack 0.61 ns below the lead, so a lead of
0.80 ns gives about +0.19 ns and 0.95 ns about +0.34 ns.
The 512x16 prototype store's clock-to-output is 6.25 ns and needs no lead. It
is held to the same window, which costs it nothing.

The address, enables and write data of every SRAM come from registers, and
the rebuild's write bus reaches all eight pulse buffers from one set of
broadcast registers at the band's centre. An input path loses the
whole move of the SRAM clock against the registers that launch into it, about
0.95 ns, since in release 1.1 the SRAM pins were clocked 0.1 ns after the
registers and now come 0.85 ns before them (DR-37). In the first trial of the
new clock, routed and extracted, the write bus kept at least +2.07 ns, the
generators' addresses and enables +3.0 ns and the delay line's and the
store's inputs more than +5.3 ns. At the fast corner the lead is about half
as long, and it adds to the hold slack of the same paths.

Port paths at 8.0 ns
~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival ``M`` at the registers, and
each port register is clocked within 0.5 ns of ``M``. With 0.27 ns of
uncertainty and about 0.35 ns of flop setup or 0.45 ns of clock-to-output, the
time left for the wire and buffer between pin and register is:

======================================  ======  ====================================
ports                                   budget  left for the pin's wire and buffer
======================================  ======  ====================================
composite inputs                        3.6 ns  8.0 - 0.27 - 0.35 - 3.6 - 0.5 = 3.28 ns
packet port and strobe inputs           4.9 ns  8.0 - 0.27 - 0.35 - 4.9 - 0.5 = 1.98 ns
composite outputs                       4.5 ns  8.0 - 0.27 - 0.45 - 4.5 - 0.5 = 2.28 ns
``pkt_tready``                          4.9 ns  8.0 - 0.27 - 0.45 - 4.9 - 0.5 = 1.88 ns
status outputs                          4.0 ns  8.0 - 0.27 - 0.45 - 4.0 - 0.5 = 2.78 ns
======================================  ======  ====================================

Every port register lies within 250 um of its pin, which takes under 0.5 ns,
so the ports keep at least 1.38 ns (``pkt_tready``). The binding limit is the clock: the
composite output registers at the east edge lie about 1.5 mm from the tap and
must still be clocked within 0.5 ns of ``M``. Release 1.1 held them within
0.295 ns with the same tree.

Reset and the scan-mode bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``scan_mode`` the reset synchronizer passes ``rst_n`` straight to every
flop. That path is used only in scan shift at 25 MHz and is timed there. In
functional use ``scan_mode`` is low and ``rst_n`` reaches only the
synchronizer's two flops. The functional timing models are therefore written
with ``scan_mode`` held at 0 and ``scan_en`` free, so they carry no recovery
check at every flop at 8.0 ns, which no mode has. With ``scan_mode`` free, as
in release 1.1's models, that check would read about -0.53 ns in the chip,
with ``rst_n`` arriving 4.9 ns after the mean clock arrival. The chip test of
the views times the block the same way.

Cells, utilization and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade adds no register of its own. The power plan later adds 14 flags
and 19 clock gates (Power at 125 MHz), well under a tenth of a point of
utilization. Synthesis for 8.0 ns gives more speed to the
logic than it did for 8.928 ns, and the SRAM clock branches add a few cells
(runs record Measurement at 8.0 ns, and the grade's runs records for the
counts). The outline governs, so the starting utilization is what the grade's
cells give in release 1.1's 2.888 mm2 of free rows: 56.0%, the same as
release 1.1 within the check's tolerance. The floorplan check's band stays at
56% with one point either side, since the outline and rows are fixed and only
the cells can move the figure.

Hold is repaired at the fast corner to the specification's 0.05 ns, with more
margin only at the SRAM inputs, as before. The SRAM clock pins now come early
and the read registers less late, so the scan links into the read registers
need less hold delay than in release 1.1. Scan shift keeps eight chains,
stitched by location, with the new registers joining them where they lie.

Power at 125 MHz
----------------

The 125 MHz grade draws no more power on the workload than the 112 MHz grade
did: at most 78.0 mW at the typical corner with the activity of the whole
``workload`` run of the locked testbench, in ``func`` mode. Release 2.0 drew
87.5 mW there (runs record Power of release 2.0), so 9.5 mW must be
recovered. Every port, the outline, the pins and the cycle behaviour stay
release 2.0's, so only registers that no port reads in the cycles concerned
may stop loading.

Half the power is in the flops' clock pins and the leaf buffers that drive
them. A flop costs about 4.7 uW at 125 MHz even when its data holds, so the
recovery stops the clock of register groups that are idle in most cycles. A
register that loads only under a condition is gated by that condition, and a
pipeline stage that may hold a stale value is gated only where no later stage
reads it in those cycles. The condition and the reason are given for each gate
below. Every gate is a ``cfr_clock_gate`` with ``scan_en`` at its test enable,
so every gate is open in scan shift, and each enable is launched from
registers (never from the composite input stage, since the gate's clock pin
sits above the tree under it and is clocked earlier than its registers).

Gates
~~~~~

An edge is named by the cycle before it. "Open at edge ``e``" means the gate's
enable is high in the cycle that ends at ``e``, so its registers load at ``e``.

====================  ==========================================  =====  ==================================================
gate                  registers                                   flops  open at edge ``e`` exactly when
====================  ==========================================  =====  ==================================================
payload               packet port: ``staged_limits``, the three   595    the decoder takes a payload word at ``e`` (state
(packet port)         shadow settings, ``hop_frequency``,                PAYLOAD and a word taken, which is never while a
                      ``hop_weight``, ``proto_centre``,                  rebuild runs)
                      ``proto_load_addr``, ``proto_load_data``
settings pipe         peak detector: threshold, margin and        294    ``strobe`` is high before ``e`` or was high before
(peak detector)       hold-off pipes, seven stages each                  any of the six edges before ``e``
decision              scaler: ``wait_data``, ``wait_threshold``,  343    a valid peak stands before ``e`` in ``peak_valid``,
(scaler)              ``ratio_product``, ``ratio_length``,               any ``wait_valid`` stage, ``ratio_valid`` or
                      ``ratio_data``, ``factor``,                        ``factor_valid``
                      ``factor_data``, ``coefficient``
input k               reduction: ``input_i`` and ``input_q`` of   40     generator k's ``out_valid`` is high before ``e``
(reduction, 8)        generator k                                 each   or was high before the edge before ``e``, and at
                                                                         every edge while the reset is asserted and the
                                                                         first edge after it
read k                pulse buffer k's read register              32     generator k's ``read_valid`` is high before
(pulse buffer, 8)                                                 each   ``e``, that is, the buffer was read at the edge
                                                                         before ``e`` and its data is captured at ``e``
====================  ==========================================  =====  ==================================================

Why each group may hold:

- Payload. The shadow settings, the hop set and ``proto_centre`` already load
  only on payload words of their own packet, and hold otherwise.
  ``staged_limits`` is read only at the settings packet's second payload word.
  ``proto_load_addr`` and ``proto_load_data`` copied the index and the word in
  every cycle, but the rebuild writes them to the prototype store only with
  ``proto_load_en``, which rises exactly one edge after a prototype payload
  word was taken, and the gate was open at that edge. Between packets the
  store's address and data pins then show stale values while its enable is
  low.
- Settings pipe. Stage 0 loads only at a strobe and stage ``n`` copies stage
  ``n-1``. Seven edges after a strobe every stage holds the same settings, so
  a shift would copy equal values. The gate opens at the strobe's edge and for
  the six edges after it, which moves the new settings through all seven
  stages. ``live_pipe`` loads in every cycle and stays on the ungated clock.
- Decision. The allocator reads ``coefficient`` only with
  ``coefficient_valid``, and each stage's data is read by the next only with
  that stage's valid. The gate is open whenever any stage holds a valid peak,
  so the whole pipe moves as before and every valid peak's data moves with it.
  Stages that hold no valid peak carry stale data, which no stage reads. The
  valid flags themselves stay on the ungated clock.
- Input k. Generator k's ``out_i`` and ``out_q`` are zero whenever its
  ``out_valid`` is low. Once the input registers have loaded at the edge after
  ``out_valid`` fell, they hold zero, which is what they would load. The
  gate's flag resets to one, so the gate is open at every edge of a reset and
  at the first edge after it, and the registers, which have no reset of their
  own, load the generator's reset zeros. The sums and the later stages load in every
  cycle.
- Read k. The generator issues a read at edge ``t`` (``read_en``), the buffer
  reads at ``t + 1`` (``read_valid`` rises), and the read register captures
  at ``t + 2``, where ``data_valid`` rises with it. The generator uses
  ``read_data`` only in the cycle after that capture. The last tap's data
  arrives after the generator has stopped issuing, which is why the gate
  follows ``read_valid`` and not the generator's busy state. The delay line's
  read register loads in every cycle and is not gated.

The candidates left out are the peak detector's root stages and magnitudes
(the local-maximum test reads both neighbours' magnitudes in every cycle, so
the magnitude, candidate and earlier registers and everything before them load
every cycle), the scaler's reciprocal stages (they start on every magnitude
before the decision; a gate by a token of rising magnitudes is held in
reserve), the delay line and the reduction's later stages (loaded every
cycle), and finer gates in the rebuild engine (about 0.5 mW).

Expected saving
~~~~~~~~~~~~~~~

The saving of each gate is the power of its flops and their share of the
leaf buffers in the cycles that it is closed. The groups' power is summed by
instance from release 2.0's power report (runs record Power of release 2.0:
payload 3.60 mW, settings pipe 1.90, decision 3.10, input 2.31 and read
2.00 mW, flops and leaf buffers together, about 6 to 8 uW a flop), and the
open fractions are the workload's. This is more than the 4.7 uW of a flop's
clock pin alone (DR-42).

=====================  ==============  ============  ===========================
gate                   open fraction   saving, mW    added cells
=====================  ==============  ============  ===========================
payload                1.5%            3.4           1 gate
settings pipe          under 0.1%      1.9           1 gate, 6 flags, an OR
decision               1.5%            3.0           1 gate, an OR of 7
input, 8 gates         2% to 60%       1.7           8 gates, 8 flags, 8 ORs
read, 8 gates          2% to 60%       1.4           8 gates
gates and flags        always          -0.2
total                                  11.2          19 gates, 14 flags
=====================  ==============  ============  ===========================

The expected figure is 87.5 - 11.2 = 76.3 mW, 1.7 mW inside the limit. The
logic that stops switching under the closed gates (the coefficient's
multipliers, the hop set's fan-out into the rebuild) is not counted, so the
estimate leans to the safe side.

Gates in the layout
~~~~~~~~~~~~~~~~~~~

Each gate is found by query after global placement (its gated clock net and
the registers on it) and moved to the centre of its registers, then legalized.
The tree builder then builds a subtree under each gate. The read gates thereby
stand beside the read registers at their buffer's read pins, the input gates
by the reduction at the band's centre, the payload gate in the packet port,
the decision gate in the scaler and the settings gate in the detector. The
gates add 19 cells and 14 flops, and no port, pin, outline or latency changes,
so the abstract is expected to equal release 2.0's apart from antenna lines.
Insertion, skew, port registers and the SRAM leads are held to the grade's
limits as before, and measured by the project's clock insertion check.

Scan shift keeps eight chains within one flop of each other. The 14 new flags
join the chains where they lie.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's flow repaired hold at the SRAM inputs with 0.1 ns more than the
specification's 0.05 ns, for the SRAMs' slew-dependent hold time, and 125 of
its 193 hold cells sit there. With the SRAM clocks early, that margin is kept
only where the SRAM inputs' hold at the fast corner, with sign-off's
extraction, shows that it is needed (runs record Power recovery). That gives
0.05 ns. Everywhere the repair mends only the endpoints that miss hold with
the uncertainty and that margin. Padding endpoints that already meet them
adds cells that no corner needs.

Checks
~~~~~~

The locked testbench, and the comparison with release 2.0's RTL on a million
edges with resets in mid-traffic, show that no port changes. A gate that
stays open is invisible at the ports, so the open-cycle check simulates the
workload and, for each gate, counts the edges at which the gate is open
against the condition in the table above, computed from the named signals'
history and not from the gate's enable. It passes only when the two agree at
every edge, and it reports each gate's open fraction.

Spare cells
-----------

Release 2.2 adds spare cells to the 125 MHz grade's layout, so that a logic
fix found after tape-out can be made in the metal and via layers alone. The
RTL, every port's behaviour in every cycle, the outline and the pins stay
release 2.1's, and every limit of the grade stands, 78.0 mW of power among
them. A later release proves such a fix with sign-off's frozen check, which
keeps the base layers of the start database, so each spare is placed once,
named apart and never touched again.

Fixes the block may need
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===============================================  ======================================
unit                   likely fix                                       cells it takes
=====================  ===============================================  ======================================
peak detector          a threshold or hold-off constant, a compare      tie cells, XOR/XNOR into a NAND/NOR
                       bit inverted or made strict                      tree, an inverter
scaler                 a rounding or saturation bit, a coefficient      XOR, AND-OR or OR-AND, a 2:1 mux
                       clamp, a decision held one more cycle            a flop with reset and a mux
allocator              a lowest-free compare, a start qualified by      2- and 3-input NAND/NOR, an inverter
                       one more condition
packet port            a status flag or its clear, a check of a         a flop with reset, NAND/NOR, a mux
                       field relaxed or added, a word count constant    for a clear, tie cells
reduction              a rounding or saturation bit of the sum,         XOR/XNOR, AND-OR, a mux
                       an inverted select
output stage           an output held one more cycle, a valid           a flop with reset, a delay cell for
                       qualified                                        hold, a strong buffer for a long net
any unit               an inverted select or enable, a register on a    an inverter; a flop with reset, and the
                       control signal                                   delay cell if its input meets hold
                                                                        short at the fast corner
=====================  ===============================================  ======================================

One group therefore holds 22 cells in two rows, 40 um wide, of 295.8 um2:

- two 2-input NANDs, two 2-input NORs, a 3-input NAND and a 3-input NOR
  (``sg13g2_nand2_1``, ``nor2_1``, ``nand3_1``, ``nor3_1``), two inverters
  (``inv_1``), a 2:1 mux (``mux2_1``), an XOR and an XNOR (``xor2_1``,
  ``xnor2_1``), an AND-OR-invert and an OR-AND-invert (``a21oi_1``,
  ``o21ai_1``), 13 cells of 123.4 um2;
- a strong buffer (``buf_4``) for a fix that drives a long net;
- two flops with reset and both outputs (``dfrbp_1``), the plain masters that
  the scan swap replaces in the function, 105.2 um2;
- a delay cell (``dlygate4sd3_1``, about 0.30 ns into a flop's D at the
  fast corner and 0.72 ns at the slow one) in front of a spare flop's D where
  a fix that adds a register would miss hold at the fast corner, so that no
  new cell is needed. A register fed straight from a neighbour has about
  0.15 ns of hold at the fast corner before the 0.05 ns uncertainty, so the
  cell covers about 0.40 ns of clock skew between the two; a fix that needs
  more takes a second group's delay cell;
- five tie cells: one ``tiehi``, which holds the seven NAND inputs, and four
  ``tielo``, which hold the other 30 of the group's 37 inputs (8, 8, 7 and 7).
  No tie net has more than 8 loads, the kit's fanout limit, and every tie
  cell stands in its own group. A fix that needs a constant takes it from a
  tie net with a free load or from a spare gate whose output is constant (an
  inverter or a NOR with its inputs low gives 1, a NAND with its inputs high
  gives 0), and leaves no tie net over 8 loads.

All are the kit's standard cells.

How many and where
~~~~~~~~~~~~~~~~~~

The spares are placed cells, so they count in the starting utilization, which
the floorplan check measures on the floorplan's DEF, before any repair cell:
56% with one point either side. The cells counted there are fixed by the RTL
and the floorplan's scripts, so the margin below is not used up by the
placement, tree or hold repairs, whose cells the check does not count. Release 2.1 holds 1,622,115 um2 of cells on 2,887,605 um2 of free rows
(56.18%), which leaves 23,820 um2 below 57%. Groups of 295.8 um2 allow at
most 80; the plan keeps about 0.1 point of that in hand and places 70.

- Grid: a point every 300 um east-west and 220 um north-south over the core,
  centred on it (10 columns by 8 lines). A group goes on the two free rows
  nearest each point, within 150 um, clear of placed cells (the SRAM read
  registers and output registers placed at their pins), the macros and
  their halos, which have no rows, and every blockage, the clock and scan
  channels' soft blockages included, which keep room for the trunk and the
  scan port buffers. Points over the pulse buffers and the delay line find
  no rows within 150 um and are skipped, except the one beside pulse buffer
  3, whose group goes in the rows east of it; 59 groups result. Anywhere in
  the band between the SRAM rows a grid point is within half the grid's
  diagonal, 186 um, so every register is meant to lie within 200 um of a
  group's centre, and the spare map measures it on the routed layout.
- Anchors: 11 more groups where the control logic lies in release 2.1's
  layout, the one the spares are added to: two each for the packet port, the
  peak detector, the scaler, the reduction and the output stage (the
  ``cout`` registers at the east edge), one for the allocator. A unit's
  registers are split in two along their longer spread and a group goes at
  the centroid of each part (``flow/spare_anchors.txt``, written from release
  2.1's routed DEF by ``make spare-anchors``).

70 groups take 1,540 cells (350 of them tie cells) and 20,702 um2: the
starting utilization is 56.89%, of which 0.72 points are spares. The
function's own cells and their count are given apart from the spares in every
record.

Connections
~~~~~~~~~~~

Every spare input is tied to a tie cell of its own group, so that a fix cuts
one wire at the input it uses. Outputs are left open. The spare flops' clock,
data and reset are all tied low: each flop is held in reset with ``Q`` at 0
and ``Q_N`` at 1, so that no simulation sees an unknown from it, and it has no
clock pin power, no place in the clock tree, no skew and no hold path. The
cost falls on the fix: it joins the flop's clock to a leaf net of the
ungated register tree, or of a clock gate whose condition covers the new
register, with fewer than 8 sinks, and never to an SRAM clock branch, which
runs 0.80 to 0.95 ns ahead of the registers. It joins the reset to a reset
net with a free load, and the data. Timing then judges the new leaf's skew
and the flop's hold at the fast corner, with the group's delay cell at hand.
The spare map gives, for each group, the nearest such leaf and reset net. A spare flop on a leaf net would instead cost clock pin
power on every edge (about 4.7 uW at 125 MHz each, 0.66 mW for 140 flops), a
place among the tree's sinks and a hold path from a tied input.

The spares are added after the scan swap, so they stay plain flops, which
have no scan input; the chain stitching takes only flops with one, so no
spare enters a chain. A fix that uses a spare flop therefore leaves that
register outside the chains: the tester can neither load nor observe it, and
the faults behind it lose their coverage. Such a fix names the flop in its
release notes. A scan master in the group would widen its first row from
39.84 um to 48.48 um, about 0.08 points of utilization for 140 flops. They carry the prefix ``spare_``: cells
``spare_gNNN_<cell>_<n>`` and tie nets ``spare_gNNN_<tie cell>_<n>_net``, group
numbers from 000 over the grid's points line by line from the south-west, and
then the anchors. Each is placed fixed on the floorplan, and once the grid
has joined its supply pins, every spare and tie net is marked do-not-touch.
No later stage moves, resizes, removes or uses them: the placer and the
legalizer keep fixed cells, and the timing, hold and electrical repairs leave
do-not-touch cells and nets alone.

Checks that see the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's structure check sees an input left undriven, its electrical check
the fanout of the tie nets, and its power, DRC and LVS checks the cells. Its
equivalence and RTL checks, and the project's equivalence check, compare the
final netlist with the RTL, which has no spare: a spare flop is held in
reset, so its outputs are constant, and no spare output drives a net. Its
constrained check passes pins held by tie cells, and the constant outputs of
its structure check are the block's ports, so no allowance is expected; one
is written only where a check reports a spare, with its reason.

The project's own checks know the spares by their prefix:

- the floorplan check counts spare area in the utilization and gives it
  apart, leaves the spare flops out of the flops that need a scan input and
  fails if one is on a chain; its chain tolerance is one flop, as Power at
  125 MHz (Gates in the layout) states;
- the scan shift simulation counts the scan flops, which the spares are not,
  and says how many spare flops it left out;
- the clock insertion check accepts a spare flop's clock pin tied to a
  constant, and fails on one that has a clock arrival;
- the spare map compares every spare in the routed layout with the floorplan
  (master, place, orientation, tie connections) and fails on any difference,
  and fails when a register lies over 200 um from the nearest group.

These checks judge the unused spares. A fix's release lists the spares that
it uses with their new connections, and the clock insertion check, the spare
map and the floorplan check then judge a listed spare as a cell of the
function.

A detour through a group costs setup: by the slow Liberty, a flop's output
through an inverter to the next register's data takes about 2 ps more for
each micron from the path to the group and back, 0.3 to 0.6 ns at 160 to
270 um. A fix inside a path with less slack than that drives the return leg
with the group's ``buf_4`` or takes a nearer group. The worst-paths record
gives the slack by group of registers on the released layout.

A fix in metal alone is described in the integration notes (Spare cells).
