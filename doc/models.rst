Moissanite-LLR protocol models
==============================

Two Murphi models check the link protocol and the release pipeline of
Moissanite-LLR before and beside the RTL. ``llr_msgs.m`` models the messages
between two ports joined by two member links. ``release_pipe.m`` models the
release unit and the resequence banks cycle by cycle. Both are checked with
rumur, an explicit-state model checker, and each check runs on one core.

Running the models
------------------

The models live in ``model/murphi``. You need the Debian package ``rumur`` and
gcc. Run them with

.. code-block:: sh

   make -C model/murphi model

For each configuration the runner generates the verifier with rumur, compiles
it with ``gcc -O2 -mcx16``, runs it on one core and prints the state count, the
run time and the verdict. A run that finds an error, or runs past five minutes,
fails the target. The verifiers and their logs, with the full error trace, are
written to ``build/model``.

``make -C model/murphi findings`` restores each rule of the findings below to
its first wording and checks that the model finds the counterexample again.

Message model
-------------

Port A stamps and sends data frames. Port B receives them into its banks and
releases them, and sends ACK, NAK and SYNC frames back. Each of the two member
links has an end at each port with its own DOWN, SYNC and UP state, and a
channel in each direction that keeps frame order. The channel from A to B holds
one frame and the channel back holds one frame, so a sender can repeat a frame
as soon as the wire is empty.

Port A has the stamper, a retry buffer per member with the replay state (MARK
pending, frames waiting to be sent again), the replay timer with give-up, and
the replay bus with a bus-frame table per member. Port B has ``rx_next``, the
loss record, the ACK and NAK state, a bank per member with the held-back
descriptors, and the release unit. Either port can take a core reset, after
which both run the resync phase.

Every frame carries a label, which is its ``vseq`` with one more bit, and the
number of core resets before it was stamped. Only the checks read them. The
model also counts the disturbances in a run. Frame faults are losses, tag
errors and body errors (FCS for DATA, payload CRC for MARK and SYNC). Events
are link drops, and resets are core resets. Each count has a budget per
configuration.

The model checks these properties.

================================================================  ====================================================================================================
property                                                          check
================================================================  ====================================================================================================
a frame is held by one retry buffer                               invariant over every pair of retry-buffer slots
a bus frame is carried by one member                              invariant: every frame on the bus has one entry in a surviving member's bus-frame table
a carried frame is still held by its failed member                invariant: every bus-frame entry names a frame that a DOWN member still holds
frame freed before the far end stored it                          assertion at every free: the frame is in a bank or already released
frame released out of order, twice, or from before a reset        assertion at every release: the label is the expected label of the current epoch
no stamped frame is lost                                          invariant: every stamped, unreleased frame is in a retry buffer or a bank
numbers in use span at most half the space                        invariant on the stamper and the release unit
mseq within half the space of the last acknowledged               assertion at every DATA or MARK sent
ACK or NAK outside the range of sent mseq values                  assertion: a message that the transmitter cannot expect is an error
replay timer expired with no fault since it last expired          assertion: a timer expires only after a fault, so one error never costs a link
a SYNC left over from the last exchange takes the link out of UP  assertion on every SYNC received while UP
resync phase entered with no core reset of the far port           assertion on every phase entry
deadlock                                                          rumur's check for a state with no enabled rule
every stamped frame is released                                   rumur liveness: from every state, a state with empty buffers and every frame released can be reached
================================================================  ====================================================================================================

The model has no clock, so three timing facts are written as guards. The
stamper waits while a frame of its VC from the stop quarter is on a wire,
because a wire delivers long before a quarter of the numbers can be stamped.
The release unit releases a frame as soon as it is stored. A replay timer
expires only when its member is quiet: its own link has nothing in flight or
to send, and no other member has a new frame, the awaited frame on its wire, or
a DOWN state it can leave.

The sizes are two members, two VCs, two frames per retry buffer, two bus-frame
slots per member, three descriptors per bank, ``vseq`` modulo 4, ``mseq``
modulo 32, and a give-up after two expiries. New frames wait while a quarter of
the ``mseq`` space is unacknowledged. ``mseq`` modulo 16 left too little room
for a replay after the quarter, which the real 4096-value space has.

Release pipeline model
----------------------

The release pipeline model has three banks, two VCs, three lanes, two
descriptors per bank, a window of 4 and frame lengths of 1 to 3 words. Each
frame has a fixed length, chosen so that mixed lengths meet in every window.
Every VC sends four frames, which arrive in any order, in any bank that
admits them, and one of them can arrive a second time in another bank.

