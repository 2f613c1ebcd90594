Caprera-LRO interface specification
===================================

Caprera-LRO sits between one 400GbE MAC and the host write engine. It takes every
received frame on a 512-bit stream, passes every beat through to the payload stream
exactly 16 cycles later, places the payload of FCP data frames of installed exchanges
(FCP and FC-NVMe data frames from release 1.1) at host addresses, and reports every
frame in exactly one descriptor. In-order frames of one exchange share one descriptor.

This document specifies what is seen at the ports and registers. The cycle numbers,
counts and bit positions given here are the ones the testbench and the reference model
check. All ports except ``reg_*`` are sampled and driven on the rising edge of ``clk``.
Cycle ``t`` of an event is the ``clk`` edge at which it is sampled.

Ports
-----

===================  =====  =====  ==================================================
port                 dir    width  use
===================  =====  =====  ==================================================
``clk``              in     1      core clock, 711 ps
``rst_n``            in     1      core reset, active low, asynchronous assertion
``reg_clk``          in     1      register port clock, 5 ns, asynchronous to ``clk``
``reg_rst_n``        in     1      register port reset, active low
``rx_tvalid``        in     1      receive beat valid (no ready)
``rx_tdata``         in     512    receive data, byte 0 in ``[7:0]``
``rx_tkeep``         in     64     receive byte enables
``rx_tlast``         in     1      last beat of a frame
``rx_tuser``         in     16     flow tag of the frame, read on its first beat
``xi_valid``         in     1      exchange install beat valid
``xi_data``          in     128    exchange install beat
``xi_first``         in     1      first beat of an install or remove message
``xi_ready``         out    1      engine takes an install beat
``pay_tvalid``       out    1      payload beat valid (no ready)
``pay_tdata``        out    512    payload data
``pay_tkeep``        out    64     byte enables, placed lanes only for placed frames
``pay_tlast``        out    1      last beat of a frame
``pay_tuser``        out    64     host address of byte lane 0, 0 for unplaced frames
``pay_tdest``        out    1      1 for every beat of a placed frame
``desc_valid``       out    1      descriptor valid
``desc_data``        out    128    descriptor
``desc_ready``       in     1      host write takes a descriptor
``reg_req``          in     1      register request (four-phase)
``reg_we``           in     1      write when 1, read when 0
``reg_addr``         in     8      register index
``reg_wdata``        in     32     write data
``reg_ack``          out    1      register acknowledge (four-phase)
``reg_rdata``        out    32     read data, valid while ``reg_ack`` is 1
``scan_en``          in     1      scan shift enable, 0 in functional mode
``scan_mode``        in     1      scan test mode, 0 in functional mode
``scan_in``          in     16     scan chain inputs
``scan_out``         out    16     scan chain outputs
===================  =====  =====  ==================================================

Every input is registered before use, and every output comes from a register.
``desc_ready`` loads only a skid register.

Receive stream
--------------

A beat is taken in every cycle with ``rx_tvalid`` = 1. The first valid beat after a beat
with ``rx_tlast`` = 1 (or after reset, see Resets) starts a frame. The MAC guarantees:

- The beats of one frame arrive in consecutive cycles. Idle cycles come only between frames.
- Every beat but the last has all 64 bits of ``rx_tkeep`` set. The last beat keeps a
  contiguous run of lanes starting at lane 0. The frame length ``len`` is 64 times the
  number of beats before the last, plus the number of lanes kept in the last.
- Frame starts are at least two cycles apart.

A frame that starts exactly one cycle after the previous start breaks the last rule. It
is a contract violation: it is passed unplaced, gets a descriptor of its own with the
``contract`` flag, is counted in ``CONTRACT_ERRORS``, and does not touch the session
table. The frame before it is handled normally.

``rx_tuser`` of the first beat is the frame's flow tag, returned in its descriptor.

Frame format
~~~~~~~~~~~~

Headers are all in the first beat, in network byte order (the byte with the lower index
holds the more significant bits of a field).

