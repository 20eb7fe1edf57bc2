Almada-CFR specification
========================

Almada-CFR is the crest-factor reducer of the GSM/EDGE base-station transmit
chip. It takes the composite of up to 12 hopping carriers at one complex sample
per cycle, finds peaks above a threshold and subtracts a scaled cancellation
pulse centred on each peak. The pulse is the windowed principal Laurent pulse
of GMSK, modulated to every active carrier and weighted, so the cancellation
noise falls inside the carriers' own bands. The block is a hard macro on IHP
SG13G2 with one clock, ``clk``, at 112 MHz (8.928 ns).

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
cancellation covers it (see Release 1.1 change).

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
gives: from a hop set's last word until it is armed, refused or reported as
zero weight, ``pkt_tready`` is low and the words accepted in the cycles before
it fell wait in the skid buffer. Nothing reaches the prototype store or the
shadow hop set during a rebuild.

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
tap. The SRAM clock pins stay on the ungated tree, and their enables save the
power.

Full scan uses eight chains of about equal length, stitched by location after
placement. Each SRAM's read registers follow one another in their chain,
because their clock comes late on purpose and a link into one of them from an
ordinary flop needs hold delay. In ``scan_mode`` the reset synchronizer is bypassed, so the tester
drives the reset directly and a shift never resets a flop, and every SRAM
enable is held low.

==========  ==========  ==============  =====================================
mode        clock       ``scan_mode``   ``scan_en``
==========  ==========  ==============  =====================================
``func``    8.928 ns    0               0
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
utilization of 56.05%. The project's floorplan check measures utilization,
die, pin sides, macro orientation, keep-outs and routing layers on every
placed layout, with a tolerance of one point on utilization.

Release 1.1 change
------------------

Release 1.1 sends ``cout_tdata`` as zero in every slot with ``cout_tvalid``
low. It is made as an engineering change on release 1.0's routed layout, so
release 1.0's RTL, model, bench and scripts stay as they are and ``make``
still rebuilds that layout. The RTL, model and bench changes are patches in
``eco/``, which make applies to copies under ``build/eco/source``.

RTL. The composite output registers in ``cfr`` load
``result_valid ? result_data : 0`` in place of ``result_data``. Nothing else
changes, so the latency, ``cout_tvalid``, the flags and every other port
keep their release 1.0 behaviour. After reset both the registers and
``result_valid`` are zero, so the first slot after reset leaves with zero
data as before.

Cells. The change needs one two-input AND gate for each of the 32 data
registers and a buffer tree for the valid, since the kit's Liberty allows a
fanout of eight.

=====  ==================  ==============================================================
count  cell                place and connection
=====  ==================  ==============================================================
32     ``sg13g2_and2_1``   ``cout_zero_gate_K``, beside data register ``K``; A from a
                           branch buffer, B from the net at the register's D pin, X to D
6      ``sg13g2_buf_2``    ``cout_valid_branch_G``, at the centre of group ``G`` of data
                           registers; input from the trunk, output to the group's gates
1      ``sg13g2_buf_4``    ``cout_valid_trunk``, beside the valid source
                           ``u_reduction.output_valid[3]``; drives the six branch buffers
=====  ==================  ==============================================================

The data registers lie 1,494 to 2,452 um from the west edge and 639 to 767
um from the south edge, and the valid source lies at (1,609, 899) um. They
are taken in order of x and cut into groups wherever two neighbours lie more
than 100 um apart, and a group of more than eight is split evenly. That gives
six groups of 4, 7, 6, 6, 6 and 3 registers. The valid source then drives
three pins (``cout_tvalid``'s D, the scan input of the next flop in its chain
and the trunk), the trunk six and each branch at most seven.

Placement. Fill cells are removed, every start cell is locked, each new
cell is put on its register, on its group's centre or beside the valid
source, and the legalizer moves only the new cells into the nearest free
sites. Fill cells then go back into the sites that are left. A start cell
that moves stops the stage.

Nets. Each of the 32 nets at a data register's D pin loses that pin and
gains the gate's B input. The register's scan input stays on the net that it
was on, so the chains are unchanged (for bit 0 the scan input and the D pin
share one net). The valid source's net gains the trunk's input. With the 39
new nets (32 gate outputs, the trunk's and six branches'), 72 nets lose their
wires and are routed again by an incremental global route and a detailed
route. The detailed router also reworks some neighbouring nets to clear the
shorts of its first pass (13 in the plan's review trial, DR-25), so the stage
lists every net whose wires changed and the goal allows 28 such nets. The
trunk and branch nets are routed with three times the layers' spacing,
because they run beside the long nets from the output registers' Q pins to
the east edge, and coupling onto those nets moves the block's clock-to-output
(DR-28).

Timing. In release 1.0's own extraction the 32 D pins have setup slack of
7.540 ns at the slow corner (bit 15) and hold slack of 0.119 ns at the fast
corner (bit 6), and ``cout_tvalid``'s D pin 7.88 ns and 0.18 ns. The gate adds
one cell to each data path and the valid branch adds two buffers and up to
1.1 mm of wire to a path of about 2.6 ns, against a period of 8.928 ns. The
data and valid paths gain delay, so their hold slack grows, but the other
loads of the 33 existing nets routed again, and end points near the new
wires, can lose slack (DR-26). No timing repair is planned. The stage
reports the worst touched end point before and after at both corners, and
compares the slack of every end point before and after in the layout mode,
which times functional and shift paths together. It stops if an end point
that lost slack ends below 0 ns of setup or 0.05 ns of hold.
The output paths from the registers to ``cout_tdata`` keep their cells but
not their neighbours, so their clock-to-output can change through coupling
(DR-28).

Scan. The data registers keep their scan inputs and chain order. In shift
the gates are not on the path. In capture (``scan_en`` low) a data register
takes its gate's output, as in functional mode.

Frozen figures. The ECO's sign-off configuration compares the final layout
with release 1.0's routed DEF and keeps ports, pins, pin order, outline, the
clock tree and placement (no start cell moved or removed). Fill cells give
way to the new cells, and the check does not compare fill cells, so they need
no exception (DR-27). The netlist, logic, base
layers and metal are not kept, because the change adds cells and wires by
design. Its goals follow the plan: 39 cells added, none removed or moved, and
at most 100 nets routed again (the 72 of the stage and up to 28 that the
router reworks).

Views. Pins and outline are frozen and the abstract closes every layer up to
TopMetal1 over the whole block, so the abstract is expected to equal release
1.0's byte for byte. The netlist, SPEF and GDS change, and so do both timing
models, whose output arcs follow the coupling on the output nets, and the
constraints, whose port delays refer to the register nearest the mean clock
arrival, which the re-extracted clock nets can move (DR-28).
