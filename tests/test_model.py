import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import stash_sizing  # noqa: E402
from model import hashes  # noqa: E402
from model.hashes import M, STASH_DEPTH, hash_way, make_key  # noqa: E402
from model import placement  # noqa: E402
from model import tdi_model  # noqa: E402
from model.placement import STASH, place  # noqa: E402
from model.tdi_model import (  # noqa: E402
    CLEAR, CONTEXT_TABLE, COUNT_WRITE, DRAIN_TABLE, ERROR, GLOBAL_TABLE, LOCKED,
    LOST_RECORDS_REGISTER, NOP, PORT, RANGE_TABLE, READ, REFUSED_REGISTER,
    RETIRE_ERRORS_REGISTER, RUN, STASH_TABLE, STREAM_TABLE, TRANSITION, UNLOCKED, WAY_TABLE,
    WRITE, Inputs, TdiLock, command, context_entry, decode_record, page_address,
    range_entry, request, stream_entry, way_entry,
)

CONTEXT = 5
REQUESTER = 0x1234
STREAM = 0x5678A
PAYLOAD = 0xDEADBEEF << 300 | 0xC0FFEE


class Bench:
    def __init__(self, range_slots=16):
        self.model = TdiLock(range_slots)
        self.packets = {}
        self.retires = {}
        self.credits = {}
        self.reset_cycles = set()
        self.stalled = set()
        self.outputs = []
        self.next_cycle = 0

    def send(self, data, cycle=None):
        cycle = self.next_cycle if cycle is None else cycle
        assert cycle not in self.packets
        self.packets[cycle] = data
        self.next_cycle = max(self.next_cycle, cycle + 1)
        return cycle

    def retire(self, cycle, interface):
        self.retires[cycle] = 0x80 | interface

    def run(self, until):
        while self.model.cycle < until:
            cycle = self.model.cycle
            inputs = Inputs(
                req_in_valid=int(cycle in self.packets),
                req_in_data=self.packets.get(cycle, 0),
                status_ready=int(cycle not in self.stalled),
                credit_in=self.credits.get(cycle, 0),
                retire_in=self.retires.get(cycle, 0),
                rst_n=int(cycle not in self.reset_cycles),
            )
            self.outputs.append(self.model.step(inputs))

    def records(self):
        return [
            (cycle, decode_record(out.status_data))
            for cycle, out in enumerate(self.outputs)
            if out.status_valid and cycle not in self.stalled
        ]

    def forwarded(self):
        return {cycle: out.req_out_data for cycle, out in enumerate(self.outputs) if out.req_out_valid}

    def credit_out(self):
        return {cycle: out.credit_out for cycle, out in enumerate(self.outputs) if out.credit_out}


# SETUP

def open_port(bench):
    bench.send(command(PORT, data=1))


def load_pair(bench, requester=REQUESTER, stream=STREAM, context=CONTEXT, way=0, entry=None):
    index = hash_way(way, make_key(requester, stream))
    bench.send(command(WRITE, CONTEXT_TABLE, index=context,
                       data=context_entry() if entry is None else entry))
    bench.send(command(WRITE, WAY_TABLE, way, index, data=way_entry(requester, stream, context)))


def read(table, index=0, select=0):
    return command(READ, table, select, index)


def transition(interface, target):
    return command(TRANSITION, interface=interface, target=target)


def rejection(reason, context=0, requester=REQUESTER, stream=STREAM, lost=0):
    return {"kind": "rejection", "reason": reason, "lost": lost, "stream_id": stream,
            "requester_id": requester, "context": context}


def response(entry):
    return {"kind": "response", "entry": entry}


def answer(opcode, accepted, target=0, interface=0):
    return {"kind": "command", "opcode": opcode, "accepted": int(accepted),
            "target": target, "interface": interface}


def completion(state, interface=CONTEXT):
    return {"kind": "completion", "state": state, "interface": interface}


def drain(state, pending=0, done=0, record_pending=0, target=0, count=0):
    return (state | pending << 2 | pending << 3 | done << 4 | record_pending << 5
            | target << 6 | count << 8)