=========================  ==================  ===============================================
field                      bytes               note
=========================  ==================  ===============================================
destination, source MAC    0 to 11
EtherType                  12, 13              0x8100 marks an 802.1Q tag
802.1Q tag                 14 to 17            only when tagged, EtherType then at 16, 17
FCoE header                14 bytes            at offset ``o`` = 14, or 18 when tagged
FC header                  24 bytes            at ``f`` = ``o`` + 14 (28 or 32)
FC payload                 from ``p``          ``p`` = ``f`` + 24 (52 or 56)
FC CRC                     ``len`` - 8 to -5   CRC-32, least significant byte first
EOF and 3 reserved bytes   ``len`` - 4 to -1
=========================  ==================  ===============================================

FC header fields, from byte ``f``: R_CTL (+0), D_ID (+1 to +3), CS_CTL (+4), S_ID (+5
to +7), TYPE (+8), F_CTL (+9 to +11), SEQ_ID (+12), DF_CTL (+13), SEQ_CNT (+14, +15),
OX_ID (+16, +17), RX_ID (+18, +19) and the parameter field (+20 to +23). F_CTL bits
used: End_Sequence is bit 19, relative offset present is bit 3, and the fill byte count
is bits 1 to 0.

A frame is a **candidate** when all of these hold:

- the EtherType (after an optional tag) is 0x8906 (FCoE),
- R_CTL is 0x01, DF_CTL is 0x00, and TYPE is a candidate type of the release (below),
- F_CTL bit 3 (relative offset present) is set,
- the payload length ``n`` = ``len`` - ``p`` - 8 - fill is at least 1.

=======  ======================================  ==========================
release  candidate TYPE values                   data frames
=======  ======================================  ==========================
1.0      0x08                                    FCP
1.1      0x08 and 0x28                           FCP and FC-NVMe
=======  ======================================  ==========================

Every other TYPE value makes a frame a non-candidate in both releases. Release 1.1 changes
nothing else: the other conditions, the placement, the sessions, the descriptors, the
registers and the ports are the same as in release 1.0.

The parameter field of a candidate is its relative offset ``ro`` (32 bits). Its exchange
key is {S_ID, OX_ID, RX_ID}, 56 bits.

TYPE only decides whether a frame is a candidate. It is not part of the exchange key, the
table entry or the session state, and a frame is never compared with a session on its
TYPE. In release 1.0 a frame with TYPE 0x28 is a non-candidate like any other: it is
unplaced, has a descriptor of its own and is counted as such, whatever its key. In
release 1.1 a key seen in frames of both types is one exchange. A frame of either type
matches, extends, breaks and closes a session that a frame of the other type opened,
under the rules of Sessions, and an install or remove acts on the frames of both types.
In release 1.1 the counters count FC-NVMe frames as they count FCP frames (for example
``CANDIDATES``, ``PLACED`` and ``OPENED``), and no counter tells the two types apart.
Because TYPE is not kept with an exchange, a stray FC-NVMe frame on the key of an installed
FCP exchange (or the reverse) is placed in that exchange's buffer in release 1.1, where
release 1.0 passed it unplaced.

No register tells the releases apart: ``ID`` reads the same in both. Software and benches
take the release from the part's hand-off database, which the integration notes name.

Release 2.0 has the function of release 1.1. Every output carries in every cycle the value
that release 1.1 gives, whether its valid is high or not (``pay_tdata`` and ``desc_data``
included), and ``ID`` reads the same in all three releases. Releases 3.0 and 4.0 have the
function of release 2.0. Release 4.2 has it with the install close and the companion close
of the sections Install link and Sessions below. Releases 1.0 to 4.0 hold an install close
back without bound while frames hand descriptors over, so that a frame can extend a session
after its way and set were installed anew, and a later install's descriptors can leave
first. Release 4.1 has the install close of release 4.2 without the companion close, so an
exchange's session at one way can stay open while the descriptors of its later frames,
placed with another way, leave.

FC CRC
~~~~~~

