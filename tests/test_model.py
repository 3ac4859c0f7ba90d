# LLR reference model tests

import random
import sys
from dataclasses import replace
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from llr_model import (  # noqa: E402
    AMENDED, KIND_CTRL, KIND_DATA, KIND_MARK, KIND_SYNC, MAX_WORDS,
    MIN_WORDS, MSG_NAK_ALL, MSG_NAK_VC, NUM_MEMBERS, NUM_VC, QUARTER,
    SYNC_INTERVAL, UP,
    MarkPayload, SyncPayload, System, Tag, add_fcs, crc8, crc8_bitwise, encode,
    fcs_ok, flip_bit, make_body, pack_mark, pack_sync, pack_tag, unpack_payload,
    unpack_tag)


def start(rules=AMENDED, delays=None, num_vc=NUM_VC, settle=True):
    system = System(rules, delays=delays, num_vc=num_vc)
    while any(p.resync for p in system.ports.values()) and system.now < 5000:
        system.step()
    if settle:
        system.run(max(delays or [20]) + 2 * SYNC_INTERVAL)
    print(f"  links up at tick {system.now}")
    return system


def offer_mixed(system, side, frames_per_vc, seed, num_vc=NUM_VC):
    rng = random.Random(seed)
    for _ in range(frames_per_vc):
        for vc in range(num_vc):
            words = rng.choice([MIN_WORDS, MIN_WORDS, 5, 17, MAX_WORDS])
            system.offer(side, vc, 1, words)


def finish(system, limit=30000):
    drained = system.run_until_idle(limit)
    print(f"  finished at tick {system.now}: {system.summary()}")
    errors = system.delivery_errors("near") + system.delivery_errors("far")
    return drained, errors


def counters(system, side, name):
    return sum(m.count[name] for m in system.ports[side].members)


class Faults:
    """Corrupts or drops chosen frames on one channel."""

    def __init__(self, action, kinds, every=1, first=0, count=None, when=None):
        self.action = action
        self.kinds = kinds
        self.every = every
        self.first = first
        self.count = count
        self.when = when
        self.seen = 0
        self.hits = 0

    def __call__(self, raw, tag):
        if tag.kind not in self.kinds or (self.when is not None and not self.when(tag)):
            return raw
        self.seen += 1
        due = self.seen > self.first and (self.seen - self.first - 1) % self.every == 0
        if not due or (self.count is not None and self.hits >= self.count):
            return raw
        self.hits += 1
        if self.action == "drop":
            return None
        if self.action == "tag":
            return flip_bit(raw, 9)
        return flip_bit(raw, 8 * 30 + 3)


# Check the encoding


def test_crc8_table_matches_definition():
    print("checking the CRC-8 table against the bit-serial definition")
    rng = random.Random(1)
    for width in (48, 120):
        for _ in range(200):
            value = rng.getrandbits(width)
            assert crc8(value, width) == crc8_bitwise(value, width)


def test_tag_and_payload_round_trip():
    print("checking tag, SYNC and MARK packing, and that a flipped tag bit is caught")
    tag = Tag(kind=KIND_DATA, vc=5, vseq=12345, mseq=4000, msg_type=MSG_NAK_VC,
              msg_mseq=77, msg_vc=3)
    value = pack_tag(tag)
    assert value < 1 << 56
    assert unpack_tag(value) == tag
    for bit in range(56):
        assert unpack_tag(value ^ (1 << bit)) is None
    sync = SyncPayload([1, 2, 3, 4, 5, 6, 7, 16383], True, False)
    assert unpack_payload(KIND_SYNC, pack_sync(sync)) == sync
    mark = MarkPayload(4095, False, 6)
    assert unpack_payload(KIND_MARK, pack_mark(mark)) == mark
    assert unpack_payload(KIND_MARK, pack_mark(mark) ^ 1 << 5) is None


def test_frame_layout_and_fcs():
    print("checking frame lengths in words and the Ethernet FCS")
    body = make_body(7, 2, MIN_WORDS)
    assert len(body) == 64 and fcs_ok(body)
    assert len(encode(Tag(), body)) == MIN_WORDS * 24
    assert len(make_body(8, 2, MAX_WORDS)) == 1522
    assert not fcs_ok(flip_bit(body, 100))
    assert fcs_ok(add_fcs(b"\x00" * 60))


# Run clean traffic


