#!/usr/bin/env python3
# Reference model self-tests

import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import air
import formats as fmt
import gen_cases
import lane
import longcode as lc
import slice_model as sm
import update


# Long code

def test_z2_masks_follow_from_the_shift():
    mask_x, mask_y = lc.z2_masks_from_shift()
    assert mask_x == lc.Z2_MASK_X == (1 << 4) | (1 << 7) | (1 << 18)
    assert mask_y == lc.Z2_MASK_Y == (1 << 4) | (1 << 6) | (1 << 17)


def test_z2_is_the_shifted_z1_sequence():
    x, y = lc.frame_start(0x35A7C1)
    jump_x = lc.mat_pow(lc.STEP_X, lc.Z2_SHIFT)
    jump_y = lc.mat_pow(lc.STEP_Y, lc.Z2_SHIFT)
    for _ in range(64):
        _, z2 = lc.chip_bits(x, y)
        shifted = (lc.mat_apply(jump_x, x) ^ lc.mat_apply(jump_y, y)) & 1
        assert z2 == shifted
        x, y = lc.step_x(x), lc.step_y(y)


def test_frame_wrap_matrix_returns_x_to_its_frame_start():
    for code_number in (0, 1, 0xABCDEF):
        start_x, start_y = lc.frame_start(code_number)
        x, y = start_x, start_y
        for block in range(lc.FRAME_BLOCKS):
            x, y = lc.write_back_state(x, y, block)
        assert (x, y) == (start_x, start_y)


def test_block_code_advances_the_state_256_steps():
    x, y = lc.frame_start(77)
    _, _, x_next, y_next = lc.block_code(x, y)
    assert (x_next, y_next) == lc.advance_block(x, y)
    assert (x_next, y_next) == lc.state_at_block(77, 1)


def test_first_chips_of_code_zero_by_hand():
    # x holds a single 1 at bit 24 and y is all ones, so z1 = y = 1 until x's 1 reaches bit 0
    c1_neg, s_neg, _, _ = lc.block_code(*lc.frame_start(0))
    assert c1_neg[:24] == [1] * 24
    assert c1_neg[24:26] == [0, 0]
    assert s_neg[0] == 1 and s_neg[1] == 0


# Datapath

def test_descramble_by_hand():
    y_i, y_q = lane.descramble(np.array([[3]]), np.array([[5]]), [1], [0])
    assert (int(y_i[0, 0]), int(y_q[0, 0])) == (-8, -2)
    y_i, y_q = lane.descramble(np.array([[3]]), np.array([[5]]), [0], [1])
    assert (int(y_i[0, 0]), int(y_q[0, 0])) == (-2, 8)


def test_weight_rounds_and_saturates():
    y_i = np.array([[100, 256, -256, 0, 0]])
    y_q = np.array([[50, 0, 0, 0, 0]])
    w_i, w_q = lane.weight(y_i, y_q, [20], [-10], [1])
    assert w_i[0, 0] == 6 and w_q[0, 0] == 8
    w_i, _ = lane.weight(np.array([[256, -256, -1, 1]]), np.zeros((1, 4), dtype=np.int64), [127], [0], [1])
    assert list(w_i[0]) == [127, -127, 0, 0]
    w_i, w_q = lane.weight(y_i, y_q, [20], [-10], [0])
    assert not w_i.any() and not w_q.any()


def test_tree_cycle_model_matches_butterfly_and_ovsf():
    rng = np.random.default_rng(11)
    chips = rng.integers(-128, 128, (6, 256)) + 1j * rng.integers(-128, 128, (6, 256))
    following = rng.integers(-128, 128, (6, 256)) + 1j * rng.integers(-128, 128, (6, 256))
    idle = rng.integers(-128, 128, (6, 4)) + 1j * rng.integers(-128, 128, (6, 4))
    outputs, first_cycles = lane.tree_cycles(chips, following, idle, rng=rng)
    nodes, exits = lane.tree_nodes_from_cycles(outputs)
    direct = lane.tree_direct(chips)
    for level in range(1, lane.LEVELS + 1):
        assert first_cycles[level] == lane.entry_input_cycle(level)
        assert np.array_equal(nodes[level], direct[level])
        for code in range(1 << level):
            assert np.array_equal(direct[level][:, code, :], lane.ovsf_correlate(chips, 1 << level, code))
            for symbol in range(256 >> level):
                assert exits[level][code, symbol] == lane.node_exit_cycle(level, code, symbol)