The CRC covers bytes ``f`` to ``len`` - 9, fill bytes included. It is CRC-32 as used for
the Ethernet FCS (polynomial 0x04C11DB7, reflected, preset and final inversion all ones,
the same value as Python's ``zlib.crc32``). The frame is good when that value equals the
four bytes at ``len`` - 8 read least significant byte first. Only placed frames report
the verdict.

Exchange table
--------------

The engine holds 4 ways of 256 sets. Each entry holds the exchange key, a 7-bit install
generation, the host buffer address (64 bits), the remaining length (32 bits) and the
resume offset (32 bits). The exchange manager owns the table and chooses the way.

Set hash
~~~~~~~~

The set of a key is the XOR of its seven bytes::

    set = S_ID[23:16] ^ S_ID[15:8] ^ S_ID[7:0] ^ OX_ID[15:8] ^ OX_ID[7:0] ^ RX_ID[15:8] ^ RX_ID[7:0]

Install link
~~~~~~~~~~~~

A beat is taken in every cycle in which ``xi_valid`` and ``xi_ready`` are both 1. An
install is two beats: a header beat with ``xi_first`` = 1 and then a state beat with
``xi_first`` = 0. A remove is one header beat.

Header beat:

============  =============  =================================================
bits          field          value
============  =============  =================================================
``[15:0]``    RX_ID          key
``[31:16]``   OX_ID          key
``[55:32]``   S_ID           key
``[62:56]``   generation     install generation chosen by the manager
``[63]``      reserved       ignored
``[71:64]``   set            must equal the set hash of the key
``[73:72]``   way            0 to 3
``[75:74]``   opcode         1 = install, 2 = remove, 0 and 3 are invalid
``[127:76]``  reserved       ignored
============  =============  =================================================

State beat:

=============  ====================
bits           field
=============  ====================
``[63:0]``     buffer address
``[95:64]``    remaining length
``[127:96]``   resume offset
=============  ====================

Message framing and checks:

- A state beat that does not follow an install header, and an install header that is
  followed by another header, end a cut message. The cut message is dropped and counted
  in ``INSTALL_DROPS``. The new header starts a new message.
- A header with an invalid opcode, or whose set is not the hash of its key, is dropped
  and counted in ``INSTALL_DROPS``. An install header is dropped at its state beat.
- A valid install writes {valid, key, generation} and the state of the named way and set.
  A valid remove clears the entry's valid bit. Either is counted (``INSTALLS``, ``REMOVES``).
- The manager gives each install of a way and set the next generation. The 7 bits wrap
  after 128 installs, which take well over 384 cycles at the pace ``xi_ready`` allows, and
  a session of an old generation closes within 208 cycles of the install that replaces it
  and is never continued after it (see below). Frames of more than 384 beats are outside
  this rule.

Let ``a`` be the cycle in which the last beat of a valid install or remove is taken. The
entry is written in cycle ``a`` + 2, or in ``a`` + 3 when a frame's lookup takes cycle
``a`` + 2. A frame looks the table up in cycle ``h`` + 4, where ``h`` is the cycle of its
first beat. A lookup before the write sees the old entry, and one after it the new entry.
``xi_ready`` is low in the cycle after such a last beat is taken and in the cycles until
the write is done, so the next message waits at most 3 cycles. ``xi_ready`` is high in every
other cycle outside reset and the table clear.

In cycle ``w`` + 2, for a write in cycle ``w``, an install close is **registered** on
every open session of that way and set. A session held in cycle ``w`` + 2 by a frame (its
S1 at or before ``w`` + 2 and its E at or after) closes at that E instead, as a close of
that frame (ordering time ``L`` + 7), with reason ``install`` unless ``error``, ``end`` or
``size`` applies. A frame of at most three beats with a companion close (see Sessions) keeps
its session open instead, with the install close registered or a held close, and that close
acts within the bound below from the frame's E + 2. Every other session with a registered
install close closes with reason ``install`` at the first of two events: its install close
acts (see Sessions), at the earliest in cycle ``w`` + 3, or a placed frame of the same way
and set reaches S1 and closes it at S2. A session with a registered install close is never
continued.

An install close acts at most 4 x NUM_SESSIONS + 8 cycles after cycle ``w`` + 3 (200
cycles with 48 sessions), and one cycle later for each contract violator that starts in
that time. A held close (see Sessions) acts within the same bound after its E + 2. The
design plan (section Sessions and ordering) derives the bound.

A frame places no payload byte beyond the 2112th of its data field. So every beat that
was placed with an entry's old contents has left ``pay_*`` within 64 cycles of cycle
``a``, and every descriptor that covers such a beat has been handed to the ordering unit
within 208 cycles of ``a``. The manager may give the old buffer to another exchange 224
cycles after ``a``. The descriptors of the old contents then leave ahead of every
descriptor of the buffer's next owner, and with no other descriptor waiting ahead of them
they are presented before the first byte placed for the next owner leaves ``pay_*``.

Lookup
~~~~~~

A candidate frame **hits** when a valid way of its set holds its key. If several ways
hold it, the lowest way is taken. A candidate that hits is **placed**. Every other frame
(not a candidate, a miss, a contract violation, or a frame during the table clear after
reset) is **unplaced**.

Payload stream
--------------

Every beat taken on ``rx_*`` leaves on ``pay_*`` exactly 16 cycles later, with the same
``tdata`` and ``tlast``. Beats dropped after a reset (see Resets) are the only exception.

For an unplaced frame, ``pay_tkeep`` is ``rx_tkeep``, ``pay_tuser`` is 0 and ``pay_tdest``
is 0. For a placed frame, ``pay_tdest`` is 1 on every beat and:

- Payload byte ``i`` (0 to ``n`` - 1) is at lane ``(p + i) mod 64`` of beat ``(p + i) div 64``.
  Its relative offset is ``r = ro + i``.
- It is placed when ``i`` < 2112 and resume <= ``r`` < resume + remaining, computed without
  wrap. Its host address is buffer + ``r`` - resume, modulo 2^64.
- ``pay_tkeep`` has a bit set only for placed bytes. Header, fill, CRC, EOF and
  reserved bytes are never placed, and a beat may leave with ``pay_tkeep`` = 0.
- ``pay_tuser`` of beat ``b`` is buffer + ro - resume + 64 b - ``p``, modulo 2^64, the host
  address that byte lane 0 would have.
- A payload byte that is not placed marks the frame as an **overrun**.

Sessions
--------

A session aggregates in-order placed frames of one exchange. There are NUM_SESSIONS
entries (48 in this design). Cycles of a frame with first beat ``h`` and last beat ``L``:

- S1 = ``h`` + 6: the frame is compared with every open session.
- S2 = ``h`` + 7: the session decision takes effect.
- E = max(``h`` + 7, ``L`` + 5): the frame-end event. The frame's length, CRC verdict,
  End_Sequence, overrun and the size limit are applied.

A placed frame **matches** the open session of its own way and set when that session has
the frame's key or a registered install close (see Install link). Failing that, it matches
an open session with its key at another way of its set, the one in the lowest entry when
there are several. It **continues** the session that it matches when that session has no
registered install close, its way and generation are the session's, SEQ_ID is the
session's, SEQ_CNT is the expected one (the last frame's plus 1, modulo 2^16) and ``ro`` is
the expected offset (the last frame's plus its payload length, modulo 2^32). Then:

==============================  ===============================================================
case                            outcome
==============================  ===============================================================
matches and continues           the frame extends the session
matches, does not continue      the session closes (a break), the frame opens a new one in the same entry
no match, an entry is free      the frame opens a session in the lowest free entry
no match, no entry is free      the frame gets a descriptor of its own (reason single)
==============================  ===============================================================

A frame that matches the session of its own way and set while an open session with its key
at another way of its set exists also closes that session (a **companion close**, reason
``install``), at its S2 + 1. From the frame's S1 to that S2 + 1 no timeout or install close acts
on the session, and a frame whose S1 is in that S2 + 1 neither matches it nor takes its entry as
free. A frame of at most three beats has its E at S2, so its own session's close at E would be
handed over in S2 + 1 too. If that session would close at E with reason ``error``, ``end`` or
``size``, it stays open with a **held close** instead, which keeps that reason and the frame's
CRC error and overrun flags.
A held close is chosen and held back as an install close is. A session with a held close is
never continued, and every close of it, by a frame, a timeout or an install close, carries
the held reason and flags. So an exchange has at most one open session, apart from a
replaced one, whatever ways it was placed with.

With aggregation disabled (``CONTROL`` bit 0 = 0) frames bypass the session table: each
gets a descriptor of its own, and open sessions close only by timeout or install. The
own descriptor of such a frame can then leave before that of an earlier session of its
exchange. A placed frame that bypasses the table and finds at its S1 an open session of
its own way and set with a registered install close closes that session at its S2, with
reason ``install``, as a break does. It opens no session. An entry whose timeout or
install close acts in a frame's S1 cycle counts as free for that frame.

The reason of a break is ``install`` when the session has a registered install close or
its way or generation differs from the frame's, else ``sequence`` when SEQ_ID or SEQ_CNT
differs, else ``offset``.

At E, the frame's session closes with the first that applies:

======================================================  ==========
condition at E                                          reason
======================================================  ==========
CRC failed or the frame is an overrun                   ``error``
End_Sequence set                                        ``end``
byte count + 2112 > ``SIZE_LIMIT`` or 255 frames        ``size``
======================================================  ==========

A session whose last frame had its E in cycle ``e`` times out in cycle ``e`` + ``TIMEOUT``,
unless a frame that matches it reaches S1 before that cycle (``TIMEOUT`` = 0 turns
timeouts off). The current ``TIMEOUT`` applies to every open session, so after a write a
session that has been idle for at least the new value times out. A frame whose S1 is in the
cycle in which the timeout acts does not match the session. A timeout and an install close
due on one entry in one cycle give reason ``install``.

At most one timeout, install or held close takes effect in a cycle. It is chosen one cycle
ahead, the lowest due entry first, and it acts in the next cycle unless a frame's S1 in
the choosing cycle takes that entry, in which case no such close acts in the next cycle.
The ordering unit takes one descriptor per cycle. A frame's descriptors are handed to it
in these cycles: a break (and the close by a bypassing frame) at S2, a companion close at
S2 + 1, the close of a session at E + 1, and a frame's own descriptor at E + 1 for a
contract violator, a frame of three or more beats or a bypassing frame that closed a
session, and at E otherwise. A timeout, install or held close that would act in a cycle in
which a frame's descriptor is handed over is held back, and one is chosen again in that
cycle, the lowest due entry first. Meanwhile the session stays open and can still be
matched, and one with a registered install close or a held close is broken, never
continued. A session that a frame holds between its S1 and E never closes by timeout or
install until that E.

For two-beat frames of one exchange, the second extends the session when its first beat
comes at most ``TIMEOUT`` cycles after the first one's. One cycle later it opens a new
session after the timeout.

Descriptors
-----------

Every frame is covered by exactly one descriptor: a session's when it extended or opened
one, otherwise its own.

==============  ==================  ==========================================================
bits            field               value
==============  ==================  ==========================================================
``[63:0]``      address             host address of the first payload byte of the first frame; 0 when unplaced
``[85:64]``     byte count          sum of the frames' ``n``; ``len`` for an unplaced frame
``[93:86]``     frame count         frames covered, 1 to 255
``[101:94]``    set                 exchange set; 0 when unplaced
``[103:102]``   way                 exchange way; 0 when unplaced
``[106:104]``   reason              0 single, 1 offset, 2 sequence, 3 end, 4 size, 5 timeout, 6 install, 7 error
``[107]``       placed              1 for placed frames
``[108]``       crc error           the last frame failed its CRC
``[109]``       overrun             the last frame is an overrun
``[110]``       lost                one or more descriptors were lost just before this one
``[111]``       contract            the frame started one cycle after the previous start
``[127:112]``   tag                 ``rx_tuser`` of the first frame
==============  ==================  ==========================================================

A frame that never had a session has reason 0 (single), even when it failed its CRC.

Order
~~~~~

Descriptors leave in the order of the events that close them. This is how we read
"frame-arrival order". Each descriptor gets an ordering time:

==============================================  ====================================
closing event                                   ordering time
==============================================  ====================================
break, or the close by a bypassing frame at S2  ``h`` of the frame, plus 7
companion close                                 ``h`` of the frame, plus 8
close at E, or a frame's own                    ``L`` of the frame, plus 7
timeout, install or held close                  the cycle in which it takes effect
==============================================  ====================================

Descriptors leave in increasing ordering time. At equal times a break or a companion close
comes first, then the closes and own descriptors of frames of two or more beats, then a
timeout, install or held close, then those of one-beat frames. Per exchange this is
relative-offset order, whatever ways its frames were placed with, and no descriptor waits
for a session that is still open. Frames that bypass the table and unplaced frames are the
exception, since their own descriptors leave at once. Every descriptor of an install of a
way and set leaves ahead of every descriptor of a frame placed with a later install of
that way and set.

Flow control and latency
~~~~~~~~~~~~~~~~~~~~~~~~

``desc_valid`` and ``desc_data`` stay unchanged until taken. The reorder buffer holds 128
descriptors, counting the one presented on ``desc_data``. When it is full, the next
descriptor is lost, counted in ``DESC_LOST``, and the next descriptor that is written carries
the ``lost`` flag. A descriptor that is handed over in the cycle in which the presented one
is taken from a full buffer is lost.

With no other descriptor waiting ahead of it, a descriptor is presented at most 22 cycles
after its closing event (the first beat of a breaking frame, of a bypassing frame that
closes a session or of a frame with a companion close, the last beat of a frame, or the
timeout, install or held close cycle),
whatever ``desc_ready`` does. A descriptor that waits
behind others is presented at most 22 cycles after its closing event or in the cycle
after the one ahead of it is taken, whichever is later.

A descriptor can be presented up to 6 cycles before the last payload beat that it covers
leaves ``pay_*``. Host write must hold a descriptor until the payload that it covers is
written.

Register port
-------------

A four-phase handshake on ``reg_clk``: the host raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable, the engine raises ``reg_ack`` (with ``reg_rdata``
for a read), the host lowers ``reg_req``, and the engine lowers ``reg_ack``. The access
itself is done in the core domain. Registers are 32 bits, selected by index. An unused
index reads 0 and ignores writes, and a write to a read-only register is ignored. Bits
outside a register's fields read 0 and ignore writes, and ``CLEAR`` reads 0.

=======  =====================  ====  ============  ==================================================
index    name                   type  reset         content
=======  =====================  ====  ============  ==================================================
0x00     ``ID``                 RO    0x4C524F30    0x4C524F in [31:8], NUM_SESSIONS in [7:0]
0x01     ``CONTROL``            RW    0x00000001    [0] aggregation enable
0x02     ``TIMEOUT``            RW    0x00000400    [11:0] idle cycles before a session times out, 0 = never
0x03     ``SIZE_LIMIT``         RW    0x00010000    [21:0] bytes per descriptor
0x04     ``STATUS``             RW    0x00000001    [0] core reset seen, write 1 to clear; [1] table clear running (RO)
0x05     ``SESSIONS``           RO    0             [5:0] open sessions
0x06     ``CLEAR``              WO    0             writing any value zeroes every counter
0x10     ``RX_FRAMES``          RO    0             frames taken
0x11     ``CANDIDATES``         RO    0             candidate frames, contract violators that meet the
                                                    candidate rule included
0x12     ``PLACED``             RO    0             placed frames
0x13     ``DESCRIPTORS``        RO    0             descriptors taken by host write
0x14     ``OPENED``             RO    0             sessions opened
0x15     ``CRC_ERRORS``         RO    0             placed frames that failed their CRC
0x16     ``CONTRACT_ERRORS``    RO    0             frames that started one cycle after the previous start
0x17     ``DESC_LOST``          RO    0             descriptors lost on a full reorder buffer
0x18     ``INSTALLS``           RO    0             valid installs
0x19     ``REMOVES``            RO    0             valid removes
0x1A     ``INSTALL_DROPS``      RO    0             dropped install and remove messages
0x1B     ``TIMEOUTS``           RO    0             sessions closed by timeout
0x1C     ``OVERRUNS``           RO    0             overrun frames
=======  =====================  ====  ============  ==================================================

Counters are 32 bits and wrap. A counter counts an event within 24 cycles of its cycle
(for ``RX_FRAMES``, the frame's last beat). ``SESSIONS`` gives the open count of a cycle at
most 24 cycles before the access is done. A register write takes effect in the
core before ``reg_ack`` rises. When an access and an event meet, the
order is free: a read may or may not include an event of the same cycles, and a
``TIMEOUT``, ``SIZE_LIMIT`` or ``CONTROL`` write may or may not apply to a frame that is
then between S1 and E. ``CLEAR`` and an event in the same cycle leave that counter at 0
or 1.

Resets
------

Each domain has its own reset. Assertion and release are both synchronized to the
domain's clock, so an asserted reset acts after at most 3 cycles of that clock, and a
released one after at most 5. Each reset must be held low for at least 3 cycles of its
clock, with that clock running. At power-up, ``rst_n`` must not be released until
``reg_rst_n`` has been low for 3 ``reg_clk`` cycles with ``reg_clk`` running.

Core reset (``rst_n`` low), alone or with the register reset:

- Within 3 ``clk`` cycles, ``pay_tvalid``, ``desc_valid`` and ``xi_ready`` fall, and they
  stay low until the reset is released. Beats in flight are not sent, so a frame on
  ``pay_*`` can end without ``pay_tlast``. Open sessions, waiting descriptors and install
  messages in flight are lost without a descriptor, and a pending ``lost`` flag is cleared.
- Configuration registers return to their reset values, counters to 0, and
  ``STATUS`` bit 0 is set.
- After the release, the engine clears the valid bit of all 256 sets, one set per cycle,
  with ``xi_ready`` low and ``STATUS`` bit 1 set. Frames meanwhile pass unplaced. ``xi_ready``
  rises once the clear is done, and a beat offered in that first cycle is taken.
- Receive beats after the release are dropped up to the first cycle with ``rx_tvalid`` = 0,
  or up to and including the first beat with ``rx_tlast``, whichever comes first. Such
  beats belong to a frame whose start was not seen: they do not appear on ``pay_*`` and
  have no descriptor. The next valid beat starts a frame. On an idle link no frame is lost.
- A register access that arrives during the core reset completes after the release.

Register reset (``reg_rst_n`` low) alone:

- ``reg_ack`` and ``reg_rdata`` fall within 3 ``reg_clk`` cycles. The core, its
  configuration and counters are unaffected.
- An access in progress when the reset asserts is either done entirely or not at all.
  The host's own register master is reset with it and lowers ``reg_req`` while
  ``reg_rst_n`` is low. The first access after the release completes normally.

Test mode
---------

In functional mode ``scan_en`` and ``scan_mode`` are 0. With ``scan_mode`` = 1 both reset
synchronizers are bypassed, and a reset acts at the next edge of its clock. With
``scan_en`` = 1, the 16 chains shift from ``scan_in`` to ``scan_out`` at up to 100 MHz on
both clocks. Each chain holds flops of one clock only, and a chain's output is inverted with
respect to its input when it holds an odd number of inverting scan flops (chain lengths and
polarities are given with the netlist).

From release 2.0 the macro clocks are gated by their accesses (see the design plan), and
``scan_en`` = 1 opens every one of these gates, as it opens the other clock gates.

Throughput figures
------------------

The workload run of the testbench prints five figure lines. Each is measured as follows.

===================================  ================================================================  =============
figure                               measurement                                                       bound
===================================  ================================================================  =============
``payload_beats_per_kcycle``         ``pay_tvalid`` beats in 1000 consecutive cycles of                at least 1000
                                     back-to-back two-beat placed frames, after the first beat
                                     of that traffic has left
``frame_starts_per_kcycle``          frames that start in those 1000 cycles on ``rx_*`` and are        at least 500
                                     later covered by a descriptor
``descriptors_per_kcycle``           descriptors taken in 1000 cycles (scaled from the drain           at least 1000
                                     length when shorter) while a backlog built with
                                     ``desc_ready`` low drains with ``desc_ready`` high
``payload_latency_cycles``           cycles from a beat on ``rx_*`` to the same beat on ``pay_*``,     exactly 16
                                     the same for every beat
``descriptor_latency_max_cycles``    worst time from closing event to first presentation over          at most 22
                                     descriptors with no earlier descriptor waiting and
                                     ``desc_ready`` high
===================================  ================================================================  =============