def test_clean_traffic():
    print("checking exactly-once, in-order delivery per VC with clean links both ways")
    system = start(delays=[10, 14, 18, 22, 26, 30, 34, 38])
    offer_mixed(system, "near", 40, seed=2)
    offer_mixed(system, "far", 40, seed=3)
    drained, errors = finish(system)
    assert drained and not errors
    assert counters(system, "near", "tx_replays") == 0
    assert counters(system, "far", "nak_sent") == 0


def test_link_stays_up():
    print("checking that every member stays UP once the SYNC exchange has finished")
    system = start()
    left_up = 0
    for _ in range(500):
        before = [m.state for p in system.ports.values() for m in p.members]
        system.step()
        after = [m.state for p in system.ports.values() for m in p.members]
        left_up += sum(b == UP and a != UP for b, a in zip(before, after))
    print(f"  members that left UP: {left_up}")
    assert left_up == 0


@pytest.mark.xfail(strict=True, reason=(
    "Earlier rule, since replaced in the specification. "
    "Link protocol: a SYNC received while UP sends the member back to SYNC. The last "
    "SYNC that each end sends always reaches a far end that is already UP, so the "
    "link goes back and forth between SYNC and UP and never stays UP."))
def test_link_stays_up_with_earlier_rule():
    print("checking, with the earlier rule, that every member stays UP")
    system = start(replace(AMENDED, seen_sync_ignored_when_up=False))
    left_up = 0
    for _ in range(500):
        before = [m.state for m in system.ports["near"].members]
        system.step()
        after = [m.state for m in system.ports["near"].members]
        left_up += sum(b == UP and a != UP for b, a in zip(before, after))
    print(f"  members that left UP: {left_up}")
    assert left_up == 0


# Inject errors


def error_run(rules, action, kinds, every, seed):
    system = start(rules)
    faults = {}
    for i in range(NUM_MEMBERS):
        faults[i] = Faults(action, kinds, every=every + i, first=5, count=6)
        system.set_fault("near", i, faults[i])
    offer_mixed(system, "near", 60, seed=seed)
    offer_mixed(system, "far", 20, seed=seed + 1)
    drained, errors = finish(system)
    hits = sum(f.hits for f in faults.values())
    print(f"  {action} faults injected: {hits}, NAKs sent {counters(system, 'far', 'nak_sent')}, "
          f"timeouts {counters(system, 'near', 'timeouts')}")
    return system, drained, errors, hits


def test_fcs_errors():
    print("checking recovery from bad FCS by NAK of one VC, without a member giving up")
    system, drained, errors, hits = error_run(AMENDED, "fcs", (KIND_DATA,), 7, seed=4)
    assert hits > 0 and drained and not errors
    assert 0 < counters(system, "far", "rx_fcs_err") <= hits
    assert not any(m.gave_up for p in system.ports.values() for m in p.members)


def test_tag_errors():
    print("checking recovery from bad tag CRCs by NAK of all VCs, without a member giving up")
    system, drained, errors, hits = error_run(AMENDED, "tag", (KIND_DATA, KIND_CTRL), 9, seed=5)
    assert hits > 0 and drained and not errors
    assert counters(system, "far", "rx_tag_err") == hits
    assert counters(system, "near", "timeouts") == 0


@pytest.mark.xfail(strict=True, reason=(
    "Earlier rule, since replaced in the specification. "
    "Receiver rule 3 drops a MARK whose mseq is not rx_next. After a loss of all VCs "
    "rx_next stays at the lost mseq, which is never sent again, so the MARK that "
    "would clear the loss is dropped and the member recovers only by giving up."))
def test_tag_errors_with_earlier_rule():
    print("checking, with the earlier rule, recovery from bad tags without a timeout")
    system, drained, errors, hits = error_run(
        replace(AMENDED, mark_realigns=False), "tag", (KIND_DATA,), 9, seed=5)
    assert hits > 0 and drained and not errors
    assert counters(system, "near", "timeouts") == 0


def test_lost_frames():
    print("checking recovery from DATA frames lost on the link (mseq gaps)")
    system, drained, errors, hits = error_run(AMENDED, "drop", (KIND_DATA,), 11, seed=6)
    assert hits > 0 and drained and not errors
    assert counters(system, "near", "tx_replays") > 0
    assert not any(m.gave_up for p in system.ports.values() for m in p.members)