Each step is one clock cycle. The release unit reads the masks that the banks
registered in the previous cycle, computed against the next expected number
of ``MASK_LAT`` = 2 cycles earlier, and grants the run of present frames of
each VC that have a free bank and a free lane. It gets the length of only the
first two present frames of a bank, as ``rls_len`` gives them. Every cycle can
be a hold cycle. Each bank keeps one descriptor per VC for its next expected
frame and discards descriptors that fall behind the number it has seen. The
model tracks the words that each bank and lane still has to send,
independently of the release unit's busy counters.

=================================================  ===================================================================
property                                           check
=================================================  ===================================================================
bank given a frame while it still sends another    assertion at every grant, against the words still to leave the bank
lane given a frame while it still carries another  assertion at every grant, against the words still on the lane
grant for a frame that the bank does not hold      assertion at every grant
frame granted twice                                assertion at every grant
only frames that arrived are granted, in order     invariant over the release unit's next expected numbers
same-cycle starts of a VC follow lane order        the release unit takes the lanes of a VC in rising order
every arrived frame is released                    rumur liveness
=================================================  ===================================================================

Results
-------

Each configuration of the message model sets the frame budget and the
disturbance budgets.

=======================  ======  ======  ======  ======  =============  ===========  =============================================
configuration            frames  faults  events  resets  states         run time     verdict
=======================  ======  ======  ======  ======  =============  ===========  =============================================
``msgs_loss``            1       3       0       0       142,396        12 s         pass
``msgs_loss_two``        2       1       0       0       98,492         9 s          pass
``msgs_failover``        3       0       1       0       307,949        36 s         pass
``msgs_failover_fault``  1       1       1       0       94,574         11 s         pass
``msgs_resync``          2       0       1       1       424,452        20 s         open counterexample (repeated R), as expected
``release_pipe``                                         58,969         27 s         pass
=======================  ======  ======  ======  ======  =============  ===========  =============================================

The run times are for the check alone on one core. Generating and compiling
each verifier takes about 40 s more. Larger budgets did not finish within five
minutes: two frames with two faults, three frames with one fault, and two
frames with one fault and one link drop each passed three million states.

Findings
--------

Each finding below is a counterexample that a model found, the rule change that
removes it, and the testbench case that covers it. The model keeps each change
behind a constant (``FIX_...``), and ``make findings`` shows the counterexample
again with the constant cleared.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - finding
     - counterexample
     - rule change
     - testbench case
   * - frame freed in a replay (``FIX_REPLAY_HOLD``)
     - A DATA frame with ``mseq`` 0 has a bad tag, so B records a loss of all VCs from 0 and NAKs. The MARK (``mseq`` 1) clears the loss and B ACKs 1. The ACK frees the frame, which still has its old ``mseq`` 0 and has not been sent again, and the frame is lost.
     - A frame chosen for a replay is not freed until it has been sent again, and a new replay keeps the frames that an earlier replay has not yet sent. The first half is now in the Transmitter section of the specification.
     - Corrupt the tag of one frame and deliver the MARK's ACK before the replayed frame. Check that the frame is released once.
   * - MARK after a gap (``FIX_MARK_ACCEPT``)
     - A DATA frame has a bad tag, so B records a loss of all VCs from ``rx_next``, which does not move. The MARK takes a new ``mseq`` ahead of ``rx_next`` and is dropped, and so is every replay. Only the timer's give-up ends this, and the second expiry comes with no new fault.
     - A MARK with ALL set whose ``from`` is at or before the loss is taken whatever its ``mseq`` and sets ``rx_next`` past it. A MARK of one VC is not, because taking it out of order hides a gap after the loss (the model found that case too). This is now receiver step 3.
     - Drop one frame, and separately corrupt one tag, on an otherwise idle member. Check that no replay timer expires and that the member stays UP.
   * - duplicate half the space behind (``FIX_DUP_HALF``)
     - Frame 0 of VC 0 is released from member 0, whose link then drops before the ACK. Frame 1 is released from member 1. The failover sends frame 0 again while the next expected number is 2, half of the space of 4, so the copy compares as ahead and is stored. When the number comes round to 0 again the copy is released as a new frame.
     - A frame exactly half the ``vseq`` space behind the next expected number is a duplicate, because the stamper's quarter rule lets the next expected number run that far past a frame still in a retry buffer. This is now receiver step 8, which also runs before the room check.
     - Hold the ACK of one frame until its VC has moved on by half the space, then fail the member. Check that the copy is discarded and counted in ``RX_DUP``.
   * - SYNC left over from the exchange (``FIX_SYNC_SEEN``)
     - A sends SYNC, B answers with SEEN set, and A goes UP after its own SYNC with SEEN set. B repeats its SYNC before it has seen A's. A, now UP, takes it as a restart and goes back to SYNC. With SYNC frames on the wire this can repeat without end.
     - Each SYNC carries a session number of the sender, which moves each time it enters SYNC state, and echoes the far end's session. SEEN counts only when the echo is this end's current session. An UP member drops a SYNC of the session it synchronized with, and a SYNC-state member that has sent its echo enters UP on a good DATA, MARK or CTRL frame. See the note below the table.
     - Take one link down and up with a wire delay of several SYNC intervals, and check that each end enters UP once. Repeat with a core reset of the far port while a SYNC with SEEN set is on the wire.
   * - grant in a hold cycle (``FIX_HOLD_COUNTERS``)
     - Frame 0 of VC 0 (1 word) is granted to bank 0 in a hold cycle. The release unit's busy counter counts that cycle, so in the next cycle frame 0 of VC 1 (2 words) is granted to bank 0 while the first frame's word still waits.
     - In a hold cycle the release unit makes no grant, and its bank and lane busy counters keep their values.
     - Pulse the ``swi`` ready inputs low for one cycle during back-to-back minimum frames from one bank. Check the ``rdat`` framing and the data of every frame.
   * - copy in two banks (``FIX_ONE_COPY``)
     - Frame 0 of VC 0 is in bank 0, and after a failover also in bank 1. Both masks show it. A release unit that grants every bank whose mask shows the frame releases it twice.
     - When more than one bank reports the same frame, the release unit grants only the lowest-numbered of them, and the other copy falls behind and is discarded.
     - Fail a member after its frames were stored but before its ACKs reached the far end. Check that every frame leaves ``swi`` exactly once.