def lock(bench, interface=CONTEXT, target=LOCKED):
    """Start a transition with a zero count and return the cycle it completes in."""
    start = bench.send(transition(interface, target))
    bench.next_cycle = start + 10
    return start + 8


# REQUEST PATH

def test_passing_request_leaves_nine_cycles_later_with_context():
    bench = Bench()
    open_port(bench)
    load_pair(bench)
    packet = request(REQUESTER, STREAM, address=0x12345678, data=PAYLOAD)
    arrival = bench.send(packet)
    bench.run(arrival + 20)

    assert bench.forwarded() == {arrival + 9: CONTEXT << 656 | packet}
    assert bench.credit_out() == {11: 1, 12: 1, 13: 1}
    assert bench.records() == []


def test_miss_is_rejected_with_record_and_credit():
    bench = Bench()
    open_port(bench)
    arrival = bench.send(request(REQUESTER, STREAM))
    bench.run(arrival + 20)

    assert bench.forwarded() == {}
    outputs = bench.outputs
    assert not outputs[arrival + 9].status_valid
    assert outputs[arrival + 10].status_valid
    assert outputs[arrival + 10].status_data == 0xA300_5678_A123_4000
    assert bench.records() == [(arrival + 10, rejection(3))]
    assert bench.credit_out() == {11: 1, arrival + 11: 1}


def test_port_closed_after_reset_rejects_with_found_context():
    bench = Bench()
    load_pair(bench)
    arrival = bench.send(request(REQUESTER, STREAM))
    bench.run(arrival + 12)

    assert bench.records() == [(arrival + 10, rejection(1, CONTEXT))]
    assert bench.credit_out()[arrival + 11] == 1


def test_write_then_request_in_next_cycle_sees_new_entry():
    bench = Bench()
    open_port(bench)
    bench.send(command(WRITE, CONTEXT_TABLE, index=CONTEXT, data=context_entry()))
    early = bench.send(request(REQUESTER, STREAM))
    index = hash_way(2, make_key(REQUESTER, STREAM))
    bench.send(command(WRITE, WAY_TABLE, 2, index, data=way_entry(REQUESTER, STREAM, CONTEXT)))
    late = bench.send(request(REQUESTER, STREAM))
    bench.run(late + 12)

    assert bench.records() == [(early + 10, rejection(3))]
    assert list(bench.forwarded()) == [late + 9]


def test_agreeing_hits_pass_and_disagreeing_hits_are_rejected():
    bench = Bench()
    open_port(bench)
    load_pair(bench, way=0)
    key = make_key(REQUESTER, STREAM)
    bench.send(command(WRITE, WAY_TABLE, 3, hash_way(3, key), data=way_entry(REQUESTER, STREAM, CONTEXT)))
    moved = bench.send(request(REQUESTER, STREAM))
    bench.send(command(WRITE, STASH_TABLE, index=47, data=way_entry(REQUESTER, STREAM, 9)))
    disagreeing = bench.send(request(REQUESTER, STREAM))
    bench.send(command(WRITE, CONTEXT_TABLE, index=9, data=context_entry(enable=False)))
    bench.send(command(WRITE, STASH_TABLE, index=47, data=0))
    bench.send(command(WRITE, WAY_TABLE, 0, hash_way(0, key), data=0))
    bench.send(command(WRITE, WAY_TABLE, 3, hash_way(3, key), data=way_entry(REQUESTER, STREAM, 9)))
    disabled = bench.send(request(REQUESTER, STREAM))
    bench.run(disabled + 12)

    assert list(bench.forwarded()) == [moved + 9]
    assert bench.records() == [(disagreeing + 10, rejection(4)), (disabled + 10, rejection(5, 9))]


