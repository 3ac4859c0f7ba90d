Moissanite-LLR interface
========================

Moissanite-LLR joins eight 200GbE member links into one 1.6 Tb/s port. This page
gives what you can see at the ports and registers of the top level ``llr_port``
and of the partition ``llr_member``, fully enough to build a testbench or a peer
from it. The plan of the block gives the structure, sizes and timing budgets.

Parameters
----------

===================  =====  ======================================================================================================
name                 value  meaning
===================  =====  ======================================================================================================
``NUM_VC``           4      virtual channels tracked (the design accepts 4 or 8)
``WINDOW``           8      the most that one VC's next expected number moves in ``MASK_LAT`` cycles (the release unit starts at most 4 frames a cycle)
``MASK_W``           16     window bits that a bank reports per VC
``RING_WORDS``       512    words in one retry buffer (256 rows of two words)
``RING_FRAMES``      64     frames in one retry buffer
``BANK_DESC``        64     descriptors in one resequence bank
===================  =====  ======================================================================================================

Every port width below that depends on ``NUM_VC`` is written with it. SYNC
frames always carry eight VC slots, and slots at or above ``NUM_VC`` are zero.

Lane words and frames
---------------------

Every lane (``mrx``, ``mtx``, ``swe``, ``swi`` and the partition's ``etx``,
``rdat``, ``rpl``) moves one word a cycle with these fields.

=========  ====  ================================================================================
field      bits  meaning
=========  ====  ================================================================================
``valid``  1     a word is offered
``ready``  1     the receiver takes it; a word moves when both are high
``data``   192   24 bytes, byte 0 in bits 7:0
``sop``    1     first word of a frame
``eop``    1     last word of a frame
``bytes``  5     valid bytes of the last word, 1 to 24, with 0 meaning 24; ignored unless ``eop``
=========  ====  ================================================================================

A sender never withdraws a word: once ``valid`` is high, ``data`` and the
framing bits hold until the word moves. ``ready`` may fall in the middle of a
frame, and ``valid`` may fall between words of a frame.

A frame starts at a word boundary. The first 8 bytes of its first word are the
preamble: bytes 0 to 6 hold the 56-bit tag and byte 7 is the SFD (0xD5). A data
frame carries an Ethernet frame, from destination address to FCS, from byte 8
on. Its length ``L`` (destination address to FCS) is 64 to 1522 bytes, so that
it takes ``ceil((8 + L) / 24)`` words, 3 to 64. A control frame is exactly one
word with ``bytes`` = 0, and carries 16 bytes of payload in bytes 8 to 23.

Tag
---

The tag is bits 55:0 of the first word.

============  =====  =======================================================================
field         bits   meaning
============  =====  =======================================================================
``kind``      1:0    0 DATA, 1 CTRL (ACK or NAK only), 2 SYNC, 3 MARK (replay marker)
``vc``        4:2    virtual channel
``vseq``      18:5   per-VC sequence number across the port
``mseq``      30:19  per-member send order (DATA and MARK only, else 0)
``msg_type``  32:31  0 none, 1 ACK, 2 NAK of one VC, 3 NAK of all VCs
``msg_mseq``  44:33  ACK: last ``mseq`` received in order; NAK: first ``mseq`` to send again
``msg_vc``    47:45  the VC of a NAK of one VC, else 0
``tag_crc``   55:48  CRC-8 over bits 47:0
============  =====  =======================================================================

The CRC-8 has polynomial 0x07 and starts at 0. Bits are taken from bit 0 up:
for each bit ``b``, ``f = c[7] ^ b`` and ``c = (c << 1) ^ (f ? 0x07 : 0)``,
keeping 8 bits. The same CRC protects the payload of SYNC and MARK frames
(bits 183:64, result in bits 191:184).

On the switch lanes (``swe``, ``swi``) a frame carries only ``vc`` and
``vseq`` in its tag, and every other tag field is 0. On ``swe`` the switch core
writes ``vc`` and leaves ``vseq`` at 0. This block writes ``vseq``. The switch
core uses VCs 0 to ``NUM_VC`` - 1. The block reads the ``vc`` field of a ``swe``
frame modulo ``NUM_VC`` and writes that value back into the tag, so every frame
on ``mtx`` and ``swi`` carries a VC below ``NUM_VC``.