The specification now answers a SYNC with SEEN set received while UP with one
SYNC, and ignores it once a frame has come in. That rule removes the left-over
SYNC above, but not the case where SEEN came from the far end's session before
its core reset. The model checks the session echo rule instead, and it does not
check the rule that the specification now gives.

One case stays open. In ``msgs_resync`` member 1 of port A has received SYNC
with SEEN set from port B when B takes a core reset. A enters its phase on
member 0's SYNC with R set, and member 1 goes UP on the SEEN from before the
reset. A's phase ends. Then member 1's SYNC from B's new session, with R set and
SEEN clear, reaches A, and A enters a second phase. It empties its retry
buffers although B was reset only once, and frames that the stamper has
numbered since the first phase are lost. No local rule tells a repeated R from
a second core reset, and the rule that does so is still to be written and
checked. ``make model`` runs this configuration and expects that
counterexample.

The model also needs a rule that no counterexample showed, because its scale
hides it. New frames wait at 1024 unacknowledged ``mseq`` values, but replays
do not wait. Up to 1023 values can be unacknowledged when a loss stays recorded,
and in 4 timer periods of 1024 cycles the NAK repeats can send up to 1365
minimum frames again, which takes the span to 2388, past half of the 4096
values. The model lets a replay frame go only while it stays within half the
space of the last acknowledged ``mseq``, and the member then gives up on its
timer.

Decisions where the specification is silent
-------------------------------------------

The writer of the models had to decide these points.

* A pending MARK goes before every other frame of its member, bus frames
  included. A bus frame sent between the NAK and the MARK would take an
  ``mseq`` that the MARK skips.
* The replay timer runs only while the member is UP, and a NAK that moves the
  acknowledged point restarts it like an ACK.
* A MARK with a good tag and a bad payload CRC advances ``rx_next`` and does not
  clear the loss. The RTL follows "Moissanite-LLR interface" (Receiver)
  instead and handles such a MARK as a frame with a bad tag. A SYNC with a bad
  payload CRC is dropped.
* The SYNC that starts a resync phase is the first SYNC of that phase, so it
  sets the release unit's numbers.
* A member enters UP when it has received SEEN and sent SEEN, in either order.
* A bank holds back a descriptor for each VC whose next expected frame it does
  not already hold. Room in words is not modeled.
* The release unit starts a frame only when the bank reported its length as one
  of the first two present frames, and otherwise waits for the next mask.
* Frames of different VCs that start in the same cycle take lanes in VC order.

What the models leave out
-------------------------

The message model carries data in one direction only. Port B sends only CTRL
and SYNC frames, so the ACK piggybacked on data and the release unit of port A
are not modeled. It leaves out retirement, BIST, CRC arithmetic (a fault just
marks the frame), frame lengths and room in words, the round-robin order of the
replay bus, and the 16-cycle and 64-cycle repeat timing. Each run stamps at
most the configured number of frames, so a VC wraps its numbers only in
``make findings`` (five frames). The timer gives up after two expiries instead
of four. At most one link drop and one core reset happen in a run.

The release pipeline model does not wrap ``vseq``. It does not model room in
words, ``RDAT_LAT`` (every path has the same latency, so only the order of
grants matters), the crossbar, or the ingress skid buffers. Only one frame can
arrive twice.