def test_lost_nak():
    print("checking that a lost NAK is repeated and the ACK holds below the lost frame")
    system = start()
    system.set_fault("near", 2, Faults("fcs", (KIND_DATA,), first=10, count=1))
    naks = Faults("drop", (KIND_DATA, KIND_CTRL, KIND_MARK), count=1,
                  when=lambda tag: tag.msg_type in (MSG_NAK_VC, MSG_NAK_ALL))
    system.set_fault("far", 2, naks)
    offer_mixed(system, "near", 40, seed=7)
    drained, errors = finish(system)
    far2 = system.ports["far"].members[2]
    print(f"  NAKs lost {naks.hits}, NAKs sent {far2.count['nak_sent']}, "
          f"received {system.ports['near'].members[2].count['nak_rcvd']}")
    assert naks.hits == 1 and far2.count["nak_sent"] >= 2
    assert drained and not errors


def test_lost_ack():
    print("checking that lost ACKs are covered by the next cumulative ACK")
    system = start()
    for i in range(NUM_MEMBERS):
        system.set_fault("far", i, Faults("drop", (KIND_CTRL, KIND_DATA), every=2, count=40))
    offer_mixed(system, "near", 40, seed=8)
    drained, errors = finish(system)
    assert drained and not errors
    assert counters(system, "near", "timeouts") == 0


# Fail members over


def test_member_down_failover():
    print("checking failover over the replay bus when a member's link goes down")
    system = start()
    offer_mixed(system, "near", 80, seed=9)
    offer_mixed(system, "far", 80, seed=10)
    system.run(150)
    print(f"  link 3 down at tick {system.now}")
    system.set_link(3, False)
    system.run(600)
    assert system.ports["near"].members[3].state != UP
    system.set_link(3, True)
    print(f"  link 3 up at tick {system.now}")
    drained, errors = finish(system)
    assert drained and not errors
    assert all(m.state == UP for p in system.ports.values() for m in p.members)


def test_two_members_down_in_turn():
    print("checking a second member failing while the first one's window is on the bus")
    system = start()
    offer_mixed(system, "near", 80, seed=11)
    offer_mixed(system, "far", 80, seed=12)
    system.run(150)
    system.set_link(0, False)
    near0 = system.ports["near"].members[0]
    while not any(e.on_bus for e in near0.buffer):
        system.step()
    system.run(3)
    print(f"  link 1 down at tick {system.now}, member 0 still holds {len(near0.buffer)} frames")
    assert near0.buffer
    system.set_link(1, False)
    system.run(2000)
    system.set_link(0, True)
    system.set_link(1, True)
    drained, errors = finish(system)
    assert drained and not errors


def test_all_links_drop_together():
    print("checking that a port recovers when every member link drops at once")
    system = start()
    offer_mixed(system, "near", 30, seed=13)
    system.run(120)
    for i in range(NUM_MEMBERS):
        system.set_link(i, False)
    system.run(50)
    for i in range(NUM_MEMBERS):
        system.set_link(i, True)
    drained, errors = finish(system, limit=20000)
    assert drained and not errors


@pytest.mark.xfail(strict=True, reason=(
    "Earlier rule, since replaced in the specification. "
    "A member leaves DOWN only when its retry buffer is empty, and the buffer empties "
    "only over the replay bus to an UP member. With every member DOWN at once no "
    "buffer can empty, so no member comes back."))
def test_all_links_drop_together_with_earlier_rule():
    print("checking, with the earlier rule, recovery after every link drops")
    system = start(replace(AMENDED, resend_when_port_down=False))
    offer_mixed(system, "near", 30, seed=13)
    system.run(120)
    for i in range(NUM_MEMBERS):
        system.set_link(i, False)
    system.run(50)
    for i in range(NUM_MEMBERS):
        system.set_link(i, True)
    drained, errors = finish(system, limit=8000)
    assert drained and not errors


# Reset a core


