Almada-CFR interface
====================

Almada-CFR has one clock, ``clk``, and every port but the scan ports is
registered at the pin with no logic before the first flop or after the last.
Times below are rising edges of ``clk``. "Sampled at edge ``t``" means the
value that the receiving flop takes at that edge. Four edges recur: ``r`` is
the first edge at which ``rst_n`` is sampled high, ``t_h`` the edge that
accepts a hop set's last word, ``t_w`` the edge of the latest swapping strobe,
and ``a`` the edge at which ``stat_armed`` is first sampled high for that hop
set.

Ports
-----

======================  =====  ==============  ======  =========================================================
port                    dir    width           edge    function
======================  =====  ==============  ======  =========================================================
``clk``                 in     1               south   125 MHz clock, within 60 um of the south-west corner
``rst_n``               in     1               south   block reset, active low, asynchronous assertion
``cin_tdata``           in     32              west    composite sample, I in [15:0], Q in [31:16], signed Q1.15
``cin_tvalid``          in     1               west    sample valid
``cin_tready``          out    1               west    high whenever the block is out of reset
``cout_tdata``          out    32              east    peak-cancelled sample, same format
``cout_tvalid``         out    1               east    sample valid
``cout_tready``         in     1               east    predistorter ready, monitored only
``pkt_tdata``           in     32              north   packet word
``pkt_tvalid``          in     1               north   word valid
``pkt_tlast``           in     1               north   last word of a packet
``pkt_tready``          out    1               north   packet port ready
``burst_strobe``        in     1               north   one-cycle pulse at each burst boundary
``stat_armed``          out    1               north   a new pulse is armed and waits for a strobe
``stat_rebuilding``     out    1               north   a hop set is accepted and not yet armed
``stat_proto_loaded``   out    1               north   the prototype-loaded flag
``stat_gen_busy``       out    ``NUM_GEN``     north   bit ``k``: generator ``k`` is issuing taps
``stat_flags``          out    7               north   sticky event flags, see Status
``scan_en``             in     1               south   scan shift enable, test enable of the clock gates
``scan_mode``           in     1               south   test mode
``scan_in``             in     8               south   scan chain inputs
``scan_out``            out    8               south   scan chain outputs
======================  =====  ==============  ======  =========================================================

In functional use ``scan_en`` and ``scan_mode`` are held low.

Sample stream
-------------

A sample is taken at every edge at which ``cin_tvalid`` and ``cin_tready`` are
high. The stream has no backpressure: a DFE path cannot stall without losing
its fixed latency. ``cin_tready`` is high whenever the block is out of reset.
An edge without ``cin_tvalid`` enters the zero sample ``(0, 0)``, so the
block takes one sample at every edge.

The sample taken at edge ``t`` leaves on ``cout_tdata`` in the cycle that
ends at edge ``t + 542``, with ``cout_tvalid`` equal to the ``cin_tvalid`` of
edge ``t``. A zero sample's slot therefore has ``cout_tvalid`` low. From
release 1.1 its ``cout_tdata`` is zero (I and Q both 0), also where a
cancellation pulse covers it, because the predistorter's adaptation capture
reads ``cout_tdata`` at every edge. In release 1.0 such a slot carried the
zero sample less any cancellation pulse that covered it. For the first 542
edges after reset, ``cout_tvalid`` is low and ``cout_tdata`` is zero.

``cout_tready`` low does not hold the output. An edge at which
``cout_tvalid`` is high and ``cout_tready`` low sets the ``overrun`` flag,
and the sample is lost to the predistorter.

Packet port
-----------

A word is accepted at every edge at which ``pkt_tvalid`` and ``pkt_tready``
are high. ``pkt_tready`` is registered. It is sampled high from ``r + 3`` and
falls only after a hop set's last word, as Rebuild timing gives. Behind it is
one skid register, which keeps the one word that can be accepted after the
hop set's last word, at ``t_h + 1``.

A packet is a header word followed by its payload. ``pkt_tlast`` must be high
on the last payload word and low on every other word.

Header word:

=========  ======================================================
bits       field
=========  ======================================================
[31:24]    marker, ``0xA5``
[23:20]    type
[19:16]    reserved, 0
[15:0]     length, the number of payload words
=========  ======================================================

=======  ============  ======  ================================================================
type     packet        length  payload
=======  ============  ======  ================================================================
1        settings      2       word 0: threshold ``T`` in [15:0], margin ``M`` in [31:16];
                               word 1: hold-off length ``H`` in [9:0], [31:10] ignored