def test_translated_request_needs_run_state_and_keyed_bound_stream():
    bench = Bench()
    open_port(bench)
    load_pair(bench, entry=context_entry(bound_stream=7, translate=True))
    bench.send(command(WRITE, STREAM_TABLE, index=7, data=stream_entry(1, CONTEXT)))
    unlocked = bench.send(request(REQUESTER, STREAM, translated=True, enc_stream=7))
    bench.next_cycle = unlocked + 8
    lock(bench, target=LOCKED)
    lock(bench, target=RUN)
    passing = bench.send(request(REQUESTER, STREAM, translated=True, enc_stream=7))
    wrong_stream = bench.send(request(REQUESTER, STREAM, translated=True, enc_stream=8))
    bench.send(command(WRITE, STREAM_TABLE, index=7, data=stream_entry(2, CONTEXT)))
    not_keyed = bench.send(request(REQUESTER, STREAM, translated=True, enc_stream=7))
    bench.run(not_keyed + 12)

    rejected = [(cycle, record["reason"]) for cycle, record in bench.records() if record["kind"] == "rejection"]
    assert rejected == [(unlocked + 10, 8), (wrong_stream + 10, 8), (not_keyed + 10, 8)]
    assert list(bench.forwarded()) == [passing + 9]


def test_range_boundaries():
    bench = Bench()
    open_port(bench)
    load_pair(bench, entry=context_entry(bound_stream=3))
    slots = {
        0: range_entry(0x1000, 0x10, read=True, write=False),
        1: range_entry(0x5000, 0, read=False, write=False),
        2: range_entry(0x8000, 0xFFFFF, read=False, write=False),
        15: range_entry(0xFF_FFFF_FFF0, 16, read=False, write=False),
    }
    for slot, entry in slots.items():
        bench.send(command(WRITE, RANGE_TABLE, slot, CONTEXT, data=entry))
    lock(bench)

    pages = {
        0xFFF: True, 0x1000: False, 0x100F: False, 0x1010: True,
        0x5000: True, 0x8000 + 0xFFFFE: False, 0x8000 + 0xFFFFF: True, 0x8000 + 0x100000: True,
        0xFF_FFFF_FFEF: True, 0xFF_FFFF_FFF0: False, 0xFF_FFFF_FFFF: False, 0x0: True,
    }
    arrivals = {}
    for page, passes in pages.items():
        arrivals[bench.send(request(REQUESTER, STREAM, page_address(page), enc_stream=3))] = passes
    trusted_read = bench.send(request(REQUESTER, STREAM, page_address(0x1000), enc_stream=3, trusted=True))
    trusted_write = bench.send(request(REQUESTER, STREAM, page_address(0x1000), write=True,
                                       enc_stream=3, trusted=True))
    unbound = bench.send(request(REQUESTER, STREAM, page_address(0x1000), enc_stream=4, trusted=True))
    bench.run(unbound + 12)

    rejected = {cycle - 10 for cycle, record in bench.records()
                if record["kind"] == "rejection" and record["reason"] == 9}
    assert rejected == {arrival for arrival, passes in arrivals.items() if not passes} | {trusted_write, unbound}
    assert set(bench.forwarded()) == {arrival + 9 for arrival, passes in arrivals.items() if passes} | {trusted_read + 9}


def test_range_rule_applies_only_when_locked_or_run():
    bench = Bench()
    open_port(bench)
    load_pair(bench)
    bench.send(command(WRITE, RANGE_TABLE, 4, CONTEXT, data=range_entry(0x40, 1, read=False, write=False)))
    arrival = bench.send(request(REQUESTER, STREAM, page_address(0x40)))
    bench.run(arrival + 12)

    assert list(bench.forwarded()) == [arrival + 9]


def test_overflow_at_count_1023():
    bench = Bench()
    open_port(bench)
    load_pair(bench)
    first = bench.next_cycle
    for _ in range(1023):
        bench.send(request(REQUESTER, STREAM, non_posted=True))
    extra = bench.send(request(REQUESTER, STREAM, non_posted=True))
    posted = bench.send(request(REQUESTER, STREAM))
    bench.send(read(DRAIN_TABLE, CONTEXT))
    bench.run(bench.next_cycle + 12)

    assert len(bench.forwarded()) == 1024
    assert first + 9 in bench.forwarded() and posted + 9 in bench.forwarded()
    assert [record for _, record in bench.records()] == [
        rejection(10, CONTEXT), response(drain(UNLOCKED, count=1023))]
    assert extra + 10 == bench.records()[0][0]


