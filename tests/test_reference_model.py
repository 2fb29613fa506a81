# Skagway-PE reference model tests

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from skagway_pe_ref import (  # noqa: E402
    COMMAND_DIR_PARITY, COMMAND_ERROR, COMMAND_PARITY, COMMAND_REQUEST, COMMAND_RESET,
    COMMAND_SET_FULL, FW_DONE, GRANT_E, GRANT_M, GRANT_S, INVALIDATE, IO_READ, READ_EXCL,
    READ_IO, READ_SHARED, REGISTER_DIRECTORY_PARITY_COUNT, REGISTER_DROPPED_REPLY_COUNT,
    REGISTER_ERROR_STATUS, REGISTER_ID, REGISTER_NO_WINDOW_COUNT, REGISTER_REQUEST_PARITY_COUNT,
    REGISTER_STATUS, REPLY_ACK, REPLY_DIR_WRITE, REPLY_DONE, REPLY_EVICT, REPLY_REPLAY, REPLY_SYNC,
    SNOOP_INV, SNOOP_SHARED, STATE_E, STATE_I, STATE_M, STATE_S, STATES, UPGRADE, WRITEBACK,
    DECODED_LANES, Acknowledgment, DirectoryEntry, Message, Reply, SkagwayPE, bank_of, bits,
    lane_parity_ok, load_scenario, make_request, run_scenario, set_of, tag_of)

CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))
MESSAGE_TYPES = {"GRANT_S": 1, "GRANT_E": 2, "GRANT_M": 3, "SNOOP_SHARED": 4, "SNOOP_INV": 5,
                 "INVALIDATE": 6, "IO_READ": 7, "IO_WRITE": 8, "FW_DONE": 9}
COMMAND_TYPES = {"REQUEST": 1, "ERROR": 2, "PARITY": 3, "DIR_PARITY": 4, "SET_FULL": 5, "RESET": 6}
FIRMWARE_REGION = 0x4000_0000
FIRMWARE_MASK = 0xC000_0000


def address(bank, set_index, tag):
    return tag << 19 | set_index << 11 | bank << 9


def block(bank, set_index, tag):
    return address(bank, set_index, tag) >> 6


def window_control(index):
    return 0x110 + 0x20 * index


def ready_model(window_class="local", **options):
    model = SkagwayPE(**options)
    model.run_until_ready()
    if window_class is not None:
        model.program_window(0, 0, 0, window_class)
    model.sync_firmware()
    model.run(4)
    return model


def split_model(**options):
    model = ready_model(None, **options)
    model.program_window(0, FIRMWARE_REGION, FIRMWARE_MASK, "firmware")
    model.program_window(1, 0, 0, "local")
    model.run(4)
    return model


def send(model, word, lag=0, sn_ready=True):
    return model.step(word if model.may_present(lag) else None, sn_ready=sn_ready)


def offer(model, word, sn_ready=True, limit=400, lag=0):
    for _ in range(limit):
        if send(model, word, lag, sn_ready):
            return model.edge
    raise AssertionError("request never sampled")


def response(model, sampled):
    found = [item for item in model.responses if item.edge == sampled + 4]
    assert len(found) == 1, f"no single response for the request sampled at {sampled}"
    return found[0]


def decision(model, sampled):
    found = [item for item in model.decisions if item["sampled"] == sampled and "tid" in item]
    assert len(found) == 1
    return found[0]


def messages_after(model, edge):
    return [message for message in model.messages if message.edge > edge]


def commands_after(model, edge):
    return [command for command in model.commands if command.edge > edge]


def fill_with_firmware_entries(model, count, tid_base=0x100):
    for index in range(count):
        sampled = offer(model, make_request(READ_SHARED, FIRMWARE_REGION | index << 12, 1,
                                            tid_base + index))
        model.run(4)
        assert not response(model, sampled).retry


# Scenario files

def matches(actual, expected, names):
    for key, value in expected.items():
        if key in ("min_cycle",):
            continue
        if key == "type":
            key, value = "kind", names[value]
        if key == "address":
            value = int(value, 0) >> 6
            key = "block"
        if key == "class":
            key = "window_class"
        if key == "victim_state":
            value = STATES[value]
        if getattr(actual, key) != value:
            return False
    return True


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_scenario_file(path):
    scenario = load_scenario(path)
    model = run_scenario(scenario)
    start = model.scenario_start
    expect = scenario["expect"]

    for expected in expect.get("responses", []):
        found = [item for item in model.responses if item.tid == expected["tid"] and item.edge > start]
        assert len(found) == 1, f"response for tid {expected['tid']}"
        assert found[0].retry == expected["retry"]
        assert found[0].edge - start - 1 == expected["cycle"]
        assert found[0].source == expected.get("source", found[0].source)

    messages = messages_after(model, start)
    if "messages" in expect:
        assert len(messages) == len(expect["messages"]), [m.name for m in messages]
        for actual, expected in zip(messages, expect["messages"]):
            assert matches(actual, expected, MESSAGE_TYPES), (actual, expected)
            assert actual.edge - start - 1 >= expected.get("min_cycle", 0)

    if "commands" in expect:
        commands = commands_after(model, start)
        assert len(commands) == len(expect["commands"])
        for actual, expected in zip(commands, expect["commands"]):
            assert matches(actual, expected, COMMAND_TYPES), (actual, expected)

    for expected in expect.get("decisions", []):
        found = [item for item in model.decisions if item.get("tid") == expected["tid"]]
        assert found and found[-1]["reason"] == expected["reason"]

    for expected in expect.get("directory", []):
        target = int(expected["address"], 0) >> 6
        entry = model.directory_entry(bank_of(target), set_of(target), expected["way"])
        assert entry.tag == tag_of(target)
        assert entry.state == STATES[expected["state"]]
        assert entry.sharers == sum(1 << node for node in expected["sharers"])

    if "command_free" in expect:
        assert model.command_free == expect["command_free"]
    live = sum(entry is not None for entry in model.pat)
    assert live == expect.get("live_entries", 0)
    assert model.violations == []


# Windows and classes

def test_window_first_match_wins():
    model = split_model()
    first = offer(model, make_request(READ_SHARED, FIRMWARE_REGION | 0x1000, 2, 1))
    second = offer(model, make_request(READ_SHARED, 0x8000_1000, 2, 2))
    model.run(8)
    assert not response(model, first).retry and not response(model, second).retry
    assert [command.kind for command in commands_after(model, first)] == [COMMAND_REQUEST]
    assert [message.kind for message in messages_after(model, first)] == [GRANT_E]

    model = ready_model(None)
    model.program_window(0, 0, 0, "local")
    model.program_window(1, FIRMWARE_REGION, FIRMWARE_MASK, "firmware")
    model.run(4)
    sampled = offer(model, make_request(READ_SHARED, FIRMWARE_REGION | 0x1000, 2, 1))
    model.run(8)
    assert commands_after(model, sampled) == []
    assert [message.kind for message in messages_after(model, sampled)] == [GRANT_E]


def test_window_enable_and_mask():
    model = ready_model(None)
    model.program_window(0, 0, 0, "firmware", enabled=False)
    model.program_window(1, 0x1_0000_0000, 0xF_0000_0000, "remote")
    model.program_window(2, 0, 0, "local")
    model.run(4)
    inside = offer(model, make_request(READ_SHARED, 0x1_2345_6000, 3, 1))
    outside = offer(model, make_request(READ_SHARED, 0x2_2345_6000, 3, 2))
    model.run(8)
    classes = [message.window_class for message in messages_after(model, inside)]
    assert classes == [1, 0]
    assert commands_after(model, inside) == []
    assert not response(model, outside).retry


def test_no_window_is_an_error_command():
    model = ready_model(None)
    sampled = offer(model, make_request(READ_EXCL, 0x5000, 7, 0x33))
    writeback = offer(model, make_request(WRITEBACK, 0x9000, 7, 0x34))
    model.run(8)
    commands = commands_after(model, sampled - 1)
    assert [command.kind for command in commands] == [COMMAND_ERROR, COMMAND_ERROR]
    assert commands[0].has_entry and commands[0].entry == 0 and commands[0].tid == 0x33
    assert not commands[1].has_entry and commands[1].entry == 63
    assert model.apb_read(REGISTER_NO_WINDOW_COUNT) == (2, False)
    assert model.apb_read(REGISTER_ERROR_STATUS)[0] == 1 << 2
    assert not response(model, writeback).retry


@pytest.mark.parametrize("opcode", [0x00, 0x07, 0x3F])
def test_unknown_opcode_is_an_error(opcode):
    model = ready_model()
    sampled = offer(model, make_request(opcode, 0x7000, 4, 9))
    model.run(8)
    commands = commands_after(model, sampled)
    assert [command.kind for command in commands] == [COMMAND_ERROR]
    assert commands[0].opcode == opcode and commands[0].has_entry
    assert messages_after(model, sampled) == []


def test_io_opcode_outside_io_window_is_an_error():
    model = ready_model("remote")
    sampled = offer(model, make_request(READ_IO, 0x7000, 4, 9))
    model.run(8)
    assert [command.kind for command in commands_after(model, sampled)] == [COMMAND_ERROR]
    assert commands_after(model, sampled)[0].window_class == 1


def test_firmware_only_window_sends_every_opcode_to_firmware():
    model = ready_model("firmware")
    edges = [offer(model, make_request(opcode, 0x1000 * (index + 1), 2, index))
             for index, opcode in enumerate([READ_SHARED, READ_EXCL, UPGRADE, READ_IO, WRITEBACK])]
    model.run(8)
    commands = commands_after(model, edges[0] - 1)
    assert [command.kind for command in commands] == [COMMAND_REQUEST] * 5
    assert [command.has_entry for command in commands] == [True, True, True, True, False]
    assert all(command.window_class == 3 for command in commands)
    assert messages_after(model, edges[0]) == []


def test_window_write_takes_effect_two_cycles_later():
    model = ready_model(None)
    write_edge = model.edge + 1
    model.program_window(0, 0, 0, "local")
    edges = [offer(model, make_request(READ_SHARED, 0x10000 * (index + 1), 2, index))
             for index in range(4)]
    model.run(8)
    assert edges == [write_edge, write_edge + 1, write_edge + 2, write_edge + 3]
    reasons = [decision(model, edge)["reason"] for edge in edges]
    assert reasons == ["error", "error", "fast", "fast"]
    assert [decision(model, edge)["order_free"] for edge in edges] == [True, True, False, False]


# Lane parity

def test_parity_bits_follow_the_lane_definition():
    lanes = ((23, 0), (47, 24), (71, 48), (91, 72))
    for seed in range(40):
        word = make_request(seed % 7, seed * 0x9E3779B97F4A7C15 & (1 << 48) - 1, seed % 32,
                            seed * 977 & 0xFFFF, seed * 31337 & 0x1FFFF)
        for lane, (high, low) in enumerate(lanes):
            assert bin(bits(word, high, low)).count("1") + bits(word, 92 + lane, 92 + lane) & 1 == 0


@pytest.mark.parametrize("lane", [0, 1, 2, 3])
def test_lane_parity_error_goes_to_firmware_raw(lane):
    model = ready_model()
    word = make_request(READ_EXCL, address(1, 4, 5), 6, 0x4321, 0x1ABCD, bad_lanes=(lane,))
    sampled = offer(model, word)
    model.run(8)
    assert not response(model, sampled).retry
    commands = commands_after(model, sampled)
    assert [command.kind for command in commands] == [COMMAND_PARITY]
    assert commands[0].raw == word and not commands[0].has_entry and commands[0].entry == 63
    assert bits(commands[0].word, 113, 18) == word
    assert messages_after(model, sampled) == []
    assert model.find_block(block(1, 4, 5)) == (None, None)
    assert model.apb_read(REGISTER_REQUEST_PARITY_COUNT) == (1, False)
    assert model.apb_read(REGISTER_ERROR_STATUS)[0] == 1
    assert bits(model.apb_read(REGISTER_STATUS)[0], 6, 1) == 32


# Reply slot

def test_reply_slot_is_edge_n_plus_4_in_request_order():
    model = ready_model()
    model.preload_directory(0, 10, 0, 1, STATE_M, 1 << 6)
    words = [make_request(READ_SHARED, address(index % 4, 10, 1), 20 + index, 0x1000 + index)
             for index in range(4)]
    words.append(make_request(READ_SHARED, address(0, 10, 1), 9, 0x2000))
    edges = [offer(model, word) for word in words]
    model.run(8)
    assert edges == list(range(edges[0], edges[0] + 5))
    replies = [response(model, edge) for edge in edges]
    assert [(reply.source, reply.tid) for reply in replies] == \
        [(20, 0x1000), (21, 0x1001), (22, 0x1002), (23, 0x1003), (9, 0x2000)]
    assert [reply.retry for reply in replies] == [False, False, False, False, True]
    assert len({reply.edge for reply in model.responses}) == len(model.responses)