2        prototype     512     word ``n``: ``G[n]`` in [15:0], signed; [31:16] ignored
3        hop set       24      word ``2c``: frequency word ``F_c`` in [23:0];
                               word ``2c + 1``: weight ``W_c`` in [15:0], unsigned;
                               for carriers ``c`` = 0 to 11; other bits ignored
4        clear         1       word 0: bit ``i`` of [6:0] clears ``stat_flags[i]``
=======  ============  ======  ================================================================

A packet passes the check when its marker, type, reserved bits and length are
as in the table and ``pkt_tlast`` is high on exactly its last payload word. A
packet that fails is discarded up to and including the next word with
``pkt_tlast`` high, and sets ``packet_error``. A header with ``pkt_tlast``
high is a failed packet by itself.

What each packet does once it passes:

- settings: loads the shadow settings, which become active at the next
  strobe;
- prototype: its words are written to the prototype store as they arrive, and
  the prototype-loaded flag is set after the last word;
- hop set: loads the shadow hop set and asks for a rebuild;
- clear: clears the flags that it names.

A failed settings or clear packet changes nothing. A packet whose header
fails writes nothing and leaves the prototype-loaded flag as it was. A
prototype packet that fails after its header leaves the prototype-loaded flag
clear, because its first payload word cleared it. A failed hop set starts no
rebuild.

Burst strobe
------------

``burst_strobe`` is high for one edge at each burst boundary. At that edge the
shadow settings become active, and the halves of the pulse buffers swap if a
new pulse is armed (``stat_armed`` sampled high at the same edge). The sample
taken at the strobe's edge is the first of the new burst: it and every later
sample use the new settings and the new pulse.

Rebuild timing
--------------

The controller sends each hop set in the guard period. Its last word must be
accepted at least 1,100 edges after the previous swapping strobe and at least
1,600 edges before the next strobe, which the GSM frame gives with a wide
margin. Under that rule the pulse is armed, with ``stat_armed`` first sampled
high, exactly 1,590 edges after the edge that accepted the hop set's last
word.

A hop set whose last word is accepted before the swap's edge plus 1,099
waits for the old half to drain: its rebuild starts at the swap's edge plus
1,100, it is armed 1,589 edges after that, and it sets ``late_arm``. The rule's
1,100 edges leave one edge of margin over that.

``pkt_tready`` is sampled low from ``t_h + 2``, so at most one word is
accepted after a hop set's last word, at ``t_h + 1``, and the skid register
holds it. No packet can complete in the skid register: the held word is the
first word after a packet's end, and a packet of one word fails the check.
After a hop set that is taken, ``pkt_tready`` is sampled high again at ``a``,
or at ``a + 1`` when a word is held, and the held word is taken as a word
accepted at ``a - 1`` would be. After a refused or zero-weight hop set it is
sampled high again from ``t_h + 3``, or from ``t_h + 4`` when a word is held,
and the held word is taken as a word accepted at ``t_h + 2`` would be.

Status
------

Every status output is registered. The flags are sticky: each is set by its
event, within three edges of it, and cleared by reset or by a clear packet.
The flags that a clear packet names are sampled low from ``c + 2``, where
``c`` is the edge that accepts the clear's last word, and an event that would
by itself make its flag first sampled high at ``c + 2`` or later leaves the
flag set.

============  ====================  ==============================================================
bit           flag                  set by
============  ====================  ==============================================================
0             ``overrun``           ``cout_tvalid`` high and ``cout_tready`` low at an edge
1             ``strobe_unarmed``    a strobe with nothing armed
2             ``peak_dropped``      a peak that found every generator busy; the event is the
                                    peak's allocation, at edge ``t + 16`` for a peak taken at
                                    edge ``t``, and the flag is first sampled high at ``t + 18``
3             ``packet_error``      a packet that failed the check; the event is the word at
                                    which it fails, the header or the first payload word whose
                                    ``pkt_tlast`` is wrong, not the end of the discard
4             ``hop_refused``       a hop set while the prototype-loaded flag was clear
5             ``zero_weight``       a hop set whose weights sum to zero, or with ``G[511] <= 0``
6             ``late_arm``          a hop set whose rebuild waits for the old half to drain
                                    (first sampled high at ``t_h + 3``)
============  ====================  ==============================================================