# LOCK STATE AND DRAIN

def test_transition_with_zero_count_completes_at_p_plus_8():
    bench = Bench()
    open_port(bench)
    load_pair(bench)
    start = bench.send(transition(CONTEXT, LOCKED))
    bench.send(read(DRAIN_TABLE, CONTEXT))
    before = bench.send(read(DRAIN_TABLE, CONTEXT))
    after = bench.send(read(DRAIN_TABLE, CONTEXT))
    state = bench.send(read(CONTEXT_TABLE, CONTEXT))
    bench.run(start + 20)

    assert before + 6 == start + 8 and after + 6 == start + 9
    assert bench.records() == [
        (start + 10, answer(TRANSITION, True, LOCKED, CONTEXT)),
        (start + 11, response(drain(UNLOCKED, pending=1, target=LOCKED))),
        (start + 12, completion(LOCKED)),
        (start + 13, response(drain(UNLOCKED, pending=1, target=LOCKED))),
        (start + 14, response(drain(LOCKED, done=1, record_pending=1, target=LOCKED))),
        (state + 11, response(context_entry() | LOCKED)),
    ]


def test_in_flight_requests_are_purged_and_new_ones_rejected():
    bench = Bench()
    open_port(bench)
    load_pair(bench)
    start = 20
    for offset in (-6, -5, -4, -3, 3):
        bench.send(request(REQUESTER, STREAM), start + offset)
    bench.send(transition(CONTEXT, LOCKED), start)
    bench.run(start + 20)

    assert list(bench.forwarded()) == [start - 6 + 9, start + 3 + 9]
    rejected = {cycle - 10 - start: record["reason"] for cycle, record in bench.records()
                if record["kind"] == "rejection"}
    assert rejected == {-5: 12, -4: 12, -3: 6}


def test_request_just_after_completion_sees_new_state():
    bench = Bench()
    open_port(bench)
    load_pair(bench, entry=context_entry(bound_stream=1))
    bench.send(command(WRITE, RANGE_TABLE, 0, CONTEXT, data=range_entry(0x77, 1, write=False)))
    untrusted = request(REQUESTER, STREAM, page_address(0x77), enc_stream=1)
    start = 40
    bench.send(untrusted, start - 10)
    bench.send(transition(CONTEXT, LOCKED), start)
    bench.send(untrusted, start + 2)
    bench.send(untrusted, start + 3)
    bench.send(request(REQUESTER, STREAM, page_address(0x77), enc_stream=1, trusted=True), start + 4)
    bench.run(start + 20)

    assert list(bench.forwarded()) == [start - 1, start + 13]
    rejected = [(cycle - 10 - start, record["reason"]) for cycle, record in bench.records()
                if record["kind"] == "rejection"]
    assert rejected == [(2, 6), (3, 9)]


def test_completion_waits_for_retire():
    bench = Bench()
    open_port(bench)
    load_pair(bench)
    counted = bench.send(request(REQUESTER, STREAM, non_posted=True))
    start = bench.send(transition(CONTEXT, LOCKED), counted + 6)
    retire = start + 30
    bench.retire(retire, CONTEXT)
    bench.send(read(DRAIN_TABLE, CONTEXT), retire - 6)
    bench.run(retire + 10)

    assert list(bench.forwarded()) == [counted + 9]
    assert bench.records() == [
        (start + 10, answer(TRANSITION, True, LOCKED, CONTEXT)),
        (retire + 4, response(drain(UNLOCKED, pending=1, target=LOCKED, count=1))),
        (retire + 5, completion(LOCKED)),
    ]