def test_exit_cycles_of_the_specification():
    assert lane.node_exit_cycle(8, 0, 0) == 263
    for level in range(3, 9):
        sf = 1 << level
        assert lane.node_exit_cycle(level, sf // 4, 256 // sf - 1) == 257 + level
    assert max(lane.node_exit_cycle(2, code, 63) for code in (1, 2, 3)) == 260


def test_ovsf_codes_by_hand():
    assert list(lane.ovsf_code(4, 1)) == [1, 1, -1, -1]
    assert list(lane.ovsf_code(4, 2)) == [1, -1, 1, -1]
    assert list(lane.ovsf_code(4, 3)) == [1, -1, -1, 1]
    assert list(lane.ovsf_code(8, 2)) == [1, 1, -1, -1, 1, 1, -1, -1]


def test_entry_numbering():
    counts = [lane.symbol_count(node_set) for node_set in range(10)]
    assert counts == [1, 65, 33, 17, 9, 5, 3, 2, 65, 193]
    entries = lane.entry_nodes(9)
    assert entries[0] == (8, 0, 0)
    assert entries[1] == (2, 1, 0) and entries[65] == (2, 3, 0) and entries[129] == (2, 2, 0)
    assert entries[192] == (2, 2, 63)


def test_air_signal_despreads_to_its_symbols():
    rng = np.random.default_rng(5)
    user = air.random_user(0, rng, node_set=9)
    user.paths = [air.Path(0, 40, 10 * np.exp(0.5j))]
    draws = np.random.default_rng(9)
    chips = air.transmitted_chips(user, 2, draws)
    draws = np.random.default_rng(9)
    if not update.is_pilot(user.block_index(2), user.slot_format):
        draws.choice((-1.0, 1.0))
    symbols = [draws.choice((-1.0, 1.0), 256 // sf) for sf, _, _ in air.DPDCH_LAYOUT[9]]

    received = np.repeat(chips, 4)[4 * np.arange(256)] * user.paths[0].gain
    x, y = user.state(2)
    c1_neg, s_neg, _, _ = lc.block_code(x, y)
    y_i, y_q = lane.descramble(np.round(received.real)[None].astype(np.int64),
                               np.round(received.imag)[None].astype(np.int64), c1_neg, s_neg)
    est = user.estimate(user.paths[0])
    w_i, w_q = lane.weight(y_i, y_q, [est[0]], [est[1]], [1])
    entries = lane.select_entries(lane.tree_direct((w_i + 1j * w_q).astype(complex)), 9)[0]
    for index in range(3):
        values = entries[1 + 64 * index:65 + 64 * index]
        assert np.array_equal(np.sign(values.real), symbols[2 * index])
        assert np.array_equal(np.sign(values.imag), symbols[2 * index + 1])


# Update unit

def test_estimate_by_hand():
    # P = (0, 25600) turned by -j is (100, 0); pilot at block 3 of slot format 0
    assert update.update_estimate(40, 0, 0, 25600, 3, 0) == (55, 0)
    assert update.update_estimate(-40, 0, 0, 25600, 3, 0) == (-55, 0)
    assert update.update_estimate(40, 0, 0, 25600, 6, 0) == (40, 0)
    assert update.update_estimate(0, 0, 0, 65535, 13, 3) == (31, 0)


def test_pilot_fields():
    for slot_format, pilots in enumerate(update.PILOT_BITS):
        assert [update.is_pilot(b, slot_format) for b in range(20)].count(True) == 2 * pilots


def test_early_late_loop_by_hand():
    big = 100 << 8
    assert update.update_timing(10, 4000, big, 0, 0, 0) == (9, 0)
    assert update.update_timing(0, 4000, big, 0, 0, 0) == (0, 0)
    assert update.update_timing(2047, -4000, 0, 0, big, 0) == (2047, 0)
    assert update.update_timing(10, -4000, 0, 0, big, 0) == (11, 0)
    assert update.update_timing(10, 0, big, 0, 0, 0) == (10, 625)
    assert update.update_timing(10, 32767, big, 0, 0, 0) == (9, 0)


# Formats

def test_context_words():
    finger = fmt.FingerContext(delay=2047, antenna=1, est_i=-128, est_q=127, acc=-2, slot_format=7, valid=1)
    word = finger.word()
    assert word == 0xFFFF_E7F8_0FFF
    assert fmt.FingerContext.from_setup(finger.setup_word()) == finger.with_update(acc=0)
    user = fmt.UserContext(x=0x1FFFFFF, y=1, block_index=149, node_set=9, valid=1)
    assert fmt.UserContext.from_word(user.word() | 1 << 63) == user


def test_reports_and_headers():
    assert fmt.error_report(2, 2, 128, 0) == [0x22280000]
    assert fmt.status_report(1, 0x22, 0, 5) == [0x30000001, 0x00220005]
    assert fmt.interval_report(2, 0x22, 1, 5) == [0x50000002, 0x00220105]
    assert fmt.finger_report(5, 6, 2, 0x1234_5678_9ABC_DEF0) == [0x105C_0400, 0x9ABC_DEF0, 0x1234_5678]
    head = fmt.symbol_header(13, 0x88, 0, 9, 193, 1, 1)
    assert head == 0x0D88_009C_1800_0001
    beats = fmt.symbol_packet(0, [1, -1, 5], [2, -2, -32768])
    assert beats[1:] == [0xFFFE_FFFF_0002_0001, 0x0000_0000_8000_0005]


# Packet receiver

def test_refusal_reasons_in_beat_order():
    model = sm.SliceModel(sm.Stimulus(lanes=4, release=20, samples=[], packets=[], events=[]))
    user_word = fmt.UserContext(block_index=3, node_set=2, valid=1).word()
    cases = [
        ([fmt.header(9, 200, 0, 200)], ("error", fmt.ERR_TYPE)),
        ([fmt.header(fmt.TYPE_FINGER, 128, 0, 200), 0], ("error", fmt.ERR_USER)),
        ([fmt.header(fmt.TYPE_USER, 5, 0, 200)], ("error", fmt.ERR_SHORT)),
        ([fmt.header(fmt.TYPE_QUERY, 5, 0, 200), 0], ("error", fmt.ERR_LONG)),
        ([fmt.header(fmt.TYPE_USER, 5, 0, 200), user_word, 0], ("error", fmt.ERR_FIELD)),
        ([fmt.header(fmt.TYPE_USER, 5, 0, 3), user_word | 200 << 50, 0], ("error", fmt.ERR_LONG)),
        ([fmt.header(fmt.TYPE_USER, 5, 0, 3), user_word | 12 << 58], ("error", fmt.ERR_FIELD)),
        ([fmt.header(fmt.TYPE_NOP), 0], ("error", fmt.ERR_LONG)),
        ([fmt.header(fmt.TYPE_NOP, 255, 7, 255)], ("nop",)),
        ([fmt.header(fmt.TYPE_STATUS, 255, 7, 255)], ("status",)),
        ([fmt.header(fmt.TYPE_INTERVAL, 255, 7, 255)], ("interval",)),
        ([fmt.header(fmt.TYPE_INTERVAL), 0], ("error", fmt.ERR_LONG)),
        ([fmt.header(6, 0, 0, 0)], ("error", fmt.ERR_TYPE)),
        ([fmt.header(fmt.TYPE_USER, 127, 0, 149), user_word], ("command",)),
    ]
    for beats, verdict in cases:
        assert model.classify(beats) == verdict, (hex(beats[0]), verdict)


def test_interval_counts_restart_at_each_report():
    packets = [(30, 1, fmt.header(fmt.TYPE_NOP)), (400, 1, fmt.header(7)), (500, 1, fmt.header(fmt.TYPE_INTERVAL)),
               (600, 1, fmt.header(6)), (600, 1, fmt.header(9)), (700, 1, fmt.header(fmt.TYPE_STATUS)),
               (800, 1, fmt.header(fmt.TYPE_INTERVAL)), (800, 1, fmt.header(fmt.TYPE_INTERVAL))]
    model = sm.SliceModel(sm.Stimulus(lanes=4, release=20, samples=[], packets=packets, events=[]))
    _, reports = model.run()
    counts = [report.beats for report in reports if report.what in ("status", "interval")]
    assert counts == [fmt.interval_report(0, 1, 0, 0), fmt.status_report(0, 3, 0, 0),
                      fmt.interval_report(0, 2, 0, 0), fmt.interval_report(0, 0, 0, 0)]


def test_reports_waiting_at_a_core_reset_are_lost():
    packets = [(30, 1, fmt.header(fmt.TYPE_NOP)), (400, 1, fmt.header(7)), (1200, 1, fmt.header(8)),
               (1300, 1, fmt.header(fmt.TYPE_INTERVAL)), (2001, 1, fmt.header(fmt.TYPE_INTERVAL)),
               (2500, 1, fmt.header(fmt.TYPE_INTERVAL))]
    events = [(1100, sm.EV_RPT_LOW, 0), (1500, sm.EV_CORE_LOW, 0), (2000, sm.EV_CORE_HIGH, 0),
              (2100, sm.EV_RPT_HIGH, 0)]
    model = sm.SliceModel(sm.Stimulus(lanes=4, release=20, samples=[], packets=packets, events=events))
    _, reports = model.run()
    assert [report.beats for report in reports] == [fmt.error_report(fmt.ERR_TYPE, 7, 0, 0),
                                                   fmt.interval_report(0, 0, 0, 0)]


def cut_report_run(pulse):
    """Status, refusal and interval reports waiting behind rpt_tready, which is high for a few
    cycles before a core reset."""
    packets = [(30, 1, fmt.header(fmt.TYPE_NOP)), (400, 1, fmt.header(fmt.TYPE_STATUS)), (500, 1, fmt.header(7)),
               (600, 1, fmt.header(fmt.TYPE_INTERVAL)), (1500, 1, fmt.header(fmt.TYPE_NOP)),
               (1500, 1, fmt.header(fmt.TYPE_INTERVAL))]
    events = [(300, sm.EV_RPT_LOW, 0), (800, sm.EV_RPT_HIGH, 0), (800 + pulse, sm.EV_RPT_LOW, 0),
              (1000, sm.EV_CORE_LOW, 0), (1200, sm.EV_CORE_HIGH, 0), (1300, sm.EV_RPT_HIGH, 0)]
    model = sm.SliceModel(sm.Stimulus(lanes=4, release=20, samples=[], packets=packets, events=events))
    _, reports = model.run()
    return [(report.what, report.optional) for report in reports]


def test_core_reset_cuts_the_report_in_transfer():
    status = ("status", False)
    interval = ("interval", False)
    refusal = ("error 1", False)
    assert cut_report_run(1) == [("status", True), interval]
    assert cut_report_run(2) == [status, interval]
    assert cut_report_run(3) == [status, refusal, interval]
    assert cut_report_run(4) == [status, refusal, ("interval", True), interval]
    assert cut_report_run(5) == [status, refusal, interval, interval]


def test_cut_report_beats_are_optional():
    packets = [(30, 1, fmt.header(fmt.TYPE_NOP)), (400, 1, fmt.header(fmt.TYPE_STATUS))]
    events = [(300, sm.EV_RPT_LOW, 0), (800, sm.EV_RPT_HIGH, 0), (801, sm.EV_RPT_LOW, 0),
              (1000, sm.EV_CORE_LOW, 0), (1200, sm.EV_CORE_HIGH, 0), (1300, sm.EV_RPT_HIGH, 0)]
    model = sm.SliceModel(sm.Stimulus(lanes=4, release=20, samples=[], packets=packets, events=events))
    _, reports = model.run()
    _, rpt = sm.expected_beats([], reports)
    assert rpt == [(2, 0x30000000), (3, 0x00000000)]


def test_rpt_tready_change_near_a_core_reset_is_refused():
    events = [(300, sm.EV_RPT_LOW, 0), (990, sm.EV_RPT_HIGH, 0), (1000, sm.EV_CORE_LOW, 0),
              (1200, sm.EV_CORE_HIGH, 0)]
    model = sm.SliceModel(sm.Stimulus(lanes=4, release=20, samples=[], packets=[(30, 1, 0)], events=events))
    try:
        model.run()
    except sm.MarginError:
        return
    raise AssertionError("a change of rpt_tready 10 cycles before a core reset passed")


# Sample reset

def stopped_user_model(reset_kind):
    """Round 0 stopped by a reset between the passes of user 59, and user 9 of round 1 claiming the same half."""
    events = [(5000, reset_kind, 0), (5500, reset_kind + 1, 0)]
    model = sm.SliceModel(sm.Stimulus(lanes=4, release=20, samples=[], packets=[], events=events))
    context = fmt.UserContext(block_index=7, node_set=1, valid=1)
    model.rounds = []
    for index, start in enumerate((0, 100000)):
        round_ = sm.Round(index=index, block=index, cbi=0, start=sm.Span.at(start))
        for number in range(256):
            round_.passes.append(sm.Pass(round_index=index, index=number, user=number // 2, k=number % 2,
                                         start=sm.Span.at(start + 260 * number)))
        model.rounds.append(round_)
    nodes = lane.tree_direct(np.ones((4, 256), dtype=np.complex128))
    for pass_ in model.rounds[0].passes[118:120] + model.rounds[1].passes[18:20]:
        pass_.user_context = context
        pass_.weighted = np.ones((4, 256), dtype=np.complex128)
        pass_.nodes = nodes
    stopped = model.rounds[0].passes[119]
    stopped.cancelled = True
    stopped.cancelled_at = 5000
    model.counter_events = []
    return model


def test_sample_reset_leaves_a_stopped_user_without_a_drop():
    model = stopped_user_model(sm.EV_SMP_LOW)
    blocks = model.stream_blocks()
    assert [block.user for block in model.user_blocks()] == [59, 9]
    assert model.user_blocks()[0].cut
    assert [block.user for block in blocks] == [9]
    header = blocks[0].beats[0]
    assert header >> 27 & 1 == 0 and header & 0xFFFF == 0
    assert model.counter_events == []


def test_core_reset_between_a_users_passes_is_refused():
    model = stopped_user_model(sm.EV_CORE_LOW)
    try:
        model.user_blocks()
    except sm.MarginError:
        return
    raise AssertionError("a user stopped by a core reset between its passes passed")


# Time base and margins

def test_margin_check_refuses_close_calls():
    assert sm.before(sm.Span(0, 10), sm.Span(200, 210), "clear")
    assert not sm.before(sm.Span(300, 310), sm.Span(0, 10), "clear")
    try:
        sm.before(sm.Span(0, 10), sm.Span(50, 60), "close")
    except sm.MarginError:
        return
    raise AssertionError("a close call passed")


def small_run(lanes):
    rng = np.random.default_rng(3)
    user = air.random_user(3, rng, node_set=9)
    blocks = 5
    quant_i, quant_q = air.received([user], blocks, 2.0, rng)
    data = air.pack_beats(quant_i, quant_q)
    samples = []
    for beat in range(4 * 1024 + 32):
        block = beat // 1024
        tuser = 0
        if beat % 1024 == 0:
            tuser = 3 if block == 1 else 1
        samples.append((1 if block < 4 else 8, tuser, data[beat]))
    x, y = user.state(1)
    user_ctx = fmt.UserContext(x=x, y=y, block_index=user.block_index(1), node_set=9, valid=1)
    # the receiver's resync after power-up takes the no-op
    packets = [(26990, 1, fmt.header(fmt.TYPE_NOP))]
    packets += [(27000, 0, fmt.header(fmt.TYPE_USER, 3, 0, 0)), (27000, 1, user_ctx.word())]
    for finger in range(8):
        path = user.paths[finger]
        est = user.estimate(path)
        ctx = fmt.FingerContext(delay=path.delay, antenna=path.antenna, est_i=est[0], est_q=est[1], valid=1)
        packets += [(27000, 0, fmt.header(fmt.TYPE_FINGER, 3, finger, 0)), (27000, 1, ctx.setup_word())]
    model = sm.SliceModel(sm.Stimulus(lanes=lanes, release=20, samples=samples, packets=packets, events=[]))
    blocks_out, reports = model.run()
    return model, blocks_out


def test_core_clock_on_the_testbench_grid():
    assert sm.core_clock(0.943) == (0.943, 0.471)
    assert sm.core_clock(0.8138) == (0.814, 0.407)
    assert sm.smp_edge_after_cycle(20) == 3 and sm.smp_edge_after_cycle(20, 0.8138) == 2
    assert abs(sm.core_cycle_of_smp_edge(4228, 0.8138) - 42270.754) < 0.001


def test_model_runs_at_two_and_eight_lanes():
    results = {}
    for lanes in (2, 4, 8):
        model, blocks = small_run(lanes)
        assert len(model.rounds) == 1
        assert len(model.rounds[0].passes) == 256
        assert model.passes_per_user == 8 // lanes
        assert len(blocks) == 1 and len(blocks[0].beats) == 1 + 97
        results[lanes] = blocks[0]
    # the same fingers and samples give the same symbols whichever way the lanes split them
    # (saturation can differ between the splits, so compare only where no entry reached the rails)
    reference = results[4]
    for lanes in (2, 8):
        other = results[lanes]
        inside = (np.abs(reference.entries_i) < 32767) & (np.abs(other.entries_i) < 32767)
        assert np.array_equal(reference.entries_i[inside], other.entries_i[inside])


# ECO 2

def test_symmetric_symbols_map_only_symbol_beats():
    head = fmt.symbol_header(5, 17, 128, 0, 1, 0, 0)
    assert fmt.field(head, 32, 16) == 0x8000
    beats = fmt.symbol_packet(head, [-32768, 32767, -32767], [-32768, -32768, 0], symmetric_symbols=True)
    assert beats == [head, 0x8001_7FFF_8001_8001, 0x0000_0000_0000_8001]
    assert fmt.symbol_packet(head, [-32768], [32767])[1] == 0x7FFF_8000


def rail_run(symmetric):
    users = [
        (fmt.UserContext(x=0x1ABCDE, y=0x0F0F0F, block_index=9, node_set=7, valid=1), 0, 2,
         (-8192, -8192), (-8192, -8192), "off"),
        (fmt.UserContext(x=0x123457, y=0x1FFFFF, block_index=40, node_set=7, valid=1), 1, 3,
         (-9000, -9000), (-9000, 9000), "negated"),
    ]
    data = gen_cases.rail_samples(users)
    samples = []
    for beat in range(4 * 1024 + 32):
        block = beat // 1024
        tuser = 0
        if beat % 1024 == 0:
            tuser = 3 if block == 1 else 1
        word = data[beat - 1024] if 1 <= block <= 3 else 0
        samples.append((1 if block < 4 else 8, tuser, word))
    packets = [(26990, 1, fmt.header(fmt.TYPE_NOP))]
    for user, (context, antenna, delay, _, _, second) in enumerate(users, start=4):
        packets += [(27000, 0, fmt.header(fmt.TYPE_USER, user, 0, 0)), (27000, 1, context.word())]
        for finger in range(8):
            estimate = -127 if finger >= 4 and second == "negated" else 127
            valid = int(finger < 4 or second != "off")
            ctx = fmt.FingerContext(delay=delay, antenna=antenna, est_i=estimate, est_q=estimate, valid=valid)
            packets += [(27000, 0, fmt.header(fmt.TYPE_FINGER, user, finger, 0)), (27000, 1, ctx.setup_word())]
    model = sm.SliceModel(sm.Stimulus(lanes=4, release=20, samples=samples, packets=packets, events=[],
                                      symmetric=symmetric))
    blocks, _ = model.run()
    return blocks


def test_combine_buffer_keeps_minus_32768():
    plain = rail_run(False)
    blocks = rail_run(True)
    assert [block.user for block in blocks] == [4, 5]

    # one pass: the buffer holds -32768 in all four places and every one leaves as -32767
    exact = blocks[0]
    assert list(exact.entries_i) == [-32768, -32768] and list(exact.entries_q) == [-32768, -32768]
    assert exact.beats[1] == 0x8001_8001_8001_8001
    assert plain[0].beats[1] == 0x8000_8000_8000_8000

    # pass 0 saturates at -32768, and pass 1 adds to -32768 itself, not to -32767
    kept = blocks[1]
    assert all(value < -32768 for value in kept.passes_i[0]) and kept.passes_q[0][0] < -32768
    for total, second in ((kept.entries_i[0], kept.passes_i[1][0]), (kept.entries_i[1], kept.passes_i[1][1]),
                          (kept.entries_q[0], kept.passes_q[1][0])):
        assert second > 0 and total == -32768 + second
    assert kept.passes_q[0][1] > 32767 and kept.entries_q[1] == 32767 + kept.passes_q[1][1]
    assert kept.beats == plain[1].beats
    assert exact.beats[0] == plain[0].beats[0]


def run_all():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(run_all())