def test_spread_requests_are_all_accepted():
    model = ready_model()
    first = model.edge + 1
    for index in range(1000):
        assert model.rq_ready
        assert model.step(make_request(READ_EXCL, address(index % 4, index // 4 % 256,
                                                          1 + index // 1024), 2, index))
    model.run(10)
    replies = [item for item in model.responses if item.edge > first]
    assert len(replies) == 1000 and not any(reply.retry for reply in replies)
    assert model.violations == []


# Accept or retry

def test_same_block_is_retried_until_the_entry_retires():
    model = ready_model()
    target = address(0, 3, 2)
    model.preload_directory(0, 3, 0, 2, STATE_M, 1 << 6)
    first = offer(model, make_request(READ_EXCL, target, 3, 1))
    model.run(6)
    again = offer(model, make_request(READ_SHARED, target, 4, 2))
    model.run(6)
    assert not response(model, first).retry
    assert response(model, again).retry and decision(model, again)["reason"] == "S1"
    model.acknowledge(0, 6, data=True)
    model.run(6)
    assert model.pat[0] is None
    last = offer(model, make_request(READ_SHARED, target, 4, 3))
    model.run(6)
    assert not response(model, last).retry


def test_request_behind_a_retried_request_is_not_retried_by_it():
    model = ready_model()
    target = address(2, 8, 3)
    model.preload_directory(2, 8, 0, 3, STATE_M, 1 << 6)
    model.firmware_reply(Reply(REPLY_EVICT, block=block(3, 3, 3)))
    first = offer(model, make_request(READ_SHARED, target, 1, 1))
    second = offer(model, make_request(READ_SHARED, target, 2, 2))
    third = offer(model, make_request(READ_SHARED, target, 3, 3))
    model.run(8)
    assert decision(model, first)["reason"] == "S2"
    assert not response(model, second).retry
    assert decision(model, third)["reason"] == "S1"


def test_writeback_is_accepted_under_every_retry_condition():
    model = split_model()
    model.preload_directory(1, 1, 0, 1, STATE_M, 1 << 9)
    model.preload_directory(2, 2, 0, 2, STATE_M, 1 << 9)
    offer(model, make_request(READ_SHARED, address(1, 1, 1), 2, 0x500))
    fill_with_firmware_entries(model, 29)
    for index in range(21):
        offer(model, make_request(WRITEBACK, FIRMWARE_REGION | 0x100000 | index << 12, 1, index))
    model.run(6)
    assert model.command_free == 14
    assert bits(model.apb_read(REGISTER_STATUS)[0], 6, 1) == 2
    read = offer(model, make_request(READ_SHARED, address(1, 1, 1), 3, 0x600))
    writebacks = [make_request(WRITEBACK, address(1, 1, 1), 7, 0x601),
                  make_request(WRITEBACK, FIRMWARE_REGION | 0x300000, 2, 0x602),
                  make_request(WRITEBACK, address(2, 2, 2), 9, 0x603)]
    edges = [offer(model, word) for word in writebacks]
    model.run(8)
    assert decision(model, read)["reason"] == "S1"
    assert [decision(model, edge)["reason"] for edge in edges] == ["busy", "request", "written_back"]
    assert all(not response(model, edge).retry for edge in edges)
    assert model.violations == []


def test_pat_reserve_keeps_two_entries_for_firmware(pat_depth=32):
    model = split_model(pat_depth=pat_depth)
    fill_with_firmware_entries(model, pat_depth - 2)
    assert bits(model.apb_read(REGISTER_STATUS)[0], 6, 1) == 2
    retried = offer(model, make_request(READ_SHARED, address(1, 1, 1), 2, 1))
    writeback = offer(model, make_request(WRITEBACK, address(1, 1, 2), 2, 2))
    model.run(6)
    assert decision(model, retried)["reason"] == "S5"
    assert not response(model, writeback).retry
    model.preload_directory(2, 2, 0, 2, STATE_E, 1 << 4)
    model.firmware_reply(Reply(REPLY_EVICT, block=block(2, 2, 2)))
    model.run(10)
    assert [message.kind for message in messages_after(model, writeback)] == [SNOOP_INV]
    assert bits(model.apb_read(REGISTER_STATUS)[0], 6, 1) == 1


@pytest.mark.parametrize("depth", [24, 48])
def test_pat_reserve_at_other_depths(depth):
    test_pat_reserve_keeps_two_entries_for_firmware(depth)


def test_command_queue_thresholds():
    model = split_model()
    for index in range(49):
        offer(model, make_request(WRITEBACK, FIRMWARE_REGION | index << 12, 1, index))
    model.run(6)
    assert model.command_free == 15
    firmware = offer(model, make_request(READ_SHARED, FIRMWARE_REGION | 0x80000, 2, 0x100))
    fast = offer(model, make_request(READ_SHARED, address(0, 1, 1), 2, 0x101))
    parity = offer(model, make_request(READ_SHARED, address(0, 1, 2), 2, 0x102, bad_lanes=(1,)))
    full_set = address(3, 3, 9)
    for way in range(4):
        model.preload_directory(3, 3, way, 20 + way, STATE_S, 1 << 5)
    set_full = offer(model, make_request(READ_SHARED, full_set, 2, 0x103))
    model.run(6)
    assert [decision(model, edge)["reason"] for edge in (firmware, fast, parity, set_full)] == \
        ["S6", "fast", "S6", "S6"]
    for index in range(7):
        offer(model, make_request(WRITEBACK, FIRMWARE_REGION | 0x100000 | index << 12, 1, index))
    model.run(6)
    assert model.command_free == 8 and model.rq_ready
    offer(model, make_request(WRITEBACK, FIRMWARE_REGION | 0x200000, 1, 0x200))
    model.run(6)
    assert model.command_free == 7 and not model.rq_ready
    assert model.apb_read(REGISTER_STATUS)[0] >> 8 & 0x7F == 7
    model.firmware_reply(Reply(REPLY_ACK, ack=model.commands[-1].sequence))
    model.run(2)
    assert model.command_free == 64 and model.rq_ready


def fill_update_queue(model, bank, count):
    # The ready rule keeps ring traffic below this depth, so the queue is filled directly.
    for _ in range(count):
        model._issue_update(bank, 200, 0, DirectoryEntry())
    model.step()


def test_bank_port_goes_to_updates_below_three_free():
    model = ready_model()
    model.run(4)
    fill_update_queue(model, 0, 7)
    assert model.update_queue_used(0) == 7 and not model.rq_ready
    writeback = offer(model, make_request(WRITEBACK, address(0, 3, 3), 5, 1), lag=3)
    lost = offer(model, make_request(READ_SHARED, address(0, 4, 4), 5, 2), lag=3)
    other = offer(model, make_request(READ_SHARED, address(1, 4, 4), 5, 3), lag=3)
    model.run(8)
    assert decision(model, writeback)["queue_used"] == 6
    assert not decision(model, writeback)["lost_port"]
    assert decision(model, lost)["reason"] == "S4" and response(model, lost).retry
    assert decision(model, other)["reason"] == "fast"
    model.run(10)
    assert model.update_queue_used(0) == 0 and model.violations == []


def test_ring_traffic_keeps_eight_updates_or_fewer_per_bank():
    model = ready_model()
    for index in range(300):
        opcode = WRITEBACK if index % 3 == 0 else READ_EXCL
        if index % 3 == 0:
            model.preload_directory(0, index % 256, 1, 7, STATE_M, 1 << 4)
            word = make_request(WRITEBACK, address(0, index % 256, 7), 4, index)
        else:
            word = make_request(opcode, address(0, index % 256, 1 + index // 256), 2, index)
        send(model, word, lag=3)
    model.run(10)
    assert model.largest_update_queue <= 8 and model.violations == []
    assert all(not item["lost_port"] for item in model.decisions if item["reason"] == "written_back")
    assert not any(item["reason"] == "credit_guard" for item in model.decisions)


def test_rq_ready_falls_at_five_per_bank():
    model = ready_model()
    low = 0
    for index in range(40):
        used = model.update_queue_used(0)
        in_flight = sum(1 for offset in range(4)
                        if (slot := model.slots.get(model.edge - offset)) and slot.request
                        and bank_of(slot.request.block) == 0)
        assert model.rq_ready == (used + in_flight < 5)
        low += not model.rq_ready
        send(model, make_request(READ_EXCL, address(0, index, 1), 2, index))
    assert low > 0


def test_firmware_action_displaces_a_request_and_waits_for_writebacks():
    model = ready_model()
    model.firmware_reply(Reply(REPLY_EVICT, block=block(3, 9, 9)))
    displaced = offer(model, make_request(READ_SHARED, address(1, 2, 3), 4, 1))
    model.run(6)
    assert decision(model, displaced)["reason"] == "S2"
    assert response(model, displaced).retry

    model.firmware_reply(Reply(REPLY_EVICT, block=block(3, 9, 9)))
    sampled = []
    start = model.edge
    for index in range(8):
        if send(model, make_request(WRITEBACK, address(2, index, 5), 4, index)):
            sampled.append(model.edge)
    model.run(6)
    assert sampled == [start + 1, start + 2, start + 3, start + 4, start + 6, start + 7, start + 8]
    action = [item for item in model.decisions if item.get("action") == REPLY_EVICT][-1]
    assert action["sampled"] == start + 5
    assert all(not response(model, edge).retry for edge in sampled)


def test_one_firmware_action_in_d1_to_x3():
    model = ready_model()
    for index in range(3):
        model.firmware_reply(Reply(REPLY_EVICT, block=block(index, 1, 1)))
    model.run(20)
    slots = [item["sampled"] for item in model.decisions if item.get("action") == REPLY_EVICT]
    assert len(slots) == 3
    assert all(later - earlier >= 3 for earlier, later in zip(slots, slots[1:]))


# Directory

def test_bank_way_choice():
    model = ready_model()
    model.preload_directory(0, 7, 0, 100, STATE_S, 1 << 1)
    model.preload_directory(0, 7, 2, 102, STATE_S, 1 << 1)
    miss = offer(model, make_request(READ_SHARED, address(0, 7, 5), 3, 1))
    hit = offer(model, make_request(READ_SHARED, address(0, 7, 102), 3, 2))
    model.run(8)
    assert model.find_block(block(0, 7, 5))[0] == 1
    assert model.directory_entry(0, 7, 2).sharers == 1 << 1 | 1 << 3
    assert not response(model, miss).retry and not response(model, hit).retry

    model.preload_directory(0, 7, 3, 103, STATE_S, 1 << 1)
    expected = []
    for tag in (0x1ABCDEF4, 0x1ABCDEF5, 0x1ABCDEF6, 0x1ABCDEF7):
        offer(model, make_request(READ_SHARED, address(0, 7, tag), 3, tag & 0xFFFF))
        expected.append(tag & 3)
    model.run(8)
    commands = [command for command in model.commands if command.kind == COMMAND_SET_FULL]
    assert [command.victim_way for command in commands] == expected
    victim = model.directory_entry(0, 7, 1)
    assert commands[1].victim_tag == victim.tag and commands[1].victim_state == STATE_E


def test_set_full_command_fields():
    model = ready_model("remote")
    tags = [0x1F00_0001 + way for way in range(4)]
    states = [STATE_S, STATE_E, STATE_M, STATE_S]
    for way in range(4):
        model.preload_directory(2, 0xA5, way, tags[way], states[way], 1 << 11)
    word = make_request(READ_EXCL, address(2, 0xA5, 0x0123_4566), 17, 0xCAFE)
    sampled = offer(model, word)
    model.run(6)
    command = commands_after(model, sampled)[0]
    value = command.word
    assert bits(value, 3, 0) == 5 and bits(value, 10, 4) == command.sequence
    assert bits(value, 16, 11) == 0 and bits(value, 17, 17) == 1
    assert bits(value, 59, 18) == block(2, 0xA5, 0x0123_4566)
    assert bits(value, 65, 60) == READ_EXCL and bits(value, 70, 66) == 17
    assert bits(value, 86, 71) == 0xCAFE and bits(value, 88, 87) == 1
    assert bits(value, 113, 89) == tags[2] & 0x1FFFFFF and bits(value, 117, 114) == tags[2] >> 25
    assert bits(value, 119, 118) == STATE_M and bits(value, 121, 120) == 2
    assert bits(value, 127, 122) == 0


def test_directory_clear_after_reset():
    model = SkagwayPE()
    for _ in range(256):
        assert not model.rq_ready and not model.sa_ready
        assert model.apb_read(REGISTER_STATUS)[0] & 1 == 0
        model.step()
    assert model.rq_ready and model.apb_read(REGISTER_STATUS)[0] & 1 == 1
    assert [command.kind for command in model.commands] == [COMMAND_RESET]
    assert all(model.directory_entry(bank, 255, way).state == STATE_I
               for bank in range(4) for way in range(4))


def test_directory_parity_error_goes_to_firmware():
    model = ready_model()
    model.preload_directory(1, 9, 2, 44, STATE_S, 1 << 3)
    model.corrupt_directory(1, 9, 2, bit=40)
    read = offer(model, make_request(READ_SHARED, address(1, 9, 45), 6, 1))
    writeback = offer(model, make_request(WRITEBACK, address(1, 9, 46), 6, 2))
    model.run(8)
    commands = commands_after(model, read)
    assert [command.kind for command in commands] == [COMMAND_DIR_PARITY, COMMAND_DIR_PARITY]
    assert commands[0].has_entry and not commands[1].has_entry
    assert messages_after(model, read) == []
    assert model.apb_read(REGISTER_DIRECTORY_PARITY_COUNT) == (2, False)
    assert model.apb_read(REGISTER_ERROR_STATUS)[0] == 1 << 1
    assert not response(model, writeback).retry


# Fast-path actions

FAST_PATH = [
    ("read_shared_miss", READ_SHARED, None, [(GRANT_E, 3)], [], (STATE_E, [3]), 1),
    ("read_shared_s", READ_SHARED, (STATE_S, [1, 2]), [(GRANT_S, 3)], [], (STATE_S, [1, 2, 3]), 1),
    ("read_shared_e_other", READ_SHARED, (STATE_E, [6]), [(SNOOP_SHARED, 6), (GRANT_S, 3)],
     [(6, True)], (STATE_S, [3, 6]), 0),
    ("read_shared_m_other", READ_SHARED, (STATE_M, [6]), [(SNOOP_SHARED, 6), (GRANT_S, 3)],
     [(6, True)], (STATE_S, [3, 6]), 0),
    ("read_excl_miss", READ_EXCL, None, [(GRANT_M, 3)], [], (STATE_M, [3]), 1),
    ("read_excl_s", READ_EXCL, (STATE_S, [8, 1, 3]), [(INVALIDATE, 1), (INVALIDATE, 8), (GRANT_M, 3)],
     [(8, False), (1, False)], (STATE_M, [3]), 1),
    ("upgrade_s", UPGRADE, (STATE_S, [3, 5]), [(INVALIDATE, 5), (GRANT_M, 3)], [(5, False)],
     (STATE_M, [3]), 1),
    ("read_excl_m_other", READ_EXCL, (STATE_M, [6]), [(SNOOP_INV, 6), (GRANT_M, 3)], [(6, True)],
     (STATE_M, [3]), 0),
    ("upgrade_e_other", UPGRADE, (STATE_E, [6]), [(SNOOP_INV, 6), (GRANT_M, 3)], [(6, True)],
     (STATE_M, [3]), 0),
    ("read_shared_own_e", READ_SHARED, (STATE_E, [3]), [(GRANT_E, 3)], [], (STATE_E, [3]), 1),
    ("read_shared_own_m", READ_SHARED, (STATE_M, [3]), [(GRANT_E, 3)], [], (STATE_M, [3]), 1),
    ("read_excl_own_e", READ_EXCL, (STATE_E, [3]), [(GRANT_M, 3)], [], (STATE_M, [3]), 1),
    ("upgrade_miss", UPGRADE, None, [(GRANT_M, 3)], [], (STATE_M, [3]), 1),
    ("writeback_owner_m", WRITEBACK, (STATE_M, [3]), [], [], None, None),
    ("writeback_owner_e", WRITEBACK, (STATE_E, [3]), [], [], None, None),
    ("writeback_not_owner", WRITEBACK, (STATE_S, [3, 4]), [], [], (STATE_S, [3, 4]), None),
    ("writeback_other_owner", WRITEBACK, (STATE_M, [4]), [], [], (STATE_M, [4]), None),
    ("writeback_miss", WRITEBACK, None, [], [], None, None),
]


@pytest.mark.parametrize("name, opcode, before, expected, acks, after, from_memory", FAST_PATH,
                         ids=[row[0] for row in FAST_PATH])
def test_fast_path_row(name, opcode, before, expected, acks, after, from_memory):
    model = ready_model()
    target = block(2, 17, 5)
    if before is not None:
        model.preload_directory(2, 17, 1, 5, before[0], sum(1 << node for node in before[1]))
    sampled = offer(model, make_request(opcode, target << 6, 3, 0x44))
    model.run(8)
    for node, data in acks:
        model.acknowledge(0, node, data)
        model.run(3)
    model.run(8)
    assert not response(model, sampled).retry
    messages = messages_after(model, sampled)
    assert [(message.kind, message.destination) for message in messages] == expected
    way, entry = model.find_block(target)
    if after is None:
        assert way is None
    else:
        assert (entry.state, entry.sharers) == (after[0], sum(1 << node for node in after[1]))
        assert way == (1 if before is not None else 0)
    if from_memory is not None:
        assert messages[-1].from_memory == from_memory
    assert all(item is None for item in model.pat) and model.violations == []


def test_grant_waits_for_every_acknowledgment():
    model = ready_model()
    model.preload_directory(0, 2, 0, 9, STATE_S, 1 << 30 | 1 << 2 | 1 << 17)
    sampled = offer(model, make_request(READ_EXCL, address(0, 2, 9), 2, 5))
    model.run(10)
    assert [message.destination for message in messages_after(model, sampled)] == [17, 30]
    model.acknowledge(0, 30)
    model.run(10)
    assert len(messages_after(model, sampled)) == 2
    model.acknowledge(0, 17)
    model.run(10)
    assert [message.kind for message in messages_after(model, sampled)] == \
        [INVALIDATE, INVALIDATE, GRANT_M]
    assert model.pat[0] is None


def test_message_word_fields():
    message = Message(GRANT_S, 21, 12, 0xBEEF, 37, 0x2_3456_789A_BC, 2, from_memory=1)
    value = message.word
    assert bits(value, 3, 0) == 1 and bits(value, 8, 4) == 21 and bits(value, 13, 9) == 12
    assert bits(value, 29, 14) == 0xBEEF and bits(value, 35, 30) == 37
    assert bits(value, 77, 36) == 0x2_3456_789A_BC and bits(value, 79, 78) == 2
    assert bits(value, 80, 80) == 1 and bits(value, 127, 81) == 0
    snoop = Message(SNOOP_INV, 21, 12, 0xBEEF, 37, 5, 1, from_memory=1).word
    assert bits(snoop, 80, 80) == 0
    done = Message(FW_DONE, 4, 4, 1, 2, 3, 0, status=0x5A5A).word
    assert bits(done, 95, 81) == 0x5A5A and bits(done, 127, 96) == 0


def test_acknowledgment_and_reply_words():
    ack = Acknowledgment(33, 29, True, 0x3_FFFF_FFFF_FF).word
    assert bits(ack, 5, 0) == 33 and bits(ack, 10, 6) == 29 and bits(ack, 11, 11) == 1
    assert bits(ack, 53, 12) == 0x3_FFFF_FFFF_FF and bits(ack, 63, 54) == 0
    done = Reply(REPLY_DONE, ack=0x55, entry=44, grant=FW_DONE, status=0x7FFF, command=0x6B).word
    assert bits(done, 3, 0) == 1 and bits(done, 10, 4) == 0x55 and bits(done, 11, 11) == 1
    assert bits(done, 17, 12) == 44 and bits(done, 65, 62) == 9 and bits(done, 80, 66) == 0x7FFF
    assert bits(done, 87, 81) == 0x6B and bits(done, 127, 88) == 0
    replay = Reply(REPLY_REPLAY, entry=3, command=0x11).word
    assert bits(replay, 87, 81) == 0x11 and Reply.from_word(replay).command == 0x11
    evict = Reply(REPLY_EVICT, block=0x2_AAAA_BBBB_CC).word
    assert bits(evict, 59, 18) == 0x2_AAAA_BBBB_CC and bits(evict, 11, 11) == 0
    entry = DirectoryEntry(0x1234567, STATE_S, 0x8000_0001).word
    write = Reply(REPLY_DIR_WRITE, block=block(3, 0xC3, 0), way=2, directory=entry & (1 << 63) - 1)
    value = write.word
    assert bits(value, 20, 19) == 3 and bits(value, 28, 21) == 0xC3 and bits(value, 61, 60) == 2
    assert bits(value, 124, 62) == entry & (1 << 63) - 1 and bits(value, 127, 125) == 0
    decoded = Reply.from_word(value)
    assert (bank_of(decoded.block), set_of(decoded.block), decoded.way) == (3, 0xC3, 2)


def test_directory_entry_word():
    entry = DirectoryEntry(0x1ABCDEF0, STATE_M, 1 << 31)
    value = entry.word
    assert bits(value, 28, 0) == 0x1ABCDEF0 and bits(value, 30, 29) == 3
    assert bits(value, 62, 31) == 1 << 31
    assert bin(value).count("1") % 2 == 0
    assert DirectoryEntry.from_word(value).parity_ok
    assert not DirectoryEntry.from_word(value ^ 1 << 7).parity_ok


# Firmware replies

def test_done_sends_the_message_and_retires():
    model = ready_model("firmware")
    first = offer(model, make_request(READ_SHARED, 0x1000, 8, 0x77))
    second = offer(model, make_request(READ_EXCL, 0x2000, 9, 0x78))
    model.run(6)
    commands = commands_after(model, first)
    assert [command.entry for command in commands] == [0, 1]
    model.firmware_reply(Reply(REPLY_DONE, entry=0, grant=GRANT_S, command=commands[0].sequence))
    model.firmware_reply(Reply(REPLY_DONE, ack=commands[1].sequence, entry=1, grant=FW_DONE,
                               status=0x1234, command=commands[1].sequence))
    model.run(8)
    messages = messages_after(model, second)
    assert [(message.kind, message.destination, message.tid) for message in messages] == \
        [(GRANT_S, 8, 0x77), (FW_DONE, 9, 0x78)]
    assert messages[0].from_memory == 1 and bits(messages[1].word, 95, 81) == 0x1234
    assert all(entry is None for entry in model.pat) and model.command_free == 64


def test_reply_for_an_entry_not_waiting_is_dropped():
    model = ready_model()
    model.firmware_reply(Reply(REPLY_DONE, entry=5, grant=GRANT_E))
    model.firmware_reply(Reply(REPLY_REPLAY, entry=6))
    model.run(4)
    assert model.apb_read(REGISTER_DROPPED_REPLY_COUNT) == (2, False)
    assert model.apb_read(REGISTER_ERROR_STATUS)[0] == 1 << 3
    assert model.messages == []


def test_replay_looks_the_request_up_afresh():
    model = ready_model(None)
    model.program_window(0, 0, 0, "firmware")
    model.run(4)
    sampled = offer(model, make_request(READ_EXCL, address(1, 6, 6), 5, 0x99))
    model.run(6)
    assert commands_after(model, sampled)[0].kind == COMMAND_REQUEST
    model.program_window(0, 0, 0, "local")
    model.run(4)
    sequence = commands_after(model, sampled)[0].sequence
    model.firmware_reply(Reply(REPLY_REPLAY, ack=sequence, entry=0, command=sequence))
    model.run(10)
    assert [(message.kind, message.entry, message.tid) for message in messages_after(model, sampled)] \
        == [(GRANT_M, 0, 0x99)]
    assert model.find_block(block(1, 6, 6))[1].state == STATE_M
    assert model.pat[0] is None and model.command_free == 64


def test_replay_that_waits_for_a_slot_takes_the_acknowledgments_behind_it():
    model = split_model()

    # fill bank 0, set 77 with four E blocks
    for node, tag in zip((10, 11, 12, 13), (0x11, 0x12, 0x13, 0x15)):
        offer(model, make_request(READ_SHARED, address(0, 77, tag), node, 0x100 + node))
    model.run(8)
    read = offer(model, make_request(READ_SHARED, address(0, 77, 0x24), 1, 0x200))
    model.run(6)
    set_full = model.commands[-1]
    assert decision(model, read)["reason"] == "set_full" and set_full.victim_way == 0

    # take 47 slots with firmware-window writebacks on consecutive edges
    sampled = [offer(model, firmware_writeback(0x400 + index)) for index in range(47)]
    model.run(6)
    model.read_commands()
    assert sampled == list(range(sampled[0], sampled[0] + 47))
    assert command_free_in_status(model) == 16

    # evict the victim and replay the read, then take two slots and the freed way
    model.firmware_reply(Reply(REPLY_EVICT, block=block(0, 77, 0x11)))
    model.firmware_reply(Reply(REPLY_REPLAY, ack=set_full.sequence, entry=set_full.entry,
                               command=set_full.sequence))
    model.step()
    evict = model.edge
    assert model.slots[evict].action is not None
    late = [offer(model, firmware_writeback(0x500)), offer(model, firmware_writeback(0x501)),
            offer(model, make_request(READ_SHARED, address(0, 77, 0x31), 2, 0x300))]
    assert late == [evict + 1, evict + 2, evict + 3]
    eviction = next(item for item in model.pat if item is not None and item.firmware_eviction)
    model.acknowledge(eviction.index, 10, data=True)
    model.run(12)
    assert decision(model, late[2])["reason"] == "fast" and model.command_free == 15
    retried = [item for item in model.decisions
               if item["edge"] > evict and item["reason"] == "action_S6"]
    assert retried

    # finish every REQUEST and acknowledge each one behind the waiting replay
    model.read_commands()
    for command in model.command_queue:
        if command.kind == COMMAND_REQUEST:
            model.firmware_reply(Reply(REPLY_ACK, ack=command.sequence))
    model.run(200)
    print(f"replay retried {len(retried)} times under S6 before the acknowledgments, "
          f"{model.command_free} free after, last command {model.commands[-1].name}")
    again = model.commands[-1]
    assert again.kind == COMMAND_SET_FULL and again.entry == set_full.entry
    assert model.command_free == 63 and not model.reply_queue and model.pending_action is None

    # answer the new command, and node 1's read completes
    model.read_commands()
    model.firmware_reply(Reply(REPLY_DONE, ack=again.sequence, entry=again.entry, grant=FW_DONE,
                               status=0x77, command=again.sequence))
    model.run(8)
    answer = [message for message in model.messages if message.tid == 0x200]
    assert [(message.kind, message.destination) for message in answer] == [(FW_DONE, 1)]
    assert model.pat[set_full.entry] is None and model.command_free == 64
    assert model.violations == []


def test_evict_invalidates_holders_and_frees_the_way():
    model = ready_model()
    model.preload_directory(3, 30, 1, 12, STATE_S, 1 << 2 | 1 << 9)
    start = model.edge
    model.firmware_reply(Reply(REPLY_EVICT, block=block(3, 30, 12)))
    model.run(8)
    assert model.directory_entry(3, 30, 1).state == STATE_I
    messages = messages_after(model, start)
    assert [(message.kind, message.destination) for message in messages] == \
        [(INVALIDATE, 2), (INVALIDATE, 9)]
    entry = messages[0].entry
    assert model.pat[entry].firmware_eviction
    model.acknowledge(entry, 2)
    model.acknowledge(entry, 9)
    model.run(4)
    assert model.pat[entry] is None and len(model.messages) == 2

    model.firmware_reply(Reply(REPLY_EVICT, block=block(3, 30, 13)))
    model.run(8)
    assert len(model.messages) == 2 and all(item is None for item in model.pat)
    assert model.decisions[-1]["reason"] == "evict_miss"


def test_dir_write_sets_one_way_with_parity():
    model = ready_model()
    entry = DirectoryEntry(0x0ABC_DEF, STATE_S, 1 << 4 | 1 << 20)
    model.firmware_reply(Reply(REPLY_DIR_WRITE, block=block(2, 0x44, 0), way=3,
                               directory=entry.word & (1 << 63) - 1))
    model.run(10)
    written = DirectoryEntry.from_word(model.sram[2][0x44][3])
    assert written.parity_ok and written.same(entry)
    sampled = offer(model, make_request(READ_SHARED, address(2, 0x44, 0x0ABC_DEF), 7, 1))
    model.run(8)
    assert model.directory_entry(2, 0x44, 3).sharers == 1 << 4 | 1 << 7 | 1 << 20
    assert messages_after(model, sampled)[0].kind == GRANT_S


def test_acknowledgment_is_cumulative():
    model = ready_model("firmware")
    for index in range(5):
        offer(model, make_request(WRITEBACK, 0x1000 * (index + 1), 1, index))
    model.run(6)
    commands = model.commands[-5:]
    assert [command.sequence for command in commands] == [1, 2, 3, 4, 5]
    assert model.command_free == 59
    model.firmware_reply(Reply(REPLY_ACK))
    model.firmware_reply(Reply(REPLY_ACK, ack=100))
    model.run(3)
    assert model.command_free == 59
    model.firmware_reply(Reply(REPLY_ACK, ack=3))
    model.run(2)
    assert model.command_free == 62
    model.firmware_reply(Reply(REPLY_ACK, ack=5))
    model.run(2)
    assert model.command_free == 64


def test_reply_that_names_another_command_still_acknowledges():
    model = ready_model("firmware")
    first = offer(model, make_request(READ_SHARED, 0x1000, 2, 1))
    offer(model, make_request(READ_SHARED, 0x2000, 3, 2))
    model.run(6)
    older, newer = commands_after(model, first)
    assert model.command_free == 62

    # a DONE and a REPLAY for entries that wait for other commands are dropped, not their acknowledgments
    model.firmware_reply(Reply(REPLY_DONE, ack=older.sequence, entry=older.entry, grant=GRANT_S,
                               command=newer.sequence))
    model.run(3)
    print(f"after the dropped DONE: {model.command_free} free")
    assert model.command_free == 63
    model.firmware_reply(Reply(REPLY_REPLAY, ack=newer.sequence, entry=newer.entry,
                               command=older.sequence))
    model.run(3)
    assert model.command_free == 64
    assert model.apb_read(REGISTER_DROPPED_REPLY_COUNT) == (2, False)
    assert model.pat[older.entry].waiting_firmware and model.pat[newer.entry].waiting_firmware

    # an acknowledgment of a command before the last one acknowledged is ignored
    third = offer(model, make_request(READ_SHARED, 0x3000, 4, 3))
    model.run(6)
    model.firmware_reply(Reply(REPLY_ACK, ack=older.sequence))
    model.run(3)
    assert model.command_free == 63 and commands_after(model, third)[0].sequence == newer.sequence + 1
    assert model.messages == []


def test_replies_are_dropped_until_sync():
    model = SkagwayPE()
    model.run_until_ready()
    model.program_window(0, 0, 0, "firmware")
    model.run(4)
    sampled = offer(model, make_request(READ_SHARED, 0x1000, 3, 1))
    model.run(6)
    assert model.apb_read(REGISTER_STATUS)[0] >> 16 & 1 == 0
    model.firmware_reply(Reply(REPLY_DONE, ack=1, entry=0, grant=GRANT_E, command=1))
    model.firmware_reply(Reply(REPLY_ACK, ack=0))
    model.run(4)
    assert model.apb_read(REGISTER_DROPPED_REPLY_COUNT) == (2, False)
    assert messages_after(model, sampled) == [] and model.command_free == 62
    reset = model.commands[0]
    assert reset.kind == COMMAND_RESET and reset.sequence == 0 and not reset.has_entry
    assert reset.word == 6 | 63 << 11
    assert [command.kind for command in model.read_commands()] == [COMMAND_RESET, COMMAND_REQUEST]
    model.firmware_reply(Reply(REPLY_SYNC, ack=0))
    model.firmware_reply(Reply(REPLY_DONE, ack=1, entry=0, grant=GRANT_E, command=1))
    model.run(6)
    assert model.apb_read(REGISTER_STATUS)[0] >> 16 & 1 == 1
    assert [message.kind for message in messages_after(model, sampled)] == [GRANT_E]
    assert model.command_free == 64


# Resets of one domain

def test_core_reset_alone_in_mid_traffic():
    model = split_model()
    model.preload_directory(0, 1, 0, 1, STATE_M, 1 << 6)
    offer(model, make_request(READ_EXCL, address(0, 1, 1), 2, 1))
    offer(model, make_request(READ_SHARED, FIRMWARE_REGION, 2, 2))
    for index in range(3):
        model.step(make_request(READ_SHARED, address(1, index, 1), 2, 10 + index))
    replies = len(model.responses)
    model.assert_core_reset()
    assert model.apb_write(window_control(2), 1 << 31) is True
    assert not model.firmware_reply(Reply(REPLY_SYNC))
    model.run(5)
    assert not model.rq_ready and not model.sa_ready
    model.release_core_reset()
    model.run(5)
    assert len(model.responses) == replies
    assert all(entry is None for entry in model.pat)
    assert model.find_block(block(0, 1, 1)) == (None, None)
    assert model.apb_read(window_control(0)) == (0, False)
    assert model.apb_read(window_control(2)) == (0, False)
    assert model.command_free == 63 and model.commands[-1].kind == COMMAND_RESET
    assert [command.kind for command in model.read_commands()] == [COMMAND_REQUEST, COMMAND_RESET]
    model.run_until_ready()
    ready_edge = model.edge + 1
    first = offer(model, make_request(READ_SHARED, address(2, 2, 2), 3, 0x55))
    model.run(6)
    assert first == ready_edge and not response(model, first).retry
    assert commands_after(model, first)[0].kind == COMMAND_ERROR


def test_firmware_reset_alone_resends_unacknowledged_commands():
    model = split_model()
    for index in range(3):
        offer(model, make_request(READ_SHARED, FIRMWARE_REGION | index << 12, 2, index))
    model.run(6)
    sent = model.read_commands()
    assert [command.tid for command in sent] == [0, 1, 2]
    model.firmware_reply(Reply(REPLY_ACK, ack=sent[0].sequence))
    model.run(2)
    model.firmware_reply(Reply(REPLY_DONE, entry=1, grant=GRANT_S, command=sent[1].sequence))
    model.assert_firmware_reset()
    assert not model.firmware_reply(Reply(REPLY_ACK, ack=sent[2].sequence))
    assert model.read_commands() == []
    fast = offer(model, make_request(READ_SHARED, address(0, 0, 3), 5, 0x30))
    late = offer(model, make_request(READ_SHARED, FIRMWARE_REGION | 0x10000, 2, 3))
    model.run(6)
    assert not response(model, fast).retry and not response(model, late).retry
    model.release_firmware_reset()

    # the DONE sent before the reset is kept and finishes entry 1
    finished = [message for message in model.messages if message.tid == 1]
    assert [(message.kind, message.destination) for message in finished] == [(GRANT_S, 2)]
    assert model.pat[1] is None and model.pat[2].waiting_firmware

    # it acknowledged nothing, so command 1 is sent again with the two behind it
    resent = model.read_commands()
    print(f"sent again after fw_rst_n: tids {[command.tid for command in resent]}")
    assert [command.tid for command in resent] == [1, 2, 3]
    assert [command.sequence for command in resent] == [sent[1].sequence, sent[2].sequence,
                                                        sent[2].sequence + 1]


@pytest.mark.parametrize("lead, held", [(0, 0), (1, 0), (8, 5)])
def test_done_behind_a_waiting_eviction_survives_a_firmware_reset(lead, held):
    # a request waits for firmware, then the queue fills to 10 free
    model = split_model()
    model.preload_directory(2, 5, 0, 0x1234, STATE_E, 1 << 2)
    model.corrupt_directory(2, 5, 0)
    request = offer(model, make_request(READ_SHARED, FIRMWARE_REGION | 0x9000, 3, 0x33))
    model.run(6)
    command = commands_after(model, request)[0]
    fill_command_queue(model, 10)
    model.read_commands()

    # an EVICT that needs a DIR_PARITY slot holds the head, with the request's DONE behind it
    model.firmware_reply(Reply(REPLY_EVICT, block=block(2, 5, 0x1234)))
    model.firmware_reply(Reply(REPLY_DONE, ack=command.sequence, entry=command.entry, grant=FW_DONE,
                               status=0x3A, command=command.sequence))
    model.run(lead)
    model.assert_firmware_reset()
    model.run(held)
    model.release_firmware_reset()

    # the DONE is kept, so its command is not sent again
    resent = model.read_commands()
    print(f"lead {lead}, held {held}: {len(resent)} sent again, {model.command_free} free")
    assert command not in resent and len(resent) == 53
    assert resent == model.command_queue[model.command_queue.index(command) + 1:]
    assert model.pat[command.entry].waiting_firmware and len(model.reply_queue) >= 1

    # once firmware acknowledges the rest, the EVICT writes its command and the DONE finishes the entry
    model.firmware_reply(Reply(REPLY_ACK, ack=resent[-1].sequence))
    model.run(40)
    answer = [message for message in model.messages if message.tid == 0x33]
    assert [(message.kind, message.destination, message.status) for message in answer] == \
        [(FW_DONE, 3, 0x3A)]
    assert model.pat[command.entry] is None and not model.reply_queue
    assert [item.kind for item in model.read_commands()] == [COMMAND_DIR_PARITY]
    assert model.command_free == 63 and model.violations == []


def test_apb_access_across_resets():
    model = ready_model()
    control = window_control(5)
    assert model.apb_write(control, 1 << 31 | 2) is False
    assert model.apb_write(control, 3, interrupted_by="presetn") is None
    assert model.apb_read(control) == (3, False)
    assert model.apb_read(REGISTER_ID, interrupted_by="presetn") == (None, None)
    assert model.apb_read(control) == (3, False)
    assert model.apb_write(window_control(6), 1, interrupted_by="rst_n") is True
    assert model.apb_read(REGISTER_ID) == (0, True)
    model.release_core_reset()
    model.run_until_ready()
    assert model.apb_read(control) == (0, False)
    assert model.apb_read(window_control(6)) == (0, False)
    assert model.apb_read(REGISTER_ID) == (0x534B5045, False)


# Registers

def test_register_map():
    model = ready_model()
    assert model.apb_read(REGISTER_ID) == (0x534B5045, False)
    assert model.apb_read(REGISTER_STATUS) == (1 | 32 << 1 | 64 << 8 | 1 << 16, False)
    assert model.apb_read(0x00C) == (0, False) and model.apb_read(0xFFC) == (0, False)
    assert model.apb_write(0x00C, 0xFFFFFFFF) is False
    assert model.apb_write(REGISTER_ID, 0) is False and model.apb_read(REGISTER_ID)[0] == 0x534B5045
    base = 0x100 + 0x20 * 15
    for offset, written, expected in ((0x0, 0xFFFFFFFF, 0xFFFFFFFF), (0x4, 0xFFFFFFFF, 0x3FF),
                                      (0x8, 0x12345678, 0x12345678), (0xC, 0xFFFFFFFF, 0x3FF),
                                      (0x10, 0xFFFFFFFF, 0x80000003)):
        model.apb_write(base + offset, written)
        assert model.apb_read(base + offset) == (expected, False)
    model.apb_write(base + 0x8, 0xAABBCCDD, strobe=0b0101)
    assert model.apb_read(base + 0x8)[0] == 0x12BB56DD
    model.error_status = 0b1111
    model.apb_write(REGISTER_ERROR_STATUS, 0b0101, strobe=0)
    assert model.apb_read(REGISTER_ERROR_STATUS)[0] == 0b1111
    model.apb_write(REGISTER_ERROR_STATUS, 0b0101)
    assert model.apb_read(REGISTER_ERROR_STATUS)[0] == 0b1010


def test_error_counters_saturate():
    model = ready_model()
    model.counters[REGISTER_REQUEST_PARITY_COUNT] = 0xFFFE
    for index in range(3):
        offer(model, make_request(READ_SHARED, 0x1000 * index, 1, index, bad_lanes=(0,)))
    model.run(6)
    assert model.apb_read(REGISTER_REQUEST_PARITY_COUNT) == (0xFFFF, False)


# Collision and reset hazards

def test_writeback_hit_is_cancelled_when_the_entry_retires():
    def build():
        model = ready_model()
        model.preload_directory(0, 12, 0, 3, STATE_M, 1 << 5)
        offer(model, make_request(READ_EXCL, address(0, 12, 3), 2, 1))
        return model

    probe = build()
    ack_edge = probe.edge + 10
    probe.run(9)
    probe.acknowledge(0, 5, data=True)
    probe.run(10)
    grant_edge = probe.messages[-1].edge
    assert probe.messages[-1].kind == GRANT_M and probe.retirements[-1][0] == grant_edge

    outcomes = {}
    for sampled in (grant_edge - 4, grant_edge - 3, grant_edge - 2):
        model = build()
        while model.edge < grant_edge + 8:
            if model.edge == ack_edge - 1:
                model.acknowledge(0, 5, data=True)
            word = make_request(WRITEBACK, address(0, 12, 3), 5, 9) \
                if model.edge + 1 == sampled else None
            assert model.step(word) == (word is not None)
        assert model.messages[-1].edge == grant_edge
        record = decision(model, sampled)
        outcomes[sampled - grant_edge] = (record["reason"], record["cam_hit"])
        assert model.find_block(block(0, 12, 3))[1].sharers == 1 << 2
    assert outcomes == {-4: ("busy", True), -3: ("unchanged", False), -2: ("unchanged", False)}


def test_owner_acknowledgment_without_data_waits_for_the_writeback():
    model = ready_model()
    model.preload_directory(1, 40, 2, 8, STATE_M, 1 << 5)
    sampled = offer(model, make_request(READ_SHARED, address(1, 40, 8), 3, 1))
    model.run(6)
    model.acknowledge(0, 5, data=False)
    model.run(40)
    assert [message.kind for message in messages_after(model, sampled)] == [SNOOP_SHARED]
    writeback = offer(model, make_request(WRITEBACK, address(1, 40, 8), 5, 2))
    model.run(8)
    assert decision(model, writeback)["reason"] == "joined"
    grant = messages_after(model, sampled)[-1]
    assert grant.kind == GRANT_S and grant.from_memory == 1
    assert model.pat[0] is None


@pytest.mark.parametrize("lane", [0, 2])
def test_parity_writeback_hands_the_waiting_entry_to_firmware(lane):
    model = ready_model()
    model.preload_directory(1, 41, 0, 9, STATE_M, 1 << 3)
    sampled = offer(model, make_request(READ_SHARED, address(1, 41, 9), 5, 0x51))
    model.run(6)
    model.acknowledge(0, 3, data=False)
    word = make_request(WRITEBACK, address(1, 41, 9), 3, 0x31, bad_lanes=(lane,))
    writeback = offer(model, word)
    model.run(8)
    assert decision(model, writeback)["reason"] == "parity_handoff"
    command = commands_after(model, writeback)[0]
    assert (command.kind, command.has_entry, command.entry, command.raw) == \
        (COMMAND_PARITY, True, 0, word)
    assert bits(command.word, 17, 11) == 1 << 6 | 0
    assert model.pat[0].waiting_firmware and model.pat[0].command_sequence == command.sequence
    assert model.apb_read(REGISTER_REQUEST_PARITY_COUNT) == (1, False)

    # a DONE that names an earlier command is dropped, the right one sends the entry's own grant
    model.firmware_reply(Reply(REPLY_DONE, entry=0, command=(command.sequence - 1) % 128))
    model.run(8)
    assert model.pat[0] is not None and model.apb_read(REGISTER_DROPPED_REPLY_COUNT) == (1, False)
    model.firmware_reply(Reply(REPLY_DONE, ack=command.sequence, entry=0, command=command.sequence))
    model.run(8)
    grant = messages_after(model, sampled)[-1]
    assert (grant.kind, grant.destination, grant.tid, grant.from_memory) == (GRANT_S, 5, 0x51, 1)
    assert model.pat[0] is None and model.command_free == 64
    assert model.directory_entry(1, 41, 0).sharers == 1 << 3 | 1 << 5


def test_parity_writeback_without_a_waiting_entry_takes_no_entry():
    model = ready_model()
    model.preload_directory(1, 42, 0, 9, STATE_S, 1 << 3 | 1 << 4)
    sampled = offer(model, make_request(READ_EXCL, address(1, 42, 9), 5, 0x52))
    model.run(6)
    writeback = offer(model, make_request(WRITEBACK, address(1, 42, 9), 3, 0x32, bad_lanes=(1,)))
    model.run(8)
    assert decision(model, writeback)["reason"] == "parity"
    command = commands_after(model, writeback)[0]
    assert (command.kind, command.has_entry, command.entry) == (COMMAND_PARITY, False, 63)
    assert not model.pat[0].waiting_firmware
    model.acknowledge(0, 3)
    model.acknowledge(0, 4)
    model.run(8)
    assert messages_after(model, sampled)[-1].kind == GRANT_M and model.pat[0] is None


def test_parity_writeback_hands_a_waiting_eviction_to_firmware():
    model = ready_model()
    model.preload_directory(2, 51, 0, 78, STATE_M, 1 << 12)
    start = model.edge
    model.firmware_reply(Reply(REPLY_EVICT, block=block(2, 51, 78)))
    model.run(12)
    entry = next(item for item in model.pat if item is not None)
    model.acknowledge(entry.index, 12, data=False)
    writeback = offer(model, make_request(WRITEBACK, address(2, 51, 78), 12, 4, bad_lanes=(3,)))
    model.run(8)
    command = commands_after(model, writeback)[0]
    assert (command.kind, command.has_entry, command.entry) == (COMMAND_PARITY, True, entry.index)
    model.firmware_reply(Reply(REPLY_DONE, entry=entry.index, grant=FW_DONE, command=command.sequence))
    model.run(8)
    assert model.pat[entry.index] is None
    assert [message.kind for message in messages_after(model, start)] == [SNOOP_INV]


def test_request_lanes_hold_the_decoded_fields():
    word = make_request(WRITEBACK, address(2, 7, 0x1234), 9, 0xBEEF, 0x1ABCD)
    for bit in range(92):
        broken = [lane for lane in range(4) if not lane_parity_ok(word ^ 1 << bit, lane)]
        expected = 3 if bit >= 72 else bit // 24
        assert broken == [expected], bit
    assert DECODED_LANES == (0, 1, 2)


def test_parity_writeback_from_the_owner_frees_its_way():
    model = ready_model()
    model.preload_directory(1, 43, 2, 10, STATE_M, 1 << 3)
    word = make_request(WRITEBACK, address(1, 43, 10), 3, 0x33, bad_lanes=(3,))
    writeback = offer(model, word)
    model.run(6)
    assert decision(model, writeback)["reason"] == "parity_written_back"
    assert not response(model, writeback).retry
    command = commands_after(model, writeback)[0]
    assert (command.kind, command.has_entry, command.entry) == (COMMAND_PARITY, False, 63)
    assert bits(command.word, 113, 18) == word
    assert (bits(command.word, 114, 114), bits(command.word, 119, 118), bits(command.word, 121, 120)) == \
        (1, STATE_M, 2)
    assert bits(command.word, 127, 122) == 0 and bits(command.word, 117, 115) == 0
    assert model.directory_entry(1, 43, 2).state == STATE_I
    assert model.apb_read(REGISTER_REQUEST_PARITY_COUNT) == (1, False)

    # the next read misses and is granted from memory without a snoop
    read = offer(model, make_request(READ_SHARED, address(1, 43, 10), 5, 0x53))
    model.run(10)
    grant = messages_after(model, read)
    assert [(message.kind, message.destination, message.from_memory) for message in grant] == \
        [(GRANT_E, 5, 1)]
    assert model.pat[0] is None


@pytest.mark.parametrize("gap", [1, 2, 3, 4])
def test_read_behind_a_parity_writeback_sees_the_freed_way(gap):
    model = ready_model()
    model.preload_directory(2, 44, 0, 11, STATE_E, 1 << 6)
    writeback = make_request(WRITEBACK, address(2, 44, 11), 6, 0x34, bad_lanes=(3,))
    read = make_request(READ_EXCL, address(2, 44, 11), 7, 0x74)
    assert model.step(writeback)
    sampled_writeback = model.edge
    model.run(gap - 1)
    assert model.step(read)
    sampled_read = model.edge
    model.run(10)
    command = commands_after(model, sampled_writeback)[0]
    assert (bits(command.word, 114, 114), bits(command.word, 119, 118)) == (1, STATE_E)
    assert decision(model, sampled_read)["reason"] == "fast"
    assert [(message.kind, message.destination, message.from_memory)
            for message in messages_after(model, sampled_read)] == [(GRANT_M, 7, 1)]
    assert model.find_block(block(2, 44, 11)) == (0, DirectoryEntry(11, STATE_M, 1 << 7))


def test_same_set_miss_behind_a_parity_writeback_takes_the_freed_way():
    model = ready_model()
    for way in range(4):
        model.preload_directory(3, 45, way, 20 + way, STATE_M, 1 << (way + 1))
    writeback = make_request(WRITEBACK, address(3, 45, 22), 3, 0x35, bad_lanes=(3,))
    miss = make_request(READ_SHARED, address(3, 45, 30), 9, 0x95)
    assert model.step(writeback) and model.step(miss)
    sampled = model.edge
    model.run(10)
    assert decision(model, sampled)["reason"] == "fast"
    assert [command.kind for command in commands_after(model, sampled - 1)] == [COMMAND_PARITY]
    assert [(message.kind, message.destination) for message in messages_after(model, sampled)] == \
        [(GRANT_E, 9)]
    assert model.find_block(block(3, 45, 30)) == (2, DirectoryEntry(30, STATE_E, 1 << 9))


@pytest.mark.parametrize("lanes", [(0,), (1,), (2,), (2, 3), (0, 3)])
def test_parity_writeback_with_a_wrong_decoded_lane_frees_nothing(lanes):
    model = ready_model()
    model.preload_directory(1, 45, 1, 12, STATE_M, 1 << 3)
    writeback = offer(model, make_request(WRITEBACK, address(1, 45, 12), 3, 0x35, bad_lanes=lanes))
    model.run(6)
    assert decision(model, writeback)["reason"] == "parity"
    assert bits(commands_after(model, writeback)[0].word, 127, 114) == 0
    assert model.find_block(block(1, 45, 12))[1].sharers == 1 << 3

    # the read snoops the recorded owner and waits for a writeback that has already come
    read = offer(model, make_request(READ_SHARED, address(1, 45, 12), 5, 0x55))
    model.run(6)
    model.acknowledge(0, 3, data=False)
    model.run(40)
    assert [message.kind for message in messages_after(model, read)] == [SNOOP_SHARED]
    assert model.pat[0] is not None and not model.pat[0].waiting_firmware


def _parity_writeback_case(model, case):
    if case == "other_owner":
        model.preload_directory(1, 46, 0, 13, STATE_M, 1 << 4)
    elif case == "shared":
        model.preload_directory(1, 46, 0, 13, STATE_S, 1 << 3 | 1 << 4)
    elif case == "directory_parity":
        model.preload_directory(1, 46, 0, 13, STATE_M, 1 << 3)
        model.preload_directory(1, 46, 1, 14, STATE_S, 1 << 5)
        model.corrupt_directory(1, 46, 1, bit=40)
    elif case in ("io_window", "firmware_window"):
        model.program_window(0, 0, 0, "io" if case == "io_window" else "firmware")
        model.run(4)
        model.preload_directory(1, 46, 0, 13, STATE_M, 1 << 3)
    elif case == "busy_entry":
        model.preload_directory(1, 46, 0, 13, STATE_S, 1 << 3)
        offer(model, make_request(READ_EXCL, address(1, 46, 13), 5, 0x56))
        model.run(6)


@pytest.mark.parametrize("case", ["other_owner", "shared", "miss", "directory_parity", "io_window",
                                  "firmware_window", "busy_entry"])
def test_parity_writeback_frees_nothing_that_a_correct_one_would_keep(case):
    model = ready_model()
    _parity_writeback_case(model, case)
    before = [model.directory_entry(1, 46, way) for way in range(4)]
    writeback = offer(model, make_request(WRITEBACK, address(1, 46, 13), 3, 0x36, bad_lanes=(3,)))
    model.run(6)
    assert decision(model, writeback)["reason"] == "parity"
    assert not response(model, writeback).retry
    commands = commands_after(model, writeback)
    assert [command.kind for command in commands] == [COMMAND_PARITY]
    assert bits(commands[0].word, 127, 114) == 0 and not commands[0].has_entry
    assert [model.directory_entry(1, 46, way) for way in range(4)] == before
    assert model.apb_read(REGISTER_REQUEST_PARITY_COUNT) == (1, False)
    assert model.apb_read(REGISTER_DIRECTORY_PARITY_COUNT) == (0, False)


def test_parity_writeback_keeps_its_lookup_and_update_with_the_queue_full():
    model = ready_model()
    model.preload_directory(0, 47, 3, 15, STATE_E, 1 << 8)
    fill_update_queue(model, 0, 7)
    assert not model.rq_ready
    writeback = offer(model, make_request(WRITEBACK, address(0, 47, 15), 8, 0x37, bad_lanes=(3,)),
                      lag=3)
    model.run(6)
    record = decision(model, writeback)
    assert record["queue_used"] >= 6 and not record["lost_port"]
    assert record["reason"] == "parity_written_back"
    assert bits(commands_after(model, writeback)[0].word, 114, 114) == 1
    assert model.dropped_updates == 0 and model.violations == []
    model.run(12)
    assert model.update_queue_used(0) == 0 and model.sram[0][47][3] == DirectoryEntry(15, STATE_I, 0).word


def test_parity_request_that_loses_its_port_is_retried():
    model = ready_model()
    fill_update_queue(model, 0, 7)
    sampled = offer(model, make_request(READ_SHARED, address(0, 48, 16), 4, 0x38, bad_lanes=(3,)), lag=3)
    model.run(6)
    assert decision(model, sampled)["reason"] == "S4" and response(model, sampled).retry
    assert commands_after(model, sampled) == []
    assert model.apb_read(REGISTER_REQUEST_PARITY_COUNT) == (0, False)


def test_parity_writebacks_with_the_command_queue_low_free_every_way():
    model = split_model()
    for index in range(64):
        model.preload_directory(index % 4, index, 0, 17, STATE_M, 1 << 2)
    for index in range(49):
        offer(model, make_request(WRITEBACK, FIRMWARE_REGION | index << 12, 1, index))
    model.run(6)
    assert model.command_free == 15
    sampled = []
    for index in range(64):
        word = make_request(WRITEBACK, address(index % 4, index, 17), 2, index, bad_lanes=(3,))
        if send(model, word, lag=3):
            sampled.append(model.edge)
        else:
            model.firmware_reply(Reply(REPLY_ACK, ack=model.read_commands(limit=1)[0].sequence))
    model.run(8)
    assert len(sampled) > 20 and model.violations == []
    assert all(decision(model, edge)["reason"] == "parity_written_back" for edge in sampled)
    assert all(not response(model, edge).retry for edge in sampled)
    freed = [command for command in model.commands if command.kind == COMMAND_PARITY]
    assert len(freed) == len(sampled) and all(bits(command.word, 114, 114) for command in freed)


@pytest.mark.parametrize("delay", [0, 1, 2, 3, 4, 5])
def test_core_reset_around_a_parity_writeback(delay):
    model = ready_model()
    model.preload_directory(2, 49, 1, 18, STATE_M, 1 << 3)
    writeback = offer(model, make_request(WRITEBACK, address(2, 49, 18), 3, 0x39, bad_lanes=(3,)))
    model.run(delay)
    written = [command for command in commands_after(model, writeback) if command.kind == COMMAND_PARITY]
    assert len(written) == (delay >= 3)
    model.assert_core_reset()
    model.run(3)
    model.release_core_reset()
    model.run_until_ready()

    # a PARITY command already offered stays offered ahead of RESET, and the clear has freed its way too
    read_back = model.read_commands()
    assert [command.kind for command in read_back] in ([COMMAND_RESET], [COMMAND_PARITY, COMMAND_RESET])
    assert all(bits(command.word, 114, 114) for command in read_back if command.kind == COMMAND_PARITY)
    model.sync_firmware()
    model.program_window(0, 0, 0, "local")
    model.run(4)
    assert model.find_block(block(2, 49, 18)) == (None, None)
    read = offer(model, make_request(READ_SHARED, address(2, 49, 18), 5, 0x59))
    model.run(8)
    assert [(message.kind, message.from_memory) for message in messages_after(model, read)] == \
        [(GRANT_E, 1)]


def test_eviction_and_dir_write_after_a_parity_free_follow_it():
    model = ready_model()
    model.preload_directory(3, 50, 1, 19, STATE_M, 1 << 3)
    writeback = offer(model, make_request(WRITEBACK, address(3, 50, 19), 3, 0x3A, bad_lanes=(3,)))
    model.run(6)
    command = model.read_commands()[-1]
    assert (command.kind, bits(command.word, 114, 114), bits(command.word, 121, 120)) == \
        (COMMAND_PARITY, 1, 1)

    # an EVICT sent after the command misses and ends at once
    model.firmware_reply(Reply(REPLY_EVICT, block=block(3, 50, 19)))
    model.run(10)
    assert model.decisions[-1]["reason"] == "evict_miss"
    assert messages_after(model, writeback) == [] and all(item is None for item in model.pat)

    # a DIR_WRITE sent after the command is applied after the free
    entry = DirectoryEntry(19, STATE_S, 1 << 6)
    model.firmware_reply(Reply(REPLY_DIR_WRITE, block=block(3, 50, 19), way=1,
                               directory=entry.word & (1 << 63) - 1))
    model.run(10)
    assert model.directory_entry(3, 50, 1) == entry


def test_writeback_with_a_damaged_opcode_is_retried_on_its_entry():
    model = ready_model()
    model.preload_directory(1, 47, 0, 14, STATE_M, 1 << 3)
    read = offer(model, make_request(READ_SHARED, address(1, 47, 14), 5, 0x57))
    model.run(6)
    model.acknowledge(0, 3, data=False)
    model.run(10)

    # one flipped opcode bit turns WRITEBACK into READ_IO and breaks the parity of lane 2
    good = make_request(WRITEBACK, address(1, 47, 14), 3, 0x37)
    damaged = offer(model, good ^ 1 << 48)
    model.run(6)
    assert response(model, damaged).retry and decision(model, damaged)["reason"] == "S1"
    assert commands_after(model, damaged) == [] and not model.pat[0].waiting_firmware

    # the ring stop sends it again, and the correct copy joins the entry
    resent = offer(model, good)
    model.run(10)
    assert decision(model, resent)["reason"] == "joined"
    assert [message.kind for message in messages_after(model, read)] == [SNOOP_SHARED, GRANT_S]
    assert model.pat[0] is None


def test_eviction_keeps_the_holder_vector_for_late_snoops_and_writebacks():
    model = ready_model()
    model.preload_directory(2, 50, 0, 77, STATE_M, 1 << 11)
    start = model.edge
    model.firmware_reply(Reply(REPLY_EVICT, block=block(2, 50, 77)))
    model.run(12, sn_ready=False)
    assert model.directory_entry(2, 50, 0).state == STATE_I
    entry = next(item for item in model.pat if item is not None)
    assert entry.holders == 1 << 11 and entry.firmware_eviction
    writeback = offer(model, make_request(WRITEBACK, address(2, 50, 77), 11, 3), sn_ready=False)
    model.run(6)
    record = decision(model, writeback)
    assert record["reason"] == "joined"
    assert (record["writeback"], record["cam_hit"], record["firmware_eviction"],
            record["directory_hit"], record["sharer_bit"]) == (True, True, True, False, True)
    model.run(4)
    assert [(message.kind, message.destination) for message in messages_after(model, start)] == \
        [(SNOOP_INV, 11)]
    model.acknowledge(entry.index, 11, data=False)
    model.run(4)
    assert model.pat[entry.index] is None


def test_writeback_to_firmware_survives_a_firmware_reset():
    model = split_model()
    fill_with_firmware_entries(model, 30)
    model.read_commands()
    sampled = offer(model, make_request(WRITEBACK, FIRMWARE_REGION | 0x400000, 4, 0x404))
    model.run(6)
    assert not response(model, sampled).retry
    command = commands_after(model, sampled)[0]
    assert (command.kind, command.has_entry, command.entry) == (COMMAND_REQUEST, False, 63)
    model.assert_firmware_reset()
    model.run(5)
    model.release_firmware_reset()
    resent = model.read_commands()
    assert len(resent) == 31 and resent[-1] is command
    assert [item.sequence for item in resent] == sorted(item.sequence for item in resent)


def test_two_same_set_misses_with_the_port_free_between():
    model = ready_model()
    for way in range(3):
        model.preload_directory(0, 5, way, 50 + way, STATE_S, 1 << 1)
    first = offer(model, make_request(READ_EXCL, address(0, 5, 1), 2, 1))
    model.step()
    second = offer(model, make_request(READ_EXCL, address(0, 5, 2), 6, 2))
    model.run(8)
    assert second == first + 2
    assert model.find_block(block(0, 5, 1))[0] == 3
    assert model.find_block(block(0, 5, 2)) == (None, None)
    assert decision(model, second)["reason"] == "set_full"
    assert commands_after(model, first)[0].victim_way == 3


def test_eviction_behind_a_request_to_the_victim():
    model = ready_model()
    victim = address(3, 60, 6)
    model.preload_directory(3, 60, 0, 6, STATE_S, 1 << 9)
    live = []
    sampled = offer(model, make_request(READ_EXCL, victim, 4, 1))
    model.firmware_reply(Reply(REPLY_EVICT, block=victim >> 6))
    seen = len(model.messages)
    for _ in range(40):
        model.step()
        live.append(sum(1 for entry in model.pat if entry is not None and entry.block == victim >> 6))
        for message in model.messages[seen:]:
            if message.kind in (INVALIDATE, SNOOP_INV):
                model.acknowledge(message.entry, message.destination, data=message.kind == SNOOP_INV)
        seen = len(model.messages)
    assert max(live) == 1 and model.violations == []
    actions = [item["reason"] for item in model.decisions if item.get("action") == REPLY_EVICT]
    assert actions[0] == "action_S1" and actions[-1] == "evict"
    assert [(message.kind, message.destination) for message in messages_after(model, sampled)] == \
        [(INVALIDATE, 9), (GRANT_M, 4), (SNOOP_INV, 4)]
    assert model.find_block(victim >> 6) == (None, None)


def test_pat_full_of_set_full_misses_completes():
    model = ready_model()
    requests = {}
    for index in range(30):
        bank, set_index = index % 4, index // 4
        for way in range(4):
            model.preload_directory(bank, set_index, way, 100 + way, STATE_S, 1 << 7)
        word = make_request(READ_SHARED, address(bank, set_index, 200), 1 + index % 30, index)
        requests[index] = word
    pending = list(requests.values())
    while pending:
        if model.step(pending[0]):
            pending.pop(0)
    model.run(6)
    extra = offer(model, make_request(READ_SHARED, address(3, 200, 9), 2, 0x999))
    model.run(6)
    assert decision(model, extra)["reason"] == "S5"
    assert bits(model.apb_read(REGISTER_STATUS)[0], 6, 1) == 2

    acked = 0
    for _ in range(3000):
        for command in model.read_commands():
            if command.kind == COMMAND_SET_FULL:
                victim_block = command.victim_tag << 13 | set_of(command.block) << 5 | \
                    bank_of(command.block) << 3
                model.firmware_reply(Reply(REPLY_EVICT, block=victim_block))
                model.firmware_reply(Reply(REPLY_REPLAY, ack=command.sequence, entry=command.entry,
                                           command=command.sequence))
        for message in model.messages[acked:]:
            if message.kind == INVALIDATE:
                model.acknowledge(message.entry, message.destination)
        acked = len(model.messages)
        model.step()
        if all(entry is None for entry in model.pat) and not model.reply_queue:
            break
    grants = [message for message in model.messages if message.kind == GRANT_E]
    assert sorted(message.tid for message in grants) == list(range(30))
    assert model.command_free == 64 and model.violations == []


@pytest.mark.parametrize("lag", [0, 3])
def test_one_bank_traffic_makes_progress(lag):
    model = ready_model()
    pending = [make_request(READ_SHARED, address(0, index % 256, 1 + index // 256), 3, index)
               for index in range(300)]
    accepted = set()
    for _ in range(3000):
        if not pending:
            break
        sampled = send(model, pending[0], lag)
        if sampled:
            pending.append(pending.pop(0))
        for item in model.responses[-1:]:
            if not item.retry:
                accepted.add(item.tid)
        pending = [word for word in pending if bits(word, 74, 59) not in accepted]
    model.run(8)
    accepted |= {item.tid for item in model.responses if not item.retry}
    assert accepted == set(range(300))
    assert model.violations == [] and model.largest_update_queue <= 8


def test_writeback_storm_to_a_firmware_window_drops_no_command():
    model = split_model()
    offered = 0
    taken = 0
    ready_low = 0
    for cycle in range(600):
        if cycle % 3 == 0:
            commands = model.read_commands(limit=1)
            if commands:
                model.firmware_reply(Reply(REPLY_ACK, ack=commands[0].sequence))
        ready_low += not model.rq_ready
        if send(model, make_request(WRITEBACK, FIRMWARE_REGION | offered << 6, 1, offered & 0xFFFF),
                lag=3):
            offered += 1
            taken += 1
    model.run(8)
    writebacks = [command for command in model.commands if command.kind == COMMAND_REQUEST]
    assert len(writebacks) == taken and ready_low > 0
    assert all(not item.retry for item in model.responses)
    assert model.violations == []


def test_stale_reply_after_core_reset_never_lands_on_a_new_entry():
    model = ready_model("firmware")
    offer(model, make_request(READ_SHARED, 0x1000, 2, 1))
    model.run(6)
    model.assert_core_reset()
    model.release_core_reset()
    model.run_until_ready()
    model.program_window(0, 0, 0, "firmware")
    model.run(4)
    sampled = offer(model, make_request(READ_SHARED, 0x2000, 3, 2))
    model.run(6)
    assert model.pat[0].tid == 2 and model.pat[0].command_sequence == 1
    model.firmware_reply(Reply(REPLY_DONE, entry=0, grant=GRANT_E, command=1))
    model.run(4)
    assert messages_after(model, sampled) == [] and model.pat[0].waiting_firmware
    model.sync_firmware()
    model.firmware_reply(Reply(REPLY_DONE, entry=0, grant=GRANT_E, command=1))
    model.run(6)
    assert [(message.kind, message.tid) for message in messages_after(model, sampled)] == \
        [(GRANT_E, 2)]


def core_reset_pulse(model):
    model.assert_core_reset()
    model.run(5)
    model.release_core_reset()
    model.run_until_ready()
    model.program_window(0, FIRMWARE_REGION, FIRMWARE_MASK, "firmware")
    model.program_window(1, 0, 0, "local")
    model.run(4)


def test_replies_sent_before_the_reset_command_is_taken_are_dropped():
    model = split_model()

    # the first core reset's RESET is taken, then node 5's request
    core_reset_pulse(model)
    assert [command.kind for command in model.read_commands()] == [COMMAND_RESET]
    first = offer(model, make_request(READ_SHARED, FIRMWARE_REGION | 0x5000, 5, 0x55))
    model.run(6)
    taken = model.read_commands()
    assert [(command.kind, command.sequence, command.entry) for command in taken] == \
        [(COMMAND_REQUEST, 1, 0)]

    # a second reset, whose RESET firmware does not take yet
    core_reset_pulse(model)
    second = offer(model, make_request(READ_SHARED, FIRMWARE_REGION | 0x6000, 6, 0x66))
    model.run(6)
    assert model.pat[0].requester == 6 and model.pat[0].command_sequence == 1

    # answers to the first core's commands arrive and are dropped
    model.firmware_reply(Reply(REPLY_SYNC, ack=0))
    model.firmware_reply(Reply(REPLY_DONE, ack=1, entry=0, grant=FW_DONE, status=0x5A5A, command=1))
    model.run(8)
    dropped = model.apb_read(REGISTER_DROPPED_REPLY_COUNT)[0]
    print(f"replies before the second RESET was taken: {dropped} dropped, "
          f"in sync {model.in_sync}, {model.command_free} free")
    assert dropped == 2 and not model.in_sync and model.command_free == 62
    assert messages_after(model, second) == [] and model.pat[0].waiting_firmware

    # a reply after the transfer but ahead of the new SYNC is dropped too
    assert [command.kind for command in model.read_commands()] == [COMMAND_RESET, COMMAND_REQUEST]
    model.firmware_reply(Reply(REPLY_DONE, ack=1, entry=0, grant=FW_DONE, status=0x5A5A, command=1))
    model.firmware_reply(Reply(REPLY_SYNC, ack=0))
    model.firmware_reply(Reply(REPLY_DONE, ack=1, entry=0, grant=FW_DONE, status=0x0666, command=1))
    model.run(8)
    answer = messages_after(model, first)
    assert [(message.kind, message.destination, message.status) for message in answer] == \
        [(FW_DONE, 6, 0x0666)]
    assert model.apb_read(REGISTER_DROPPED_REPLY_COUNT)[0] == 3
    assert model.in_sync and model.command_free == 64 and model.pat[0] is None


def test_writebacks_take_their_lookup_with_the_update_queue_full():
    # Credited traffic never fills a queue this fast, so the credit guard would retry the third beat.
    model = ready_model(credit_guard=False)
    for index in range(64):
        model.preload_directory(0, index, 0, 3, STATE_E, 1 << 5)
    fill_update_queue(model, 0, 7)
    start = model.edge
    sampled = []
    for index in range(64):
        if send(model, make_request(WRITEBACK, address(0, index, 3), 5, index), lag=3):
            sampled.append(model.edge)
    model.run(10)
    records = [decision(model, edge) for edge in sampled]
    assert any(record["queue_used"] >= 6 for record in records)
    assert all(not record["lost_port"] and record["reason"] == "written_back" for record in records)
    assert all(record["directory_hit"] and not record["cam_hit"] for record in records)
    assert model.violations == [] and model.dropped_updates == 0 and sampled[0] > start


def test_beats_after_rq_ready_falls_are_answered():
    model = ready_model()
    edges = []
    after_fall = []
    for index in range(60):
        edges.append(offer(model, make_request(READ_EXCL, address(0, index, 1), 2, index), lag=3))
        if not model.ready_history[-1]:
            after_fall.append(model.edge)
    model.run(8)
    assert after_fall
    assert [response(model, edge).tid for edge in edges] == list(range(60))
    assert all(not response(model, edge).retry for edge in after_fall)
    assert model.violations == [] and model.largest_update_queue <= 8


def test_beat_outside_its_credit_is_a_violation():
    model = ready_model()
    fill_update_queue(model, 0, 7)
    for index in range(4):
        model.step(make_request(READ_SHARED, address(0, 9, 9 + index), 2, index))
    assert len(model.violations) == 1 and "credit" in model.violations[0]


def test_offered_command_stays_offered_across_a_core_reset():
    model = ready_model("firmware")
    first = offer(model, make_request(READ_SHARED, 0x1000, 2, 1))
    offer(model, make_request(READ_SHARED, 0x2000, 2, 2))
    model.run(6)
    offered = commands_after(model, first)[0]
    model.assert_core_reset()
    model.run(3)
    model.release_core_reset()
    taken = model.read_commands()
    assert [command.kind for command in taken] == [COMMAND_REQUEST, COMMAND_RESET]
    assert taken[0] is offered and taken[1].sequence == 0
    model.run_until_ready()
    model.firmware_reply(Reply(REPLY_DONE, entry=0, grant=GRANT_E, command=offered.sequence))
    model.run(4)
    assert model.messages == []
    assert model.apb_read(REGISTER_DROPPED_REPLY_COUNT) == (1, False)


def test_answer_to_a_resent_command_cannot_act_on_a_reused_entry():
    model = ready_model("firmware")
    first = offer(model, make_request(READ_SHARED, 0x1000, 2, 1))
    model.run(6)
    old = commands_after(model, first)[0]
    model.firmware_reply(Reply(REPLY_DONE, ack=old.sequence, entry=0, grant=GRANT_S,
                               command=old.sequence))
    model.run(6)
    assert model.pat[0] is None
    second = offer(model, make_request(READ_SHARED, 0x3000, 4, 2))
    model.run(6)
    new = commands_after(model, second)[0]
    assert new.entry == 0 and new.sequence != old.sequence
    model.firmware_reply(Reply(REPLY_DONE, entry=0, grant=GRANT_S, command=old.sequence))
    model.firmware_reply(Reply(REPLY_REPLAY, entry=0, command=old.sequence))
    model.run(8)
    assert model.pat[0].waiting_firmware and len(model.messages) == 1
    assert model.apb_read(REGISTER_DROPPED_REPLY_COUNT) == (2, False)
    model.firmware_reply(Reply(REPLY_DONE, entry=0, grant=GRANT_S, command=new.sequence))
    model.run(6)
    assert [message.tid for message in model.messages] == [1, 2]


# Late writeback rule

REVISIONS = {"frozen": False, "eco": True}


def pending_eviction(rule, state=STATE_M, holders=1 << 11, bank=2, set_index=50, tag=77, **options):
    model = ready_model(late_writeback_rule=rule, **options)
    model.preload_directory(bank, set_index, 0, tag, state, holders)
    model.firmware_reply(Reply(REPLY_EVICT, block=block(bank, set_index, tag)))
    model.run(12, sn_ready=False)
    entry = next(item for item in model.pat if item is not None and item.firmware_eviction)
    return model, entry


def footprint(model):
    return (len(model.commands), sum(len(queue) for queue in model.bank_updates),
            [(item.index, item.data_received, frozenset(item.acks_pending))
             for item in model.pat if item is not None],
            dict(model.counters), model.error_status)


@pytest.mark.parametrize("revision", REVISIONS)
def test_non_holder_writeback_during_an_eviction(revision):
    print(f"revision {revision}: writeback from node 4 while node 11's block is evicted")
    model, entry = pending_eviction(REVISIONS[revision])
    before = footprint(model)
    stray = offer(model, make_request(WRITEBACK, address(2, 50, 77), 4, 0x40), sn_ready=False)
    model.run(6, sn_ready=False)
    record = decision(model, stray)
    assert (record["writeback"], record["cam_hit"], record["firmware_eviction"],
            record["directory_hit"], record["sharer_bit"]) == (True, True, True, False, False)
    assert response(model, stray).retry == (revision == "eco")
    assert record["reason"] == ("eviction_non_holder" if revision == "eco" else "busy")
    assert footprint(model) == before

    # the owner's own writeback still joins, and the eviction ends on its acknowledgment
    owner = offer(model, make_request(WRITEBACK, address(2, 50, 77), 11, 0x41), sn_ready=False)
    model.run(6)
    assert decision(model, owner)["reason"] == "joined" and not response(model, owner).retry
    model.acknowledge(entry.index, 11, data=False)
    model.run(4)
    assert model.pat[entry.index] is None

    # sent again, the writeback is looked up on its own and changes nothing
    again = offer(model, make_request(WRITEBACK, address(2, 50, 77), 4, 0x40))
    model.run(6)
    assert not response(model, again).retry and decision(model, again)["reason"] == "unchanged"
    assert not decision(model, again)["cam_hit"]
    assert model.directory_entry(2, 50, 0).state == STATE_I
    assert [message.kind for message in model.messages] == [SNOOP_INV]
    assert model.violations == []


@pytest.mark.parametrize("revision", REVISIONS)
def test_sharer_of_an_evicted_s_block_is_accepted(revision):
    model, entry = pending_eviction(REVISIONS[revision], STATE_S, 1 << 2 | 1 << 9)
    sharer = offer(model, make_request(WRITEBACK, address(2, 50, 77), 9, 1), sn_ready=False)
    other = offer(model, make_request(WRITEBACK, address(2, 50, 77), 5, 2), sn_ready=False)
    model.run(6, sn_ready=False)
    print(f"revision {revision}: sharer {decision(model, sharer)['reason']}, "
          f"other {decision(model, other)['reason']}")
    assert not response(model, sharer).retry and decision(model, sharer)["sharer_bit"]
    assert response(model, other).retry == (revision == "eco")
    assert model.pat[entry.index] is entry and entry.acks_pending == {2, 9}


def run_edges(model, last, requests=None, acknowledgments=None):
    # Each request is sampled, and each acknowledgment taken, at the edge that keys it.
    requests = requests or {}
    acknowledgments = acknowledgments or {}
    while model.edge < last:
        following = model.edge + 1
        if following in acknowledgments:
            model.acknowledge(*acknowledgments[following])
        word = requests.get(following)
        assert model.step(word) == (word is not None), f"edge {following}"


def retirement(model, entry):
    return next(edge for edge, index, _ in model.retirements if index == entry.index)


def test_writebacks_around_the_end_of_an_eviction():
    model, entry = pending_eviction(True)
    model.run(4)
    sampled = []
    for index in range(12):
        if index == 4:
            model.acknowledge(entry.index, 11, data=True)
        if send(model, make_request(WRITEBACK, address(2, 50, 77), 6, 0x60 + index)):
            sampled.append(model.edge)
    model.run(6)
    acknowledged = retirement(model, entry)
    print(f"acknowledgment taken at edge {acknowledged}; writebacks sampled at {sampled}")
    outcomes = [(edge >= acknowledged, response(model, edge).retry) for edge in sampled]
    assert all(retry != after for after, retry in outcomes)
    assert any(after for after, _ in outcomes) and not all(after for after, _ in outcomes)


@pytest.mark.parametrize("revision", REVISIONS)
@pytest.mark.parametrize("offset", [-4, -3, -2, -1, 0, 1])
def test_writeback_at_the_last_acknowledgment(revision, offset):
    model, entry = pending_eviction(REVISIONS[revision])
    model.run(4)
    sampled = model.edge + 6
    acknowledged = sampled - offset
    stray = make_request(WRITEBACK, address(2, 50, 77), 6, 0x61)
    run_edges(model, max(sampled, acknowledged) + 8, {sampled: stray},
              {acknowledged: (entry.index, 11, True)})
    record = decision(model, sampled)
    print(f"revision {revision}: acknowledgment at {acknowledged}, writeback at {sampled}, "
          f"{record['reason']}")

    # the table retries n = t - 1 or earlier, while the model's own entry still retires at t
    retried = revision == "eco" and offset < 0
    assert retirement(model, entry) == acknowledged
    assert response(model, sampled).retry == retried
    if revision == "eco":
        assert record["reason"] == ("eviction_non_holder" if retried else "unchanged")
    assert model.violations == []


def owner_joins_eviction(rule, gap):
    model, entry = pending_eviction(rule)
    model.run(4)
    model.acknowledge(entry.index, 11, data=False)
    model.run(4)
    assert entry.data_node == 11 and not entry.acks_pending
    owner = model.edge + 4
    requests = {owner: make_request(WRITEBACK, address(2, 50, 77), 11, 0x41),
                owner + gap: make_request(WRITEBACK, address(2, 50, 77), 6, 0x61)}
    run_edges(model, owner + gap + 8, requests)
    return model, entry, owner


@pytest.mark.parametrize("gap", [-1, 1, 2, 3])
def test_writeback_behind_the_owner_that_ends_the_eviction(gap):
    model, entry, owner = owner_joins_eviction(True, gap)
    stray = owner + gap
    record = decision(model, stray)
    print(f"owner's writeback at {owner}, the other at {stray}: {record['reason']}")

    # the table retries n = w + 1 or earlier, while the model's own entry retires at w + 3
    assert decision(model, owner)["reason"] == "joined" and not response(model, owner).retry
    assert retirement(model, entry) == owner + 3
    assert response(model, stray).retry == (gap <= 1)
    assert record["reason"] == ("eviction_non_holder" if gap <= 1 else "unchanged")
    assert model.violations == []


def test_frozen_revision_accepts_behind_the_owner():
    model, _, owner = owner_joins_eviction(False, 1)
    print(f"frozen: owner's writeback at {owner}, the other {decision(model, owner + 1)['reason']}")
    assert not response(model, owner + 1).retry and not response(model, owner).retry


@pytest.mark.parametrize("gap, retried", [(2, True), (3, False)])
def test_lower_eviction_settling_beside_moves_the_end(gap, retried):
    # Eviction 0 settles on its acknowledgment and eviction 1 on its owner's writeback in the same
    # cycle, so eviction 1 retires one edge later than it would alone.
    model = ready_model(late_writeback_rule=True)
    model.preload_directory(2, 50, 0, 77, STATE_M, 1 << 11)
    model.preload_directory(1, 9, 2, 33, STATE_E, 1 << 7)
    model.firmware_reply(Reply(REPLY_EVICT, block=block(2, 50, 77)))
    model.firmware_reply(Reply(REPLY_EVICT, block=block(1, 9, 33)))
    model.run(16)
    first, second = model.pat[0], model.pat[1]
    assert first.block == block(2, 50, 77) and second.block == block(1, 9, 33)
    model.acknowledge(second.index, 7, data=False)
    model.run(4)

    owner = model.edge + 4
    acknowledged = owner + 2
    requests = {owner: make_request(WRITEBACK, address(1, 9, 33), 7, 0x41),
                owner + gap: make_request(WRITEBACK, address(1, 9, 33), 6, 0x61)}
    run_edges(model, owner + gap + 8, requests, {acknowledged: (first.index, 11, True)})
    print(f"acknowledgment of entry 0 at {acknowledged}, owner of entry 1 at {owner}, "
          f"the other at {owner + gap}: {decision(model, owner + gap)['reason']}")
    assert decision(model, owner)["reason"] == "joined"
    assert retirement(model, first) == acknowledged and retirement(model, second) == owner + 3
    assert response(model, owner + gap).retry == retried


def admit_eviction(model, bank, set_index, tag):
    model.firmware_reply(Reply(REPLY_EVICT, block=block(bank, set_index, tag)))
    for _ in range(20):
        model.step()
        if model.action_in_flight:
            return model.edge
    raise AssertionError("eviction never entered D1")


@pytest.mark.parametrize("revision", REVISIONS)
def test_writebacks_one_and_two_behind_the_eviction(revision):
    model = ready_model(late_writeback_rule=REVISIONS[revision])
    model.preload_directory(1, 9, 2, 33, STATE_E, 1 << 7)
    evict = admit_eviction(model, 1, 9, 33)
    stray = offer(model, make_request(WRITEBACK, address(1, 9, 33), 3, 1), sn_ready=False)
    owner = offer(model, make_request(WRITEBACK, address(1, 9, 33), 7, 2), sn_ready=False)
    model.run(6, sn_ready=False)
    print(f"revision {revision}: eviction in D1 at {evict}, writebacks sampled at {stray} and {owner}")
    assert (stray, owner) == (evict + 1, evict + 2)
    # the eviction's own update reaches both by forwarding, yet the bit comes from its holder vector
    assert not decision(model, stray)["directory_hit"] and not decision(model, owner)["directory_hit"]
    assert response(model, stray).retry == (revision == "eco")
    assert decision(model, owner)["reason"] == "joined" and not response(model, owner).retry


@pytest.mark.parametrize("revision", REVISIONS)
def test_owner_writeback_ahead_of_the_eviction_makes_it_miss(revision):
    model = ready_model(late_writeback_rule=REVISIONS[revision])
    model.preload_directory(1, 9, 2, 33, STATE_E, 1 << 7)
    owner = offer(model, make_request(WRITEBACK, address(1, 9, 33), 7, 2))
    model.firmware_reply(Reply(REPLY_EVICT, block=block(1, 9, 33)))
    model.run(2)
    stray = offer(model, make_request(WRITEBACK, address(1, 9, 33), 3, 1))
    model.run(8)
    reasons = [record["reason"] for record in model.decisions if record["sampled"] > owner - 1]
    print(f"revision {revision}: {reasons}")
    assert decision(model, owner)["reason"] == "written_back"
    assert "evict_miss" in reasons and all(item is None for item in model.pat)
    assert not response(model, stray).retry


@pytest.mark.parametrize("revision", REVISIONS)
def test_core_reset_ends_the_eviction_and_the_writeback_is_accepted_after(revision):
    model, entry = pending_eviction(REVISIONS[revision])
    stray = offer(model, make_request(WRITEBACK, address(2, 50, 77), 4, 0x40), sn_ready=False)
    model.run(6, sn_ready=False)
    assert response(model, stray).retry == (revision == "eco")
    in_flight = offer(model, make_request(WRITEBACK, address(2, 50, 77), 4, 0x41), sn_ready=False)
    replies = len(model.responses)
    model.assert_core_reset()
    model.run(3)
    model.release_core_reset()
    model.run_until_ready()
    assert len(model.responses) == replies and in_flight > stray
    assert all(item is None for item in model.pat)
    model.program_window(0, 0, 0, "local")
    model.sync_firmware()
    model.run(4)
    again = offer(model, make_request(WRITEBACK, address(2, 50, 77), 4, 0x40))
    model.run(6)
    assert not response(model, again).retry and decision(model, again)["reason"] == "unchanged"


@pytest.mark.parametrize("revision", REVISIONS)
def test_rule_with_the_pat_full(revision):
    model = split_model(late_writeback_rule=REVISIONS[revision])
    fill_with_firmware_entries(model, 30)
    model.preload_directory(2, 50, 0, 77, STATE_M, 1 << 11)
    model.firmware_reply(Reply(REPLY_EVICT, block=block(2, 50, 77)))
    model.run(12, sn_ready=False)
    assert all(item is not None for item in model.pat[:31]) and model.pat[31] is None
    read = offer(model, make_request(READ_SHARED, address(3, 1, 1), 4, 0x50), sn_ready=False)
    stray = offer(model, make_request(WRITEBACK, address(2, 50, 77), 4, 0x51), sn_ready=False)
    model.run(6, sn_ready=False)
    print(f"revision {revision}: read {decision(model, read)['reason']}, "
          f"writeback {decision(model, stray)['reason']}")
    assert decision(model, read)["reason"] == "S5"
    assert decision(model, stray)["reason"] == ("eviction_non_holder" if revision == "eco" else "busy")
    assert model.pat[31] is None


@pytest.mark.parametrize("revision", REVISIONS)
def test_rule_with_the_command_queue_low(revision):
    model = split_model(late_writeback_rule=REVISIONS[revision])
    model.preload_directory(2, 50, 0, 77, STATE_M, 1 << 11)
    model.firmware_reply(Reply(REPLY_EVICT, block=block(2, 50, 77)))
    model.run(12, sn_ready=False)
    entry = next(item for item in model.pat if item is not None)
    for index in range(52):
        offer(model, make_request(WRITEBACK, FIRMWARE_REGION | index << 12, 1, index), sn_ready=False)
    model.run(6, sn_ready=False)
    assert model.command_free == 12 and model.rq_ready
    commands = len(model.commands)
    stray = offer(model, make_request(WRITEBACK, address(2, 50, 77), 4, 0x51), sn_ready=False)
    model.run(6, sn_ready=False)
    assert response(model, stray).retry == (revision == "eco") and len(model.commands) == commands

    # A non-holder writeback with wrong parity is not covered by the rule and hands the entry over.
    parity = offer(model, make_request(WRITEBACK, address(2, 50, 77), 4, 0x52, bad_lanes=(3,)),
                   sn_ready=False)
    model.run(6, sn_ready=False)
    assert not response(model, parity).retry
    assert decision(model, parity)["reason"] == "parity_handoff" and entry.waiting_firmware
    assert model.commands[-1].kind == COMMAND_PARITY and model.commands[-1].entry == entry.index


@pytest.mark.parametrize("revision", REVISIONS)
def test_writeback_to_a_firmware_window_is_not_covered(revision):
    model = split_model(late_writeback_rule=REVISIONS[revision])
    model.preload_directory(0, 0, 0, tag_of(FIRMWARE_REGION >> 6), STATE_M, 1 << 11)
    model.firmware_reply(Reply(REPLY_EVICT, block=FIRMWARE_REGION >> 6))
    model.run(12, sn_ready=False)
    assert any(item is not None and item.firmware_eviction for item in model.pat)
    sampled = offer(model, make_request(WRITEBACK, FIRMWARE_REGION, 4, 0x70), sn_ready=False)
    model.run(6, sn_ready=False)
    assert not response(model, sampled).retry
    assert model.commands[-1].kind == COMMAND_REQUEST


def test_retried_writeback_is_accepted_once_the_eviction_ends():
    model, entry = pending_eviction(True)
    request = make_request(WRITEBACK, address(2, 50, 77), 4, 0x40)
    outcomes = []
    for attempt in range(40):
        if attempt == 10:
            model.acknowledge(entry.index, 11, data=True)
        sampled = offer(model, request)
        model.run(4)
        outcomes.append(response(model, sampled).retry)
        if not outcomes[-1]:
            break
    print(f"attempts {len(outcomes)}, retried {outcomes.count(True)}")
    assert outcomes[-1] is False and outcomes.count(True) >= 10
    assert model.pat[entry.index] is None and [message.kind for message in model.messages] == [SNOOP_INV]


# Credit guard

GUARD_REVISIONS = {"frozen": {"late_writeback_rule": False}, "eco": {"credit_guard": False},
                   "guard": {}}
GUARD = GUARD_REVISIONS["guard"]


def beat(model, word, sn_ready=True):
    # present a beat whatever rq_ready says, as a ring stop past its credit does
    assert model.step(word, sn_ready=sn_ready)
    return model.edge


def firmware_writeback(index, source=1):
    return make_request(WRITEBACK, FIRMWARE_REGION | index << 12, source, index & 0xFFFF)


def fill_command_queue(model, free, first=0x300, sn_ready=True):
    # one writeback to the firmware window every fourth edge, each written before the next is sampled
    index = first
    while model.command_free > free:
        assert index < first + 128, f"the command queue stays at {model.command_free} free"
        beat(model, firmware_writeback(index), sn_ready)
        model.run(3, sn_ready=sn_ready)
        index += 1
    model.run(4, sn_ready=sn_ready)
    assert model.command_free == free
    return index


def acknowledge_commands(model):
    queued = model.command_queue[model.command_acked:]
    model.firmware_reply(Reply(REPLY_ACK, ack=queued[-1].sequence))
    model.run(2)


def protocol_violations(model):
    return [item for item in model.violations if "credit" not in item]


def command_free_in_status(model):
    return model.apb_read(REGISTER_STATUS)[0] >> 8 & 0x7F


def test_credit_guard_needs_the_late_rule():
    with pytest.raises(ValueError):
        SkagwayPE(late_writeback_rule=False, credit_guard=True)


@pytest.mark.parametrize("revision", GUARD_REVISIONS)
def test_overrun_with_one_and_no_command_slot_free(revision):
    model = split_model(**GUARD_REVISIONS[revision])
    fill_command_queue(model, 1)
    assert not model.rq_ready
    one = beat(model, firmware_writeback(0x7F0, 2))
    model.run(6)
    assert not response(model, one).retry and model.command_free == 0
    assert model.commands[-1].tid == 0x7F0

    before = footprint(model)
    none = beat(model, firmware_writeback(0x7F1, 2))
    model.run(6)
    record = decision(model, none)
    print(f"revision {revision}: writeback with no slot free {record['reason']}, "
          f"STATUS free {command_free_in_status(model)}, rq_ready {model.rq_ready}")
    assert not model.rq_ready and command_free_in_status(model) == 0
    if revision != "guard":
        # the model drops the command where the RTL writes it over the oldest unacknowledged one
        assert not response(model, none).retry
        assert any("command dropped" in item for item in model.violations)
        return
    assert response(model, none).retry and record["reason"] == "credit_guard"
    assert footprint(model) == before and protocol_violations(model) == []

    # sent again once firmware has acknowledged, it is written like any other
    acknowledge_commands(model)
    assert model.command_free == 64 and model.rq_ready
    again = offer(model, firmware_writeback(0x7F1, 2))
    model.run(6)
    assert not response(model, again).retry and model.commands[-1].tid == 0x7F1


@pytest.mark.parametrize("ahead, retried, free_after", [
    ("firmware writeback", True, 0), ("local writeback", True, 1), ("local read", False, 0),
    (None, False, 0)])
def test_overrun_beat_behind_another_with_one_slot_free(ahead, retried, free_after):
    model = split_model(**GUARD)
    fill_command_queue(model, 1)
    words = {"firmware writeback": firmware_writeback(0x7F0, 2),
             "local writeback": make_request(WRITEBACK, address(1, 7, 5), 2, 0x7F0),
             "local read": make_request(READ_SHARED, address(1, 7, 5), 2, 0x7F0)}
    if ahead is None:
        model.step()
    else:
        beat(model, words[ahead])
    behind = beat(model, firmware_writeback(0x7F1, 3))
    model.run(6)
    print(f"{ahead} one edge ahead: {decision(model, behind)['reason']}, {model.command_free} free after")
    assert response(model, behind).retry == retried
    assert model.command_free == free_after and protocol_violations(model) == []


@pytest.mark.parametrize("offset, retried", [(-1, False), (0, False), (1, True), (2, True)])
def test_overrun_beat_against_the_acknowledgment_that_frees_a_slot(offset, retried):
    # the writeback is sampled at n, and the acknowledgment of the oldest command is taken at n + 1 + offset
    model = split_model(**GUARD)
    fill_command_queue(model, 0)
    oldest = model.command_queue[model.command_acked]
    sampled = model.edge + 4
    acknowledged = sampled + 1 + offset
    while model.edge < sampled + 8:
        following = model.edge + 1
        if following == acknowledged:
            model.firmware_reply(Reply(REPLY_ACK, ack=oldest.sequence))
        model.step(firmware_writeback(0x7F1, 2) if following == sampled else None)
    print(f"acknowledgment at n + {acknowledged - sampled}: {decision(model, sampled)['reason']}")
    assert response(model, sampled).retry == retried
    assert model.command_free == (1 if retried else 0) and protocol_violations(model) == []


@pytest.mark.parametrize("revision", ["eco", "guard"])
def test_late_rule_and_eviction_during_an_overrun(revision):
    model = split_model(**GUARD_REVISIONS[revision])
    fill_command_queue(model, 0, sn_ready=False)

    # the eviction needs no command, so it takes its entry with the queue full
    model.preload_directory(2, 50, 0, 77, STATE_M, 1 << 11)
    model.firmware_reply(Reply(REPLY_EVICT, block=block(2, 50, 77)))
    model.run(12, sn_ready=False)
    entry = next(item for item in model.pat if item is not None and item.firmware_eviction)
    assert model.command_free == 0 and entry.data_node == 11

    before = footprint(model)
    stray = beat(model, make_request(WRITEBACK, address(2, 50, 77), 4, 0x40), sn_ready=False)
    model.run(6, sn_ready=False)
    owner = beat(model, make_request(WRITEBACK, address(2, 50, 77), 11, 0x41), sn_ready=False)
    model.run(6, sn_ready=False)
    print(f"revision {revision}: stray {decision(model, stray)['reason']}, "
          f"owner {decision(model, owner)['reason']}")
    assert response(model, stray).retry
    if revision == "eco":
        assert decision(model, stray)["reason"] == "eviction_non_holder"
        assert not response(model, owner).retry and entry.data_received
        return
    assert decision(model, stray)["reason"] == "credit_guard"
    assert response(model, owner).retry and decision(model, owner)["reason"] == "credit_guard"

    # a parity writeback hands nothing over and counts nothing
    parity = beat(model, make_request(WRITEBACK, address(2, 50, 77), 4, 0x42, bad_lanes=(3,)),
                  sn_ready=False)
    model.run(6, sn_ready=False)
    assert response(model, parity).retry and not entry.waiting_firmware
    assert footprint(model) == before and not entry.data_received

    # with room again the owner joins, the eviction ends and the stray is accepted
    acknowledge_commands(model)
    owner = offer(model, make_request(WRITEBACK, address(2, 50, 77), 11, 0x41))
    model.run(6)
    assert decision(model, owner)["reason"] == "joined"
    model.acknowledge(entry.index, 11, data=False)
    model.run(6)
    assert model.pat[entry.index] is None
    stray = offer(model, make_request(WRITEBACK, address(2, 50, 77), 4, 0x40))
    model.run(6)
    assert not response(model, stray).retry and protocol_violations(model) == []


def test_every_writeback_is_retried_while_the_queue_is_full():
    model = split_model(**GUARD)
    fill_command_queue(model, 0)
    model.preload_directory(1, 3, 0, 9, STATE_M, 1 << 5)
    model.preload_directory(2, 4, 0, 10, STATE_M, 1 << 6)
    model.corrupt_directory(2, 4, 1)
    before = footprint(model)
    words = {"owner": make_request(WRITEBACK, address(1, 3, 9), 5, 0x50),
             "directory parity": make_request(WRITEBACK, address(2, 4, 10), 6, 0x51),
             "lane 3 parity": make_request(WRITEBACK, address(1, 3, 9), 5, 0x52, bad_lanes=(3,)),
             "firmware window": firmware_writeback(0x7F3, 7)}
    for name, word in words.items():
        sampled = beat(model, word)
        model.run(6)
        print(f"{name}: {decision(model, sampled)['reason']}")
        assert response(model, sampled).retry and decision(model, sampled)["reason"] == "credit_guard"
    assert footprint(model) == before
    assert model.directory_entry(1, 3, 0).state == STATE_M

    # requests other than writebacks keep their own rules
    read = beat(model, make_request(READ_SHARED, address(3, 8, 1), 2, 0x53))
    firmware_read = beat(model, make_request(READ_SHARED, FIRMWARE_REGION | 0x7F4000, 2, 0x54))
    model.run(6)
    assert decision(model, read)["reason"] == "fast" and decision(model, firmware_read)["reason"] == "S6"

    acknowledge_commands(model)
    owner = offer(model, words["owner"])
    model.run(6)
    assert decision(model, owner)["reason"] == "written_back" and protocol_violations(model) == []


def test_core_reset_in_mid_overrun():
    model = split_model(**GUARD)
    fill_command_queue(model, 0)
    beat(model, firmware_writeback(0x7F1, 2))
    beat(model, firmware_writeback(0x7F2, 2))
    replies = len(model.responses)
    model.assert_core_reset()
    model.run(3)
    model.release_core_reset()

    # the first edge after rst_n rises takes no beat, because the directory clear has begun
    assert not model.step(firmware_writeback(0x7F3, 2))
    model.run_until_ready()
    assert len(model.responses) == replies
    assert model.command_free == 63 and model.commands[-1].kind == COMMAND_RESET

    # the first beat after rq_ready rises is decided as in normal operation (no window yet: ERROR)
    first = beat(model, firmware_writeback(0x7F4, 2))
    model.run(6)
    print(f"first beat after the clear: {decision(model, first)['reason']}")
    assert not response(model, first).retry and decision(model, first)["reason"] == "error"
    assert model.command_free == 62 and protocol_violations(model) == []


@pytest.mark.parametrize("revision", GUARD_REVISIONS)
def test_core_flush_ends_in_mid_overrun(revision):
    # rst_n with fw_rst_n held: the directory clear ends while the queue flush is still open
    model = split_model(**GUARD_REVISIONS[revision])
    fill_command_queue(model, 0)
    model.assert_firmware_reset()
    model.assert_core_reset()
    model.run(3)
    model.release_core_reset()
    model.program_window(0, FIRMWARE_REGION, FIRMWARE_MASK, "firmware")
    model.program_window(1, 0, 0, "local")
    while not model.clear_done:
        model.step()
    assert model.command_free == 0 and model.command_queue == [] and not model.rq_ready

    # writebacks every edge, and fw_rst_n rises among them
    held = [beat(model, make_request(WRITEBACK, address(1, 7, 5), 2, 0x60)),
            beat(model, firmware_writeback(0x61, 2))]
    model.run(6)
    stream = []
    for index in range(10):
        if index == 4:
            model.release_firmware_reset()
        stream.append(beat(model, firmware_writeback(0x700 + index, 2)))
    model.run(6)

    # the count jumps from 0 to 63 at the edge that writes RESET
    reset_edge = model.command_queue[0].edge
    boundary = reset_edge - 2
    assert model.command_queue[0].kind == COMMAND_RESET and boundary in stream
    first = model.command_queue[1]
    print(f"revision {revision}: RESET at {reset_edge}, writeback at {boundary} "
          f"{decision(model, boundary)['reason']}, first command {first.name} tid {first.tid:#x}")

    # the writeback decided in D1 in the flush's last cycle is taken with 63 free and no entry
    tid = 0x700 + stream.index(boundary)
    assert not response(model, boundary).retry
    assert (first.kind, first.tid, first.has_entry, first.sequence) == (COMMAND_REQUEST, tid, False, 1)
    assert all(entry is None for entry in model.pat)
    before = held + [edge for edge in stream if edge < boundary]
    if revision != "guard":
        # without the guard a firmware-window writeback taken in the flush loses its command
        assert not any(response(model, edge).retry for edge in before)
        assert any("command lost in the core flush" in item for item in model.violations)
        return
    assert all(decision(model, edge)["reason"] == "credit_guard" for edge in before)
    written = [command.tid for command in model.command_queue[1:]]
    assert written == list(range(tid, tid + len(written)))
    assert protocol_violations(model) == []


def test_firmware_reset_in_mid_overrun():
    model = split_model(**GUARD)
    fill_command_queue(model, 0)
    queued = model.command_queue[model.command_acked:]
    assert len(queued) == 64
    model.assert_firmware_reset()
    during = beat(model, firmware_writeback(0x7F1, 2))
    model.run(6)
    model.release_firmware_reset()

    # the first beat after fw_rst_n rises still finds the queue full
    first = beat(model, firmware_writeback(0x7F2, 2))
    model.run(6)
    assert response(model, during).retry and response(model, first).retry
    assert decision(model, first)["reason"] == "credit_guard" and model.command_free == 0

    # every unacknowledged command is sent again, oldest first, none written over
    resent = model.read_commands()
    assert resent == queued
    assert [command.sequence for command in resent] == \
        [(queued[0].sequence + step) % 128 for step in range(64)]
    acknowledge_commands(model)
    again = offer(model, firmware_writeback(0x7F2, 2))
    model.run(6)
    assert not response(model, again).retry and model.commands[-1].tid == 0x7F2
    assert protocol_violations(model) == []


@pytest.mark.parametrize("revision", GUARD_REVISIONS)
@pytest.mark.parametrize("acknowledgment", ["behind", "own"])
def test_action_that_needs_a_command_takes_the_acknowledgment_behind_it(revision, acknowledgment):
    # an EVICT into a set with a directory parity error needs a slot for its DIR_PARITY command
    model = split_model(**GUARD_REVISIONS[revision])
    model.preload_directory(2, 5, 0, 0x1234, STATE_E, 1 << 2)
    model.corrupt_directory(2, 5, 0)
    fill_command_queue(model, 10)
    assert model.rq_ready
    newest = model.command_queue[-1].sequence
    victim = block(2, 5, 0x1234)
    sent = model.edge
    if acknowledgment == "own":
        model.firmware_reply(Reply(REPLY_EVICT, ack=newest, block=victim))
    else:
        model.firmware_reply(Reply(REPLY_EVICT, block=victim))
        model.firmware_reply(Reply(REPLY_ACK, ack=newest))
    model.run(40)
    retries = [item for item in model.decisions
               if item["edge"] > sent and item["reason"] == "action_S6"]
    written = [command.kind for command in commands_after(model, sent)]
    print(f"acknowledgment {acknowledgment}: {len(retries)} S6 retries, {model.command_free} free, "
          f"commands {written}")

    # the action writes its command once the acknowledgment has freed the slots
    assert written == [COMMAND_DIR_PARITY] and model.command_free == 63
    assert not model.reply_queue and model.pending_action is None and not model.action_in_flight
    assert model.violations == []


@pytest.mark.parametrize("revision", GUARD_REVISIONS)
def test_overrun_past_a_full_update_queue(revision):
    # nodes 0 to 12 each own a block of bank 0, and their writebacks come every edge past the credit
    model = ready_model(**GUARD_REVISIONS[revision])
    words = []
    for node in range(13):
        model.preload_directory(0, 10 + node, 0, 100 + node, STATE_E, 1 << node)
        words.append(make_request(WRITEBACK, address(0, 10 + node, 100 + node), node, 0x80 + node))
    start = model.edge + 1
    sampled = [beat(model, word) for word in words]
    model.run(8)
    late = [edge - start for edge in sampled
            if f"edge {edge}: request beat outside its credit" in model.violations]
    retried = [edge - start for edge in sampled if response(model, edge).retry]
    print(f"revision {revision}: beats past the credit from n + {late[0]}, retried {retried}, "
          f"dropped updates {model.dropped_updates}")
    assert late[0] == 8
    if revision != "guard":
        assert retried == [] and model.dropped_updates > 0
        assert any("update queue overflow" in item for item in model.violations)
        return

    # a writeback whose update could overflow the queue is retried and changes nothing
    assert retried and retried[0] == 8 and model.dropped_updates == 0
    assert all(decision(model, start + offset)["guard"] == "update_queue" for offset in retried)
    assert model.largest_update_queue <= 8 and protocol_violations(model) == []
    for node in range(13):
        expected = STATE_E if node in retried else STATE_I
        assert model.directory_entry(0, 10 + node, 0).state == expected

    # sent again within the credit, they are accepted and every way is freed
    for node in retried:
        again = offer(model, words[node])
        model.run(6)
        assert decision(model, again)["reason"] == "written_back"
    assert all(model.directory_entry(0, 10 + node, 0).state == STATE_I for node in range(13))
    read = offer(model, make_request(READ_SHARED, address(0, 22, 112), 20, 0x99))
    model.run(8)
    assert [message.kind for message in messages_after(model, read)] == [GRANT_E]
    assert protocol_violations(model) == []


def owners_in_bank_zero(model, count=13):
    words = []
    for node in range(count):
        model.preload_directory(0, 10 + node, 0, 100 + node, STATE_E, 1 << node)
        words.append(make_request(WRITEBACK, address(0, 10 + node, 100 + node), node, 0x80 + node))
    return words


def test_read_past_the_credit_into_a_full_bank_is_retried():
    # eight writebacks to bank 0 on consecutive edges, a read as the first beat past the credit, then four more
    model = ready_model()
    writebacks = owners_in_bank_zero(model)
    read = make_request(READ_SHARED, address(0, 40, 7), 20, 0x99)
    sampled = [beat(model, word) for word in writebacks[:8] + [read] + writebacks[8:12]]
    model.run(8)
    edge = sampled[8]
    record = decision(model, edge)
    print(f"read past the credit: {record['reason']} ({record.get('guard')}), "
          f"{model.dropped_updates} updates dropped")
    assert f"edge {edge}: request beat outside its credit" in model.violations
    assert not any(f"edge {earlier}: request" in item for earlier in sampled[:8]
                   for item in model.violations)

    # it kept its lookup, so only the guard retries it, and it leaves nothing behind
    assert response(model, edge).retry and not record["lost_port"]
    assert (record["reason"], record["guard"]) == ("credit_guard", "update_queue")
    assert model.dropped_updates == 0 and protocol_violations(model) == []
    assert all(entry is None for entry in model.pat) and model.messages == []
    assert model.find_block(block(0, 40, 7)) == (None, None)

    # sent again within the credit, it is granted
    again = offer(model, read)
    model.run(8)
    assert decision(model, again)["reason"] == "fast"
    assert [message.kind for message in messages_after(model, again)] == [GRANT_E]
    assert protocol_violations(model) == []


def test_eviction_in_a_gap_of_an_overrun_into_a_full_bank_is_retried():
    model = ready_model()
    writebacks = owners_in_bank_zero(model)
    model.preload_directory(0, 60, 1, 55, STATE_E, 1 << 21)

    # the EVICT waits behind eight writebacks, takes the one-cycle gap, and four more follow
    model.firmware_reply(Reply(REPLY_EVICT, block=block(0, 60, 55)))
    sampled = [beat(model, word) for word in writebacks[:8]]
    model.step()
    gap = model.edge
    assert model.slots[gap].action is not None
    sampled.append(beat(model, writebacks[8]))
    outstanding = model.update_queue_used(0) + int(model.x3_register is not None)
    sampled += [beat(model, word) for word in writebacks[9:]]
    model.run(8)
    first = next(item for item in model.decisions if item["sampled"] == gap)
    print(f"EVICT in the gap: {first['reason']} with {outstanding} updates and one writeback ahead, "
          f"{model.dropped_updates} updates dropped")
    assert outstanding + 1 == 8 and first["reason"] == "action_credit_guard"
    assert model.dropped_updates == 0 and protocol_violations(model) == []

    # it enters D1 again after the overrun and evicts the block
    model.run(20)
    evictions = [item for item in model.decisions if item.get("action") == REPLY_EVICT]
    assert evictions[-1]["reason"] == "evict" and evictions[-1]["sampled"] > gap
    assert model.directory_entry(0, 60, 1).state == STATE_I
    assert [(message.kind, message.destination) for message in model.messages] == [(SNOOP_INV, 21)]

    # every accepted writeback's update is in the directory
    for node, edge in enumerate(sampled):
        expected = STATE_E if response(model, edge).retry else STATE_I
        assert model.directory_entry(0, 10 + node, 0).state == expected
    assert model.dropped_updates == 0 and protocol_violations(model) == []


def test_credited_burst_can_send_an_eviction_back():
    # a read and then writebacks to bank 0 with the credit kept, and an EVICT that waits behind them
    model = ready_model()
    writebacks = owners_in_bank_zero(model)
    model.preload_directory(0, 60, 1, 55, STATE_E, 1 << 21)
    sampled = [offer(model, make_request(READ_SHARED, address(0, 100, 3), 22, 0x200), lag=3)]
    model.firmware_reply(Reply(REPLY_EVICT, block=block(0, 60, 55)))
    for word in writebacks:
        if send(model, word, lag=3):
            sampled.append(model.edge)
    model.run(40)
    evictions = [item for item in model.decisions if item.get("action") == REPLY_EVICT]
    print(f"{len(sampled)} credited beats, EVICT decisions {[item['reason'] for item in evictions]}, "
          f"largest update queue {model.largest_update_queue}")

    # no ring request meets the guard, but the EVICT in the first empty D1 slot counts 8 ahead of it
    assert model.violations == [] and not any(response(model, edge).retry for edge in sampled)
    assert evictions[0]["reason"] == "action_credit_guard" and evictions[-1]["reason"] == "evict"
    assert model.largest_update_queue <= 6 and model.dropped_updates == 0
    assert model.directory_entry(0, 60, 1).state == STATE_I


def test_credited_traffic_never_meets_the_guard():
    model = split_model(**GUARD)

    # a credited burst from 8 free slots leaves at least 1
    fill_command_queue(model, 8)
    sampled = []
    for index in range(12):
        if send(model, firmware_writeback(0x500 + index, 2), lag=3):
            sampled.append(model.edge)
    model.run(8)
    print(f"credited burst: {len(sampled)} beats, {model.command_free} slots free after")
    assert len(sampled) == 7 and model.command_free == 1
    assert not any(response(model, edge).retry for edge in sampled)

    # a writeback storm with firmware draining slowly is never retried
    acknowledge_commands(model)
    offered = 0
    for cycle in range(600):
        if cycle % 3 == 0:
            commands = model.read_commands(limit=1)
            if commands:
                model.firmware_reply(Reply(REPLY_ACK, ack=commands[0].sequence))
        if send(model, firmware_writeback(0x1000 + offered, 1), lag=3):
            offered += 1
    model.run(8)
    assert offered > 100 and all(not item.retry for item in model.responses)
    assert model.violations == []