def test_back_to_back_transitions_second_refused_unless_error():
    bench = Bench()
    open_port(bench)
    first = bench.send(transition(CONTEXT, LOCKED))
    bench.send(transition(CONTEXT, RUN))
    bench.send(transition(CONTEXT, ERROR))
    bench.send(transition(CONTEXT, ERROR))
    bench.run(first + 20)

    assert bench.records() == [
        (first + 7, completion(ERROR)),
        (first + 10, answer(TRANSITION, True, LOCKED, CONTEXT)),
        (first + 11, answer(TRANSITION, False, RUN, CONTEXT)),
        (first + 12, answer(TRANSITION, True, ERROR, CONTEXT)),
        (first + 13, answer(TRANSITION, False, ERROR, CONTEXT)),
    ]


def test_error_wins_over_completion_in_same_cycle():
    bench = Bench()
    open_port(bench)
    start = bench.send(transition(CONTEXT, LOCKED))
    bench.send(transition(CONTEXT, ERROR), start + 6)
    bench.run(start + 25)

    assert bench.records() == [
        (start + 10, answer(TRANSITION, True, LOCKED, CONTEXT)),
        (start + 11, completion(ERROR)),
        (start + 16, answer(TRANSITION, True, ERROR, CONTEXT)),
    ]


def test_lost_retire_recovered_through_error_and_count_write():
    bench = Bench()
    open_port(bench)
    load_pair(bench)
    bench.send(request(REQUESTER, STREAM, non_posted=True))
    bench.send(transition(CONTEXT, LOCKED), 20)
    refused_move = bench.send(transition(CONTEXT, UNLOCKED), 40)
    bench.send(command(COUNT_WRITE, interface=CONTEXT, data=0), 41)
    error = bench.send(transition(CONTEXT, ERROR), 50)
    in_error = bench.send(request(REQUESTER, STREAM), 51)
    bench.send(command(COUNT_WRITE, interface=CONTEXT, data=0x400 | 2), 60)
    bench.send(read(DRAIN_TABLE, CONTEXT), 63)
    bench.send(command(COUNT_WRITE, interface=CONTEXT, data=0), 64)
    recover = bench.send(transition(CONTEXT, UNLOCKED), 70)
    bench.send(read(GLOBAL_TABLE, REFUSED_REGISTER), 90)
    bench.run(110)

    records = [record for _, record in bench.records()]
    assert records == [
        answer(TRANSITION, True, LOCKED, CONTEXT),
        answer(TRANSITION, False, UNLOCKED, CONTEXT),
        completion(ERROR),
        answer(TRANSITION, True, ERROR, CONTEXT),
        rejection(7, CONTEXT),
        response(drain(ERROR, done=1, target=ERROR, count=2)),
        answer(TRANSITION, True, UNLOCKED, CONTEXT),
        completion(UNLOCKED),
        response(1),
    ]
    assert refused_move + 10 == bench.records()[1][0]
    assert error + 5 == bench.records()[2][0] and in_error + 10 == bench.records()[4][0]
    assert recover + 11 == bench.records()[7][0]


# COUNTS AND RETIRES

def test_retire_on_zero_count_is_reported():
    bench = Bench()
    open_port(bench)
    load_pair(bench)
    bench.retire(10, 9)
    counted = bench.send(request(REQUESTER, STREAM, non_posted=True), 20)
    bench.retire(counted + 7, CONTEXT)
    bench.send(read(DRAIN_TABLE, CONTEXT), counted + 10)
    bench.retire(counted + 20, CONTEXT)
    bench.send(read(DRAIN_TABLE, CONTEXT), counted + 30)
    bench.send(read(GLOBAL_TABLE, RETIRE_ERRORS_REGISTER), counted + 31)
    bench.run(counted + 45)

    assert bench.records() == [
        (13, rejection(11, 9, requester=0, stream=0)),
        (counted + 10, rejection(11, CONTEXT, requester=0, stream=0)),
        (counted + 20, response(drain(UNLOCKED, count=1))),
        (counted + 40, response(drain(UNLOCKED, count=0))),
        (counted + 41, response(2)),
    ]