The FCS is the Ethernet CRC-32 (reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF, final inversion) over the frame from byte 8 up to the FCS, sent
least significant byte first in the last four bytes of the frame. This block
never changes a data frame's bytes after byte 7, so the FCS that the switch
core writes on ``swe`` is the one checked by the far end.

Sequence numbers are compared in serial-number arithmetic: ``a`` is before
``b`` when ``(b - a) mod 2^n`` lies in ``1 .. 2^(n-1) - 1``, with ``n`` = 14
for ``vseq`` and 12 for ``mseq``.

Control frame payloads
----------------------

====  ================  ===============================================================================================
kind  bits              meaning
====  ================  ===============================================================================================
CTRL  191:64            0
SYNC  64+14v+13:64+14v  for VC ``v`` (0 to 7), the sender's next ``vseq`` of that VC
SYNC  176               R: the sender's core has been reset, and the port's resync phase after that reset has not ended
SYNC  177               SEEN: the sender has received a SYNC on this link since it entered SYNC state
MARK  75:64             ``from``: the first ``mseq`` of the frames that are being sent again
MARK  76                ALL: every VC is being sent again
MARK  79:77             the VC being sent again, when ALL is 0
====  ================  ===============================================================================================

Bits 183 down to the first unused bit are 0, and bits 191:184 hold the payload
CRC-8 for SYNC and MARK (0 for CTRL).

Link protocol
-------------

Each member link runs the same protocol in each direction. A member is in one
of three states.

=====  ==============================================================================================
state  behaviour
=====  ==============================================================================================
DOWN   sends nothing, takes and drops every received word
SYNC   sends a SYNC frame every 16 cycles and nothing else; drops received DATA, CTRL and MARK frames
UP     sends DATA, MARK and CTRL frames
=====  ==============================================================================================

A member leaves DOWN for SYNC when its ``link_up`` input is high, it is not
retired, its timer has not given up, and either its retry buffer holds no frame
of its own (any failover has finished) or no other member is UP (input
``rpl_peers_up`` of the partition is low). It enters UP once it has received a
SYNC with SEEN set and has sent one with SEEN set, in either order. A frame
right behind the SYNC that completes this is handled as a frame received in UP.
Its first DATA or MARK frame after that has ``mseq`` 0, and it expects ``mseq``
0 from the far end.

A member goes DOWN when ``link_up`` falls, when it is retired, or when its
replay timer gives up. A timer give-up clears when ``link_up`` is low or when
no other member is UP. If a member stays retired for longer than the far end's
``TIMEOUT`` times its expiries while the far end has frames unacknowledged on
that link, the far end's member gives up, and the member returns only after its
link has gone down and up. A SYNC with SEEN clear received while UP sends the
member back to SYNC state, since the far end has restarted its side of the
link. A new or bus frame in progress on ``mtx`` when the member leaves UP is
finished. A replayed frame ends at once with a word of zeros (``eop``,
``bytes`` 0), which the far end drops for its FCS.

A SYNC with SEEN set received while UP is answered with one SYNC with SEEN set,
because the far end may have lost every SYNC that would take it UP. Once a
DATA, MARK or CTRL frame has been received since the member entered UP, the far
end is known to be UP and such a SYNC is ignored.

Each DATA and MARK frame takes the next ``mseq``. Every DATA, MARK and CTRL
frame carries one message in ``msg_type``: a NAK while the receiver has a loss
to report and its repeat interval has come round, and otherwise an ACK of the
last frame received in order. A CTRL frame is sent when there is nothing else to
send and the ACK has moved since it was last sent, a NAK is due, or 64 cycles
have passed since the last frame. A NAK from ``m`` counts here as the ACK
``m - 1``.

Receiver
~~~~~~~~

The receiver keeps ``rx_next``, the ``mseq`` it expects, and at most one loss
record (VC or all VCs, and the first ``mseq`` lost). The ACK it sends is the
``mseq`` before the loss record's first ``mseq`` while a loss is recorded, and
``rx_next - 1`` otherwise. The rules below act at a frame's last word, in this
order, and only its message is delivered at the first word.

1. A tag whose CRC fails records a loss of all VCs from ``rx_next``, and the
   frame is dropped. A CTRL or MARK frame of more than one word, or a MARK
   whose payload CRC fails, is handled in the same way but not counted in
   ``RX_TAG_ERR``. A SYNC whose payload CRC fails is dropped. The payload of a
   CTRL frame is not checked.