def reset_run(rules, settle=True):
    system = start(rules, delays=[4, 30, 60, 90, 120, 150, 200, 260], settle=settle)
    offer_mixed(system, "near", 40, seed=14)
    offer_mixed(system, "far", 40, seed=15)
    system.run(400 if settle else 60)
    near, far = system.ports["near"], system.ports["far"]
    print(f"  core reset of the near port at tick {system.now}")
    near.core_reset()
    while near.resync or far.resync:
        system.step()
        if system.now > 20000:
            break
    print(f"  resync over at tick {system.now}, far phases {far.resync_count}")
    boundary = {side: {vc: len(frames) for vc, frames in system.traffic[side].sent.items()}
                for side in system.ports}
    offer_mixed(system, "near", 20, seed=16)
    offer_mixed(system, "far", 20, seed=17)
    drained = system.run_until_idle(20000)
    print(f"  finished at tick {system.now}: {system.summary()}, far phases {far.resync_count}")
    errors = (system.delivery_errors("near", allow_loss_before=boundary["near"])
              + system.delivery_errors("far", allow_loss_before=boundary["far"]))
    return system, drained, errors


def test_core_reset_with_skewed_sync():
    print("checking one port resync after a core reset, with SYNCs arriving 4 to 260 word times apart")
    system, drained, errors = reset_run(AMENDED)
    assert system.ports["far"].resync_count == 1
    assert drained and not errors


@pytest.mark.xfail(strict=True, reason=(
    "Earlier rule, since replaced in the specification. "
    "Port resynchronization: any SYNC with R set starts a resync phase. The reset end "
    "keeps R set until it is UP, so its last SYNC on a slow member can arrive after "
    "the far end's phase has ended and start a second phase that empties the banks "
    "and retry buffers again and sets the release numbers back."))
def test_core_reset_with_skewed_sync_with_earlier_rule():
    print("checking, with the earlier rule, one resync after a core reset")
    system, drained, errors = reset_run(replace(AMENDED, reset_sync_needs_seen_clear=False))
    assert system.ports["far"].resync_count == 1
    assert drained and not errors


@pytest.mark.xfail(strict=True, reason=(
    "Port resynchronization: the first SYNC received in a phase sets the release "
    "numbers, and any SYNC with SEEN set can complete an exchange. A SYNC left in "
    "flight from the exchange that brought a slow member UP reaches the reset end "
    "after its reset, carries numbers from before the far end's phase, and sets "
    "them, so the VCs wait for frames that the far end has discarded."))
def test_core_reset_with_sync_still_in_flight():
    print("checking a core reset while SYNCs of the link-up exchange are still in flight")
    system, drained, errors = reset_run(AMENDED, settle=False)
    assert drained and not errors


# Check the window rule


def window_run(rules):
    system = start(rules, delays=[8] * NUM_MEMBERS)
    system.set_fault("far", 0, Faults("tag", (KIND_DATA, KIND_CTRL, KIND_MARK)))
    system.offer("near", 0, 2 * QUARTER + 400)
    near0 = system.ports["near"].members[0]
    while not near0.gave_up and system.now < 8000:
        system.step()
    print(f"  member 0 gave up at tick {system.now}, stamper at {system.ports['near'].stamp_next[0]}")
    system.set_fault("far", 0, None)
    drained = system.run_until_idle(4000, report_every=2000)
    near = system.ports["near"]
    print(f"  finished at tick {system.now}, stamping stopped for VCs {sorted(near.stamp_stop_seen)}")
    return system, drained


def test_window_rule_stops_stamping():
    print("checking that stamping of VC 0 stops instead of reaching half the vseq space")
    system, drained = window_run(AMENDED)
    errors = system.delivery_errors("near")
    assert 0 in system.ports["near"].stamp_stop_seen
    assert drained and not errors


@pytest.mark.xfail(strict=True, reason=(
    "Earlier rule, since replaced in the specification. "
    "The window rule lets the next expected number reach exactly half the vseq "
    "space ahead of a frame still held in a retry buffer. Serial arithmetic calls "
    "that frame neither before nor after, so its replay is stored as a new frame."))
def test_window_rule_stops_stamping_with_earlier_rule():
    print("checking, with the earlier duplicate test, that a late replay is discarded")
    system, drained = window_run(replace(AMENDED, duplicate_at_half=False))
    assert drained and not system.delivery_errors("near")


def test_window_rule_is_needed():
    print("checking that without the window rule a stale replay is stored as a new frame")
    system, drained = window_run(replace(AMENDED, window_rule=False))
    delivered = {body for _, _, body in system.ports["far"].delivered}
    stale = [key for m in system.ports["far"].members for key, descriptors in m.bank.items()
             if any(d.body in delivered for d in descriptors)]
    print(f"  stale frames held as new: {len(stale)}")
    assert not drained and stale