# STATUS QUEUE

def test_status_backpressure_keeps_responses():
    bench = Bench()
    open_port(bench)
    for requester in range(1, 21):
        bench.send(request(requester, STREAM))
    for _ in range(16):
        bench.send(read(GLOBAL_TABLE, LOST_RECORDS_REGISTER))
    bench.send(read(GLOBAL_TABLE, REFUSED_REGISTER))
    bench.stalled = set(range(60))
    late = bench.send(request(100, STREAM), 100)
    bench.run(late + 12)

    records = bench.records()
    assert [cycle for cycle, _ in records] == list(range(60, 87)) + [late + 10]
    assert [record for _, record in records] == (
        [rejection(3, requester=requester) for requester in range(1, 11)]
        + [response(9)] + [response(10)] * 15 + [response(0)]
        + [rejection(3, requester=100, lost=10)]
    )


def test_completion_takes_second_place_from_retire_record():
    bench = Bench()
    open_port(bench)
    start = bench.send(transition(CONTEXT, LOCKED))
    bench.retire(start + 8, 9)
    miss = bench.send(request(REQUESTER, STREAM), start + 20)
    bench.send(read(GLOBAL_TABLE, LOST_RECORDS_REGISTER))
    bench.send(read(GLOBAL_TABLE, RETIRE_ERRORS_REGISTER))
    bench.run(miss + 15)

    assert bench.records() == [
        (start + 10, answer(TRANSITION, True, LOCKED, CONTEXT)),
        (start + 11, completion(LOCKED)),
        (miss + 10, rejection(3, lost=1)),
        (miss + 11, response(1)),
        (miss + 12, response(1)),
    ]


def test_steady_rejections_do_not_hold_back_a_completion():
    bench = Bench()
    open_port(bench)
    for cycle in range(1, 400):
        if cycle != 50:
            bench.send(request(0x100D, cycle), cycle)
    bench.send(transition(3, LOCKED), 50)
    bench.stalled = set(range(30))
    bench.run(400)

    completions = [cycle for cycle, record in bench.records() if record == completion(LOCKED, 3)]
    assert len(completions) == 1
    assert completions[0] <= 50 + 8 + 20


def test_completion_under_grant_always_finds_an_entry():
    bench = stalled_completions()
    completions = [record for _, record in bench.records() if record["kind"] == "completion"]
    assert sorted(record["interface"] for record in completions) == list(range(20))


def test_completion_without_an_entry_is_caught(monkeypatch):
    # A grant up to 15 shared entries lets a completion arrive at a full share, which the model refuses.
    monkeypatch.setattr(tdi_model, "GRANT_LIMIT", 15)
    monkeypatch.setattr(tdi_model, "REJECT_LIMIT", 16)
    with pytest.raises(AssertionError, match="found no entry"):
        stalled_completions()


def stalled_completions():
    """Twenty interfaces complete while the agent takes nothing, beside rejections and zero retires."""
    bench = Bench()
    open_port(bench)
    for interface in range(20):
        bench.send(transition(interface, LOCKED), 2 + interface)
    for cycle in range(22, 120):
        bench.send(request(0x200, cycle), cycle)
        bench.retire(cycle, 100)
    bench.stalled = set(range(150))
    bench.run(260)
    return bench


# CREDITS

def test_credit_sum_above_255_is_carried():
    bench = Bench()
    open_port(bench)
    bench.credits = {5: 7, 20: 255, 21: 255}
    bench.send(request(1, STREAM), 12)
    bench.send(request(2, STREAM), 13)
    bench.stalled = set(range(100))
    bench.run(30)

    assert bench.credit_out() == {8: 7, 11: 1, 23: 255, 24: 255, 25: 2}


# CLEAR