2. A CTRL frame delivers its message and nothing else.
3. A MARK with ALL set, whose ``from`` is at or before the recorded loss and
   whose ``mseq`` is not before ``rx_next``, clears the loss record and sets
   ``rx_next`` to its ``mseq + 1``. Its message is delivered. The values that
   it skips were numbers of frames that are now being sent again.
4. Any other DATA or MARK frame whose ``mseq`` is not ``rx_next`` is dropped.
   If its ``mseq`` is ahead of ``rx_next``, a loss of all VCs from ``rx_next``
   is recorded. Its message is still delivered.
5. Otherwise ``rx_next`` advances and the message is delivered. A MARK of one
   VC whose ``from`` is at or before the recorded loss, for a loss of that VC,
   clears the loss record.
6. A DATA frame of a VC covered by the loss record is dropped, since it will
   be sent again.
7. A DATA frame with a bad FCS or a length outside 3 to 64 words records a
   loss of its VC from its ``mseq``.
8. A DATA frame whose ``vseq`` is not ahead of its VC's next expected number
   ``n`` by less than half the space, that is ``(vseq - n) mod 2^14`` is 8192
   or more, is a duplicate: it is counted and discarded, and is not a loss.
   It is judged at the frame's first word. A copy of a frame that a bank still
   holds is taken as a new frame (stored and counted in ``RX_FRAMES``, or
   refused for room) and discarded when it falls behind.
9. A DATA frame that finds no descriptor or room in the bank records a loss of
   its VC from its ``mseq``. A frame whose ``vc`` is ``NUM_VC`` or more is
   dropped and counted in ``RX_NO_ROOM``, and records no loss.

Delivering the message early keeps an ACK behind a long frame from being
delayed by it. Because the rules wait for the last word, a frame that fails
rule 7 is never acknowledged. Rule 7 checks the length first: a frame of a bad
length counts in ``RX_LEN_ERR`` only, and one of a good length and a bad FCS in
``RX_FCS_ERR``. Frames dropped by rules 1 to 6 count in neither.

A second loss while one is recorded turns the record into a loss of all VCs
from the earlier ``mseq``. A loss record that is created or widened puts a NAK
in the next frame to start on ``mtx``, after any frame already on it. On an
idle link that NAK is on ``mtx`` 6 cycles after the last word of the frame
that caused it was taken on ``mrx``. The NAK is sent again every 256 cycles
while the loss stays recorded.

Transmitter
~~~~~~~~~~~

Frames to send come from the retry buffer: new frames from ``etx`` in the order
that they arrive, and frames named by a NAK or the replay timer. A new frame is
written into the retry buffer and sent without waiting for the write.