``stat_armed`` is first sampled high at the edge given under Rebuild timing.
It is first sampled low at the second edge after the strobe that swaps the
pulse in, and at the edge after a later hop set's rebuild starts. Where a hop
set's rebuild could start at ``t_h + 1`` (no strobe swapped at ``t_h``, and
``t_h + 1 >= t_w + 1,100``), ``stat_armed`` is sampled low from ``t_h + 2``,
also when a strobe at ``t_h + 1`` swaps and the rebuild then waits for the
drain. A second strobe at the edge after a swapping strobe does not swap.
``stat_rebuilding`` is first sampled high at ``t_h + 2`` and sampled low again
at ``a``. For a refused or zero-weight hop set it is sampled high at
``t_h + 2`` only. ``stat_proto_loaded`` shows the prototype-loaded flag: it is
sampled low from the second edge after the edge that accepts ``G[0]``, and
high from the second edge after the edge that accepts the last word of a
prototype packet that passes.
``stat_gen_busy[k]`` is first sampled high at edge ``t + 18`` for a peak
taken at edge ``t``, and stays high for exactly 1,023 edges.

Where requests meet
-------------------

==========================================  =====================================================================
case                                        outcome
==========================================  =====================================================================
packet during a rebuild                     not accepted: ``pkt_tready`` is sampled low from ``t_h + 2``; a word
                                            accepted at ``t_h + 1`` waits in the skid register and is taken
                                            as a word accepted at ``a - 1``, with ``pkt_tready`` sampled high
                                            again at ``a + 1``
strobe with nothing armed                   no swap; the old pulse plays on; ``strobe_unarmed`` is set; the
                                            shadow settings still become active
strobe at the edge at which ``stat_armed``  swaps: armed counts from that edge
is first sampled high
hop set less than 1,099 edges after a       waits for the drain, arms 1,589 edges after swap + 1,100, sets
swapping strobe                             ``late_arm``
hop set whose last word comes at the        the strobe is taken first; if it swaps, the rebuild waits 1,100
strobe's edge                               edges from it and sets ``late_arm``; if not, the rebuild starts
                                            at once
second hop set while a pulse is armed       its rebuild clears armed when it starts, and the second pulse
                                            replaces the first; a strobe before that start swaps the first in
second hop set while one is waiting or      cannot happen: ``pkt_tready`` is low
being rebuilt
hop set before any prototype, or after a    refused: no rebuild, ``hop_refused`` set, ``pkt_tready`` released
failed prototype packet
hop set with zero total weight              no rebuild, ``zero_weight`` set, ``pkt_tready`` released, nothing
                                            else changes
settings packet near a strobe               applied at that strobe if its last word is accepted at least four
                                            edges before it; within four edges the order is free; otherwise at
                                            the next strobe
peak with every generator busy              dropped, ``peak_dropped`` set; a generator is free for a peak taken
                                            1,023 or more edges after the peak it last started on
peak at a strobe's edge                     detected with the new settings and played with the new pulse
peak before any pulse is swapped in         not cancelled, no flag
reset in mid-packet                         the packet is lost; words that resume it fail the header check and
                                            are discarded to the next ``pkt_tlast``; ``packet_error`` set
reset in mid-prototype                      the prototype-loaded flag is clear after reset; the store's
                                            contents are not trusted
clear and an event near it                  the flag stays set if the event alone would make it first sampled
                                            high at ``c + 2`` or later, ``c`` the clear's last word (Status)
``cout_tready`` low                         output not held; ``overrun`` set when ``cout_tvalid`` is high
edge without ``cin_tvalid``                 a zero sample enters; its slot leaves with ``cout_tvalid`` low and,
                                            from release 1.1, ``cout_tdata`` zero
transfer during reset                       none: ``cin_tready`` and ``pkt_tready`` are low
==========================================  =====================================================================

Reset
-----

``rst_n`` low for at least four edges resets the block. ``cin_tready`` and
``pkt_tready`` are low from the assertion and are first sampled high at
``r + 3``. ``cout_tvalid`` and ``cout_tdata`` are zero from the assertion of
``rst_n``. ``burst_strobe`` is taken from edge ``r + 2``; a strobe at ``r`` or
``r + 1`` is not seen. Every status output returns to
zero. The settings return to ``T = 65,535``, ``M = 0``, ``H = 0``, and a
prototype and a hop set must be loaded again before any pulse can play.