def test_clear_rejects_next_255_slots_and_empties_tables():
    bench = Bench()
    open_port(bench)
    load_pair(bench)
    bench.send(command(WRITE, STASH_TABLE, index=0, data=way_entry(7, 7, CONTEXT)))
    start = bench.send(command(CLEAR), 20)
    bench.send(request(REQUESTER, STREAM), start + 1)
    bench.send(read(CONTEXT_TABLE, CONTEXT), start + 100)
    bench.send(command(WRITE, CONTEXT_TABLE, index=1, data=context_entry()), start + 101)
    bench.send(command(CLEAR), start + 102)
    bench.send(command(PORT, data=0), start + 103)
    bench.send(command(NOP), start + 104)
    bench.send(command(15), start + 105)
    bench.send(transition(CONTEXT, LOCKED), start + 106)
    bench.send(request(REQUESTER, STREAM), start + 255)
    bench.send(request(REQUESTER, STREAM), start + 256)
    bench.send(request(7, 7), start + 257)
    bench.send(read(CONTEXT_TABLE, CONTEXT), start + 258)
    bench.send(read(RANGE_TABLE, CONTEXT, select=15), start + 259)
    bench.send(read(GLOBAL_TABLE, REFUSED_REGISTER), start + 260)
    bench.run(start + 280)

    assert bench.records() == [
        (start + 11, rejection(2)),
        (start + 110, answer(READ, False)),
        (start + 116, answer(TRANSITION, False, LOCKED, CONTEXT)),
        (start + 265, rejection(2)),
        (start + 266, rejection(3)),
        (start + 267, rejection(3, requester=7, stream=7)),
        (start + 268, response(UNLOCKED)),
        (start + 269, response(0)),
        (start + 270, response(4)),
    ]


def test_refused_writes_are_counted():
    bench = Bench(range_slots=12)
    open_port(bench)
    for table, select, index in ((RANGE_TABLE, 12, 0), (RANGE_TABLE, 0, 128), (STASH_TABLE, 0, 48),
                                 (DRAIN_TABLE, 0, 0), (GLOBAL_TABLE, 0, 1), (7, 0, 0), (WAY_TABLE, 4, 0)):
        bench.send(command(WRITE, table, select, index, data=1))
    bench.send(command(WRITE, RANGE_TABLE, 11, 127, data=range_entry(1, 2, spare=True)))
    bench.send(command(COUNT_WRITE, interface=3))
    bench.send(read(RANGE_TABLE, 127, select=11))
    bench.send(read(RANGE_TABLE, 0, select=12))
    bench.send(read(GLOBAL_TABLE, REFUSED_REGISTER))
    bench.run(30)

    assert [record for _, record in bench.records()] == [
        response(range_entry(1, 2)), answer(READ, False), response(8)]


# RESET

def test_reset_exit_and_reset_in_mid_traffic():
    bench = Bench()
    open_port(bench)
    load_pair(bench)
    bench.send(request(REQUESTER, STREAM, non_posted=True), 3)
    bench.send(command(WRITE, STASH_TABLE, index=5, data=way_entry(7, 7, CONTEXT)), 4)
    bench.send(request(REQUESTER, STREAM), 5)
    bench.send(request(REQUESTER, STREAM), 8)
    bench.credits = {9: 5}
    bench.reset_cycles = set(range(10, 15))
    rise = 15
    bench.send(request(REQUESTER, STREAM), rise + 3)
    first = bench.send(request(REQUESTER, STREAM), rise + 4)
    bench.send(command(PORT, data=1))
    passing = bench.send(request(REQUESTER, STREAM))
    stash_miss = bench.send(request(7, 7))
    bench.retire(40, CONTEXT)
    bench.run(50)

    assert bench.forwarded() == {12: CONTEXT << 656 | request(REQUESTER, STREAM, non_posted=True),
                                 passing + 9: CONTEXT << 656 | request(REQUESTER, STREAM)}
    assert all(not out.status_valid and not out.credit_out and not out.req_out_valid
               for out in bench.outputs[13:rise + 5])
    assert bench.records() == [
        (first + 10, rejection(1, CONTEXT)),
        (stash_miss + 10, rejection(3, requester=7, stream=7)),
        (43, rejection(11, CONTEXT, requester=0, stream=0)),
    ]
    assert bench.credit_out() == {11: 1, 12: 6, first + 11: 1, first + 12: 1, stash_miss + 11: 1}