=====================  ==========================================================================================================================================================================================================================================
event                  action
=====================  ==========================================================================================================================================================================================================================================
ACK of ``a``           every frame with ``mseq`` at or before ``a`` is freed, except frames waiting to be sent again; the replay timer restarts if ``a`` moved
NAK from ``m``         frames at or before ``m - 1`` are freed; a MARK (``from`` = ``m``, the NAK's VC or ALL) is sent, then every frame in the buffer of that VC (or every frame) whose ``mseq`` is at or after ``m``, in the replay order below, each with a new ``mseq``
replay timer expires   the same as a NAK of all VCs from the oldest unacknowledged ``mseq``
timer expires 4 times  the member gives up: it goes DOWN and its buffer fails over
=====================  ==========================================================================================================================================================================================================================================

A frame chosen for a replay keeps its place in the buffer and is not freed
until it has been sent again. An ACK then frees it by its new ``mseq``. A frame
that an ACK covers behind an older frame still held returns its room only when
every older frame of the buffer has been freed, and a failover until then sends
it over the bus again (the far end discards the copy).

The replay timer runs only while the member is UP and an ``mseq`` that it sent
is unacknowledged, bus frames included. It counts from the last ACK move or
expiry, or from the first word of a frame sent while nothing was
unacknowledged, and expires after ``TIMEOUT`` cycles (register ``CONFIG``,
1024 after reset). An expiry in the cycle of a NAK counts in ``TIMEOUTS``, and
the NAK's replay answers both. A NAK that arrives while a replay is being sent
starts a new replay after the current frame, and sends every frame that it
names and every frame that the interrupted replay had still to send. New frames
wait while 1024 or more ``mseq`` values are unacknowledged, and replayed frames
and bus frames while 1536 or more are. No frame that takes an ``mseq``, MARKs included, starts
while 2047 or more values were unacknowledged in the cycle before, so every
number sent lies less than half the space after the far end's ``rx_next``. The
numbers from 1536 to 2046 are left to MARKs, so a MARK can be numbered at every
NAK while the far end's loss holds the ACK back. The retry buffer reads a
replayed frame from its memory only while fewer than 1528 values are
unacknowledged, so the frames that it has read ahead start below 1536 and
never hold back a MARK queued behind them.

At a frame boundary a member sends a due SYNC or MARK first, then a bus frame
waiting on ``etx``, and then its replay frames and its new frames in turn.

A replay of one VC sends its MARK and then its frames in buffer order. A
replay of all VCs sends its MARK, then its lead frames, and then its other
frames. The lead frames are the frames that it chose of its lead VC, in buffer
order, and the other frames follow in buffer order. Replays of all VCs take
their lead VC in turn, VC 0 first after reset. New frames wait from a NAK or a
timer expiry until that replay's MARK and its first frame have been sent, and
in a replay of all VCs until all of its lead frames have been sent. They then
take turns with the replay's other frames. A replay does not send again a
frame that was sent new after its MARK.

A bus frame starts only right behind a MARK of all VCs, or while every
``mseq`` that the member has sent is acknowledged and no MARK is due. Any frame
of the member's own that went between could be refused by the far end, and
the loss that this records would drop the bus frame (rule 6). While a bus
frame waits, the member sends no replay frame, except the one that it is
already reading ahead of a due MARK. A bus frame behind a frame of the
member's own thus waits about one round trip of the link, or two when the far
end refuses that frame. In a replay of all VCs, a bus frame of the lead VC
waits instead until the lead frames have been sent, and they go ahead of it.

After a SYNC exchange the member sends every frame still in its retry buffer
again, in buffer order, each with a new ``mseq``, and a new frame may start
ahead of them.

The block needs only that the far end take each VC's next expected frame, and
the far end may refuse any other. Suppose a member holds the frame that VC
``v`` waits for and a replay of all VCs with lead VC ``v`` starts. Its MARK
clears the far end's loss record (rule 3). Ahead of the frame go only the
member's older frames of VC ``v``, which the far end has taken and now
discards (rule 8), and bus frames of other VCs, each started while the far
end holds no loss. At most one loss, of another VC, is recorded before the
frame arrives, so the far end takes it. Each VC leads one of every
``NUM_VC`` replays of all VCs in a row, and a replay that a NAK interrupts
before the frame has gone leaves it to the next replay led by ``v``.

Failover
~~~~~~~~

When a member goes DOWN, its ``swe`` lane stops taking new frames, frames
already stamped are completed into its retry buffer, and the buffer sends every
frame that it holds on the shared replay bus. The bus gives each frame to a
surviving member (round-robin over members that are UP), which sends it as a
new DATA frame with its own ``mseq`` but keeps ``vc`` and ``vseq``. The frame
stays in the failed member's buffer until the surviving member's ACK covers it;
a NAK that covers it returns it to the failed member, which sends it over the
bus again. The bus passes whole frames, round-robin among all failed members.
A frame of a failed member that has left DOWN before the frame started toward a
surviving member is dropped by the bus, since its member may have cut it, and
that member sends the frame itself or fails it over again.
A member that goes DOWN or back to SYNC while it holds bus frames of another
member returns them the same way.

The replay bus is registered at both ends of every path across the die and
once more halfway, which adds fixed latencies. On an idle bus, a failed member
that is not already being served sees ``rpl_ready`` 6 cycles after its
``rpl_valid`` rises. A word reaches the ``etx`` lane of its new member at the
earliest 8 cycles after it was taken on ``rpl``, later if that member is still
sending a frame of its own. An outcome reaches ``rpl_done`` of the failed
member at the earliest 6 cycles after it was taken on ``rpl_ret``.

Port resynchronization
~~~~~~~~~~~~~~~~~~~~~~

The SYNC payload carries the sender's next ``vseq`` for each VC, and R. After a
core reset the port is in a resync phase, every member sends SYNC with R set,
the stamper's and the release unit's numbers are all 0, and no frame is
stamped. When the port receives a SYNC with R set while it is not in a resync
phase, and with SEEN clear, it enters one: every resequence bank and retry
buffer is emptied, every
member that is UP goes to SYNC state, and no frame is stamped. In a resync phase
the first SYNC received on any member sets the release unit's next expected
number of every VC from its payload, and later SYNCs set nothing. The phase
ends once a SYNC has been received in it and every member whose ``link_up`` is
high and that is not retired is UP. A member whose link comes up after the
phase has ended sends SYNC with R clear.
A member's SYNC during the phase carries the stamper's numbers, which do not
move until the phase ends. The numbers in a SYNC are those of two cycles
before it is formed, and a member that leaves UP for the phase still sends the
numbers at which stamping stopped, as derived in "Moissanite-LLR plan"
(Resynchronization).

Ingress ordering and throughput
-------------------------------

Frames of one VC start on the switch-ingress lanes in ``vseq`` order, and frames
of one VC that start in the same cycle are in ``vseq`` order by lane number. A
frame is released when every earlier ``vseq`` of its VC has been released, and
takes any free lane. The first word of a frame with nothing missing ahead of it
leaves ``swi`` at most 17 cycles after its last word was taken on ``mrx``.
Throughput is 8 words a cycle in each direction with all members UP, and 7 with
one member DOWN.

The switch core must drive the eight ``swi<i>_ready`` inputs alike, changing
them in the same cycle. The ingress lanes then stall together and keep the
order above. If the inputs differ, frames of one VC on different lanes can start
out of order.

A frame that is present in two banks (a copy sent again after a failover) is
granted from the lower-numbered bank, and the other copy falls behind the next
expected number and is discarded.

A bank drops a frame that finds no descriptor or no room, and counts it in
``RX_NO_ROOM``. One descriptor per VC
and room for one 64-word frame are held back for the frame whose ``vseq`` is
its VC's next expected number.

The stamper stops stamping VC ``v`` while any retry buffer holds an
unacknowledged frame of that VC whose ``vseq`` lies two quarters of the 14-bit
space behind the next number to stamp, so that the numbers in use never span
half the space. Within the last 16 numbers of a quarter it also looks one
quarter further, because up to eight frames a cycle are stamped on a stop
decision one cycle old. With frames of a VC held in quarter ``q``, stamping of
that VC therefore stops at a number from ``4096 (q + 2) - 16`` to
``4096 (q + 2)``, taken modulo 16384. A freed frame still counts as held for
4 cycles after its free leaves the partition, so a stop can end that much
later than the frame's free.

Top-level ports (``llr_port``)
------------------------------

``<i>`` is the member or lane number, 0 to 7. Widths are bits.

==================  ===  =====  ==========================================================
port                dir  width  meaning
==================  ===  =====  ==========================================================
``clk``             in   1      core clock, 960 ps
``rst_n``           in   1      core reset, active low, asynchronous assert
``pclk``            in   1      APB clock, 10 ns, asynchronous to ``clk``
``presetn``         in   1      APB reset, active low
``mrx<i>_valid``    in   1      receive lane from member PCS ``i``
``mrx<i>_ready``    out  1
``mrx<i>_data``     in   192
``mrx<i>_sop``      in   1
``mrx<i>_eop``      in   1
``mrx<i>_bytes``    in   5
``mrx<i>_link_up``  in   1      member ``i``'s link is up
``mtx<i>_valid``    out  1      transmit lane to member PCS ``i``
``mtx<i>_ready``    in   1
``mtx<i>_data``     out  192
``mtx<i>_sop``      out  1
``mtx<i>_eop``      out  1
``mtx<i>_bytes``    out  5
``swe<i>_valid``    in   1      switch-egress lane ``i`` (frames to send, to member ``i``)
``swe<i>_ready``    out  1
``swe<i>_data``     in   192
``swe<i>_sop``      in   1
``swe<i>_eop``      in   1
``swe<i>_bytes``    in   5
``swi<i>_valid``    out  1      switch-ingress lane ``i`` (released frames)
``swi<i>_ready``    in   1
``swi<i>_data``     out  192
``swi<i>_sop``      out  1
``swi<i>_eop``      out  1
``swi<i>_bytes``    out  5
``apb_psel``        in   1      APB3 slave, on ``pclk``
``apb_penable``     in   1
``apb_pwrite``      in   1
``apb_paddr``       in   12     byte address; bits 1:0 are ignored
``apb_pwdata``      in   32
``apb_prdata``      out  32
``apb_pready``      out  1
``apb_pslverr``     out  1
``scan_en``         in   1      scan shift enable
``test_mode``       in   1      bypasses the reset synchronizers
``scan_in``         in   37     see the chain table below
``scan_out``        out  37
==================  ===  =====  ==========================================================

Scan chains at the top are numbered as follows. In the RTL ``scan_out`` is 0.
The chains are stitched after synthesis.

========  =====================================
chains    contents
========  =====================================
4i..4i+3  partition ``u_member<i>``, on ``clk``
32..35    the top's own registers on ``clk``
36        the top's own registers on ``pclk``
========  =====================================

Partition ports (``llr_member``)
--------------------------------

Every partition port is registered inside the partition, with no combinational
path from an input to an output. ``rst_n`` of the partition is a synchronous
reset that the top's reset pipeline drives.

====================  ===  =============  =========================================================================================================
port                  dir  width          meaning
====================  ===  =============  =========================================================================================================
``clk``               in   1              core clock
``rst_n``             in   1              synchronous reset, active low
``scan_en``           in   1
``scan_in``           in   4
``scan_out``          out  4
``mrx_*``             --   --             as ``mrx<i>_*`` at the top, with ``link_up``
``mtx_*``             --   --             as ``mtx<i>_*`` at the top
``etx_valid``         in   1              frames to send, from egress slice ``i``
``etx_ready``         out  1
``etx_data``          in   192            the tag carries ``vc`` and the stamped ``vseq``
``etx_sop``           in   1
``etx_eop``           in   1
``etx_bytes``         in   5
``etx_bus``           in   1              the frame comes from the replay bus (valid with ``sop``)
``etx_origin``        in   3              its failed member (with ``etx_bus``)
``etx_oslot``         in   7              its slot in that member's retry buffer
``etx_room``          out  1              a new frame may be taken on ``swe``: member not DOWN, and a free frame record and room for a 64-word frame beyond every frame claimed on ``etx_claim`` and one more that may not be counted yet
``etx_claim``         in   1              the egress slice took a new frame's first word on ``swe`` in the previous cycle
``etx_busok``         out  1              a replay-bus frame may start: member UP, room in its bus-frame table, fewer than 1536 ``mseq`` values unacknowledged
``etx_snext``         in   112            the stamper's next ``vseq`` of each VC, one cycle behind its counters, for SYNC payloads
``rls_next``          in   14*NUM_VC      the release unit's next expected ``vseq`` of each VC
``rls_gnt_valid``     in   1              start the frame named by ``rls_gnt_vc`` and ``rls_gnt_vseq``
``rls_gnt_vc``        in   3
``rls_gnt_vseq``      in   14
``rls_hold``          in   1              freeze the release stream for one cycle (see below)
``rls_resync``        in   1              one-cycle pulse: enter a port resync phase
``rls_phase``         in   1              the port is in a resync phase (``PORT_STATUS`` bit 16)
``rls_mask``          out  MASK_W*NUM_VC  bit ``16v+k``: this bank holds VC ``v``'s frame ``next + k``
``rls_len``           out  12*NUM_VC      bits ``12v+5:12v`` and ``12v+11:12v+6``: words minus 1 of the first and second present frames of VC ``v``
``rls_sync_valid``    out  1              one-cycle pulse: a SYNC was received
``rls_sync_r``        out  1              its R bit and not its SEEN bit
``rls_sync_next``     out  112            its payload numbers
``rls_up``            out  1              the member is UP
``rls_live``          out  1              ``link_up`` is high and the member is not retired
``rdat_valid``        out  1              released frames, no ready
``rdat_data``         out  192
``rdat_sop``          out  1
``rdat_eop``          out  1
``rdat_bytes``        out  5
``rpl_valid``         out  1              failover frames to the replay bus
``rpl_ready``         in   1
``rpl_data``          out  192
``rpl_sop``           out  1
``rpl_eop``           out  1
``rpl_bytes``         out  5
``rpl_oslot``         out  7              the frame's slot in this buffer (valid with ``sop``)
``rpl_ret_valid``     out  1              outcome of a bus frame that this member sent
``rpl_ret_ready``     in   1
``rpl_ret_nak``       out  1              0: acknowledged, 1: to be sent again
``rpl_ret_member``    out  3              the failed member it came from
``rpl_ret_oslot``     out  7
``rpl_done_valid``    in   1              outcome of one of this member's bus frames
``rpl_done_nak``      in   1
``rpl_done_oslot``    in   7
``rpl_free_valid``    out  1              a frame left the retry buffer
``rpl_free_vc``       out  3
``rpl_free_quarter``  out  2              bits 13:12 of its ``vseq``
``rpl_down``          out  1              the member is DOWN
``rpl_peers_up``      in   1              another member is UP, from the other members' ``rls_up`` two cycles earlier
``reg_req``           in   1              one-cycle register request from the register stage above the partition
``reg_write``         in   1
``reg_addr``          in   4              word address within the member's block
``reg_wdata``         in   32
``reg_ack``           out  1              one-cycle reply, a fixed number of cycles after ``reg_req``
``reg_rdata``         out  32
``reg_retire``        in   1              the member is retired (``RETIRE`` bit ``i``)
``reg_bist_start``    in   1              one-cycle pulse: start memory BIST
``reg_bist_done``     out  1              BIST has finished since the last start (level)
``reg_bist_fail``     out  7              per macro: bits 0-2 retry buffer RAMs, 3-5 bank RAMs, 6 descriptor register file
====================  ===  =============  =========================================================================================================

Release stream timing. A grant for a bank appears on ``rls_gnt_*`` in one
cycle. The bank sends the frame on ``rdat`` a fixed number of cycles later
(``RDAT_LAT``, given in the plan), one word a cycle without gaps, so that the
crossbar needs no handshake. The bank registers ``rls_hold``. A hold presented
in cycle ``h`` stops the grant-to-``rdat`` pipeline at the edge that ends cycle
``h + 1``, so ``rdat_valid`` is low in cycle ``h + 2``, and the word on
``rdat`` in cycle ``h + 1`` is sent normally. A grant presented in cycle ``g``
gives its first word in cycle ``g + RDAT_LAT + n``, where ``n`` is the number
of cycles from ``g + 1`` to ``g + RDAT_LAT - 2 + n`` in which ``rls_hold`` is
high. A bank starts at most one frame a cycle and only after its previous
frame's last word has been scheduled.

The release unit decides a hold one cycle before it presents ``rls_hold``. In
that cycle it makes no grant, and its bank and lane busy counts keep their
values, so it presents no grant in a cycle in which it presents ``rls_hold``. A grant names a frame whose bit is set in a mask that the bank sent. The mask
and lengths of a cycle are computed against the ``rls_next`` value that the
bank took in a fixed number of cycles earlier (``MASK_LAT``, given in the
plan), so the release unit knows their base from its own history.

Registers
---------

The APB slave answers every access, with wait states while the request crosses
to ``clk``. Every register lives on ``clk``. While the core is in reset an
access completes with ``pslverr`` high and reads 0. An access to an address
with no register completes with ``pslverr`` high and reads 0. Writes to
read-only fields are ignored. Counters are 16 bits, wrap, and are cleared by
a core reset.

``port_regs`` answers the port registers and unmapped addresses itself. An
access to a member's block travels on the register bus, which passes one
register stage above each partition on its way east and one on its way back,
so that a member farther east answers later. The table counts ``clk`` edges
from the request that the APB slave's core half issues to the reply that it
takes, and gives the wait states that follow at 960 ps and 10 ns. Reads and
writes take the same time.

================  =============  ===========
registers         ``clk`` edges  wait states
================  =============  ===========
port, unmapped    4              3
member 0          7              3
members 1 to 5    9 to 17        4
members 6 and 7   19 and 21      5
================  =============  ===========

Status from across the die is registered on its way to the register block. A
read of a port register takes its value in the cycle after the request, and
shows the UP and DOWN fields of ``PORT_STATUS`` as they were two cycles before
that, and the resync phase, ``STAMP_STOP``, ``TX_VSEQ`` and ``RX_VSEQ`` as they
were one cycle before it. The reply follows two cycles later.

Port registers
~~~~~~~~~~~~~~

========  ===============  ======  =========================================================================================================================
address   name             access  contents
========  ===============  ======  =========================================================================================================================
0x000     ``ID``           RO      0x4C4C5201
0x004     ``PORT_STATUS``  RO      7:0 member UP; 15:8 member DOWN; 16 resync phase; 17 BIST busy
0x008     ``RETIRE``       RW      7:0 member ``i`` is retired (taken DOWN); 0 after reset
0x00C     ``BIST_CTRL``    RW      write 1 to bit 0: start BIST in every partition; read: 0 busy, 1 done, 2 pass (done and no failure)
0x010     ``BIST_FAIL0``   RO      bits 7i+6:7i: ``reg_bist_fail`` of member ``i``, for ``i`` = 0 to 3
0x014     ``BIST_FAIL1``   RO      the same for members 4 to 7
0x018     ``STAMP_STOP``   RO      bit ``v``: stamping of VC ``v`` is stopped by the window rule
0x020+4v  ``TX_VSEQ<v>``   RO      13:0 the stamper's next ``vseq`` of VC ``v``, for ``v`` below ``NUM_VC`` (the other words have no register)
0x040+4v  ``RX_VSEQ<v>``   RO      13:0 the release unit's next expected ``vseq`` of VC ``v``, for ``v`` below ``NUM_VC`` (the other words have no register)
========  ===============  ======  =========================================================================================================================

A frame that arrives while a ``RETIRE`` write of its member takes effect may
be stored or dropped. A write of ``BIST_CTRL`` while BIST is busy is ignored.
BIST takes every macro from its function for its duration, so start it only
with traffic stopped and every member DOWN (or retired). While BIST runs, a
received frame is dropped, and no frame is released or sent.

Member registers
~~~~~~~~~~~~~~~~

Member ``i``'s block starts at 0x100 + 0x40 * i.

======  ==============  ======  ===================================================================================================================================
offset  name            access  contents
======  ==============  ======  ===================================================================================================================================
0x00    ``STATE``       RO      1:0 state (0 DOWN, 1 SYNC, 2 UP); 2 ``link_up``; 3 timer gave up; 4 failover running; 5 loss recorded
0x04    ``CONFIG``      RW      15:0 ``TIMEOUT`` in cycles (0x0400 after reset); 19:16 expiries before giving up (4 after reset)
0x08    ``RX_FRAMES``   RO      DATA frames stored in the bank
0x0C    ``RX_FCS_ERR``  RO      DATA frames with a bad FCS
0x10    ``RX_TAG_ERR``  RO      frames with a bad tag CRC
0x14    ``RX_NO_ROOM``  RO      DATA frames dropped for lack of a descriptor or room
0x18    ``RX_LEN_ERR``  RO      DATA frames shorter than 3 or longer than 64 words
0x1C    ``RX_DUP``      RO      duplicate DATA frames discarded
0x20    ``TX_FRAMES``   RO      DATA frames sent straight from ``etx``, bus frames that this member carries included
0x24    ``TX_REPLAYS``  RO      DATA frames sent from this member's buffer after a NAK, an expiry or a SYNC exchange, frames written into it in SYNC state included
0x28    ``NAK_SENT``    RO      NAKs sent (repeats included)
0x2C    ``NAK_RCVD``    RO      NAKs received
0x30    ``TIMEOUTS``    RO      replay timer expiries
======  ==============  ======  ===================================================================================================================================

A timer give-up clears when ``link_up`` is low or when no other member is UP.
``RX_TAG_ERR`` counts in SYNC and UP state, and the other receive counters and
``NAK_RCVD`` count in UP only. A ``TIMEOUT`` of 0 expires at once, so set it
above the link's round trip. A new ``TIMEOUT`` applies at once to the count
already reached. An expiry count of 0 gives up at the first expiry, as 1 does.

Resets
------

=================  ==========================================================================================================================================================================================
event              behaviour
=================  ==========================================================================================================================================================================================
``rst_n`` low      every buffer, counter and state on ``clk`` is cleared, the lanes are neither ready nor valid from at most 8 cycles after ``rst_n`` falls, and APB accesses end with ``pslverr`` and read 0
``rst_n`` rises    after the synchronizer and reset pipeline (plan), the lanes come out of reset together; members with ``link_up`` start SYNC with R set
``presetn`` low    the APB slave and the core half of its handshake are reset and make no register access; an access completes with ``pslverr`` after one wait state, and traffic on the lanes continues
``presetn`` rises  the next APB access is served normally
=================  ==========================================================================================================================================================================================

``presetn`` must stay low across at least one rising edge of ``pclk``.
An APB access started in the first ``pclk`` cycle after ``presetn`` rises, or
in the first cycle after the core comes out of reset, completes normally. A
core register write that was crossing when ``rst_n`` fell is lost.