# PLACEMENT AND STASH SIZING

def test_linear_masks_are_independent():
    rows = [mask for way in M for mask in way]
    rank = 0
    for bit in range(36):
        pivot = next((row for row in rows if row >> bit & 1), None)
        if pivot is None:
            continue
        rows = [row ^ pivot if row >> bit & 1 else row for row in rows if row is not pivot]
        rank += 1
    assert rank == 32


def test_stash_sizing_all_sets_fit():
    used = stash_sizing.run(sets=100)
    assert None not in used
    assert max(used) <= STASH_DEPTH


def test_stash_sizing_ranges_of_consecutive_ids_fit():
    used = stash_sizing.run(sets=40, shape="ranges")
    assert None not in used
    assert max(used) <= STASH_DEPTH


CONSECUTIVE_SETS = {
    "requesters 0x0000 to 0x03ff, stream 0": [(requester, 0) for requester in range(0x400)],
    "requesters 0x0100 to 0x01ff, streams 0 to 3": [
        (requester, stream) for requester in range(0x100, 0x200) for stream in range(4)],
    "requesters 0x0000 to 0x003f, streams 0 to 15": [
        (requester, stream) for requester in range(0x40) for stream in range(16)],
    "requesters 0x0800 to 0x087f, streams 0x100 to 0x107": [
        (requester, stream) for requester in range(0x800, 0x880) for stream in range(0x100, 0x108)],
    "requesters 0x4967 and 0x4968, streams 0xb5f03 to 0xb6102": [
        (requester, stream) for requester in (0x4967, 0x4968) for stream in range(0xB5F03, 0xB6103)],
    "requesters 0xe0e6 to 0xe0e9, streams 0x9df79 to 0x9e078": [
        (requester, stream) for requester in range(0xE0E6, 0xE0EA) for stream in range(0x9DF79, 0x9E079)],
}


@pytest.mark.parametrize("name", CONSECUTIVE_SETS)
def test_consecutive_ids_are_placed(name):
    placement.place(CONSECUTIVE_SETS[name])


def test_linear_part_alone_overflows_on_consecutive_ids(monkeypatch):
    # Without the product terms the hashes are linear, and this set leaves 256 pairs for the stash.
    def linear_only(way, key):
        return sum(hashes.parity(key & M[way][bit]) << bit for bit in range(8))

    monkeypatch.setattr(placement, "way_indices", lambda requester, stream: tuple(
        linear_only(way, make_key(requester, stream)) for way in range(4)))
    with pytest.raises(placement.StashOverflow):
        placement.place(CONSECUTIVE_SETS["requesters 0x0100 to 0x01ff, streams 0 to 3"])


def test_full_table_with_stash_entries_hits():
    generator = random.Random(7)
    keys = set()
    while len(keys) < 1024:
        keys.add((generator.getrandbits(16), generator.getrandbits(20)))
    placement = place(keys)
    contexts = {key: number % 128 for number, key in enumerate(sorted(keys))}

    bench = Bench()
    open_port(bench)
    for context in range(128):
        bench.send(command(WRITE, CONTEXT_TABLE, index=context, data=context_entry()))
    for key, slot in placement.items():
        bench.send(command(WRITE, slot.table, slot.select, slot.index, data=way_entry(*key, contexts[key])))
    stashed = [key for key, slot in placement.items() if slot.table == STASH]
    arrivals = {bench.send(request(*key)): key for key in sorted(keys)}
    bench.run(bench.next_cycle + 12)

    assert stashed
    forwarded = bench.forwarded()
    assert bench.records() == []
    assert {forwarded[cycle + 9] >> 656 for cycle in arrivals} == set(range(128))
    for cycle, key in arrivals.items():
        assert forwarded[cycle + 9] >> 656 == contexts[key]
