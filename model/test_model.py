import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from trg_model import (  # noqa: E402
    ARMED, CONTROL, DFE_TAP, FILL, HISTORY_DEPTH, IDLE, OP_APPLY, OP_READ, OP_WRITE, READ_LEAD, READOUT,
    READOUT_WORDS, RECT_EN, STATE, STATUS, THR_MID, TRIG_CFG, UI_TIME, Lane, Top, crc_bit, fraction, pack_samples,
    read_delays, rect_amp, rect_time)

LOW, HIGH = 36, 220


def cross_field(cross_word, sample):
    return (cross_word >> (4 * sample)) & 0xF


def run_words(lane, words, strobe=None):
    return lane.process([(True, w) for w in words], strobe)


def strobe_word(*flags):
    word = 0
    for sample, frac in flags:
        word |= (0x8 | frac) << (4 * sample)
    return word


def dqs_levels(words, levels, start):
    """Samples of a strobe with two samples per UI and instant transitions, from absolute sample start."""
    samples = [LOW] * (16 * words)
    for i, level in enumerate(levels):
        for n in (start + 2 * i, start + 2 * i + 1):
            samples[n] = HIGH if level else LOW
    return [samples[16 * w:16 * w + 16] for w in range(words)]


# CROSSING FINDER

def test_flag_on_mid_crossing_before_word_boundary():
    # mid 128, hi 144: 60 at sample 14, 136 at 15, 200 at sample 0 of the next word
    word0 = [60] * 14 + [60, 136]
    word1 = [200] * 16
    out = run_words(Lane(), [word0, word1])
    assert out[0].cross_out == 0xF << 56
    assert cross_field(out[0].cross_out, 14) == 0xF
    assert out[1].cross_out == 0


def test_fraction_counts_steps():
    assert fraction(128, 60, 136) == 7
    assert fraction(144, 136, 200) == 1
    assert fraction(128, 100, 156) == 4
    assert fraction(112, 200, 40) == 4


def test_strobe_idling_between_mid_and_hi():
    # rises through mid into the band mid..hi and waits there two words: the flip falls back to hi
    words = [[60] * 4 + [136] * 12, [136] * 16, [136] * 16, [136] * 5 + [200] * 11]
    out = run_words(Lane(), words)
    assert [o.cross_out for o in out[:3]] == [0, 0, 0]
    assert out[3].cross_out == (0x8 | 1) << (4 * 4)

    # the same flip one word later than the mid crossing keeps the flag on the mid crossing
    words = [[60] * 4 + [136] * 12, [136] * 5 + [200] * 11]
    out = run_words(Lane(), words)
    assert out[0].cross_out == 0xF << (4 * 3)
    assert out[1].cross_out == 0


def test_noise_in_band_places_no_edge():
    words = [[130, 125, 133, 126] * 4 for _ in range(4)]
    out = run_words(Lane(), words)
    assert all(o.cross_out == 0 for o in out)


def test_last_word_of_run_gets_no_later_flip():
    lane = Lane()
    out = lane.process([(True, [60] * 15 + [136]), (False, [200] * 16)])
    assert out[0].cross_out == 0
    assert not out[1].valid and out[1].sample_out == 0


# STROBE SLOTS AND DFE

def test_dfe_recurrence():
    lane = Lane()
    lane.write(DFE_TAP, 20)
    lane.apply()
    samples = [0] * 16
    samples[1], samples[5], samples[9], samples[13] = 140, 120, 100, 150
    strobe = [strobe_word((0, 0), (4, 0), (8, 0), (12, 0)), 0]
    out = run_words(lane, [samples, [0] * 16], strobe)
    assert out[0].bits == [1, 0, 0, 1]
    assert lane.bitcnt == 4


def test_centre_sample_rounds_to_later_sample():
    lane = Lane()
    samples = [0] * 16
    samples[2] = 200
    # edge at 0 + 4/8 with half_ui 8 gives a centre at 1.5 samples, which rounds up to sample 2
    out = run_words(lane, [samples, [0] * 16], [strobe_word((0, 4)), 0])
    assert out[0].bits == [1]


def test_nine_edges_kept_and_tenth_dropped():
    flags = [(s, 1) for s in range(0, 16, 2)] + [(15, 7)]
    lane = Lane()
    run_words(lane, [[0] * 16], [strobe_word(*flags)])
    assert lane.bitcnt == 9 and lane.edge_overflow == 0

    lane = Lane()
    flags = [(s, 0) for s in range(10)]
    run_words(lane, [[0] * 16], [strobe_word(*flags)])
    assert lane.bitcnt == 9 and lane.edge_overflow == 1
    assert lane.read(STATUS) & 0x100


def test_signature_crc():
    signature = 0
    for byte in b"123456789":
        for i in range(7, -1, -1):
            signature = crc_bit(signature, (byte >> i) & 1)
    assert signature == 0x89A1897F
    assert crc_bit(0, 1) == 0x04C11DB7
    assert crc_bit(crc_bit(0, 1), 0) == 0x09823B6E


# MASK AND BURST WINDOW

def test_mask_uses_previous_decision():
    lane = Lane()
    lane.write(DFE_TAP, 10)
    lane.write(RECT_EN, 1)
    lane.write(rect_time(0), (12 << 8) | 4)
    lane.write(rect_amp(0), (150 << 8) | 130)
    lane.apply()
    samples = [0] * 16
    samples[1] = 200    # UI at edge 0 decides 1
    samples[5] = 150    # corrected with the 1 before it: 140, inside
    samples[9] = 125    # corrected with the 1 of the UI before (150 - 10 = 140 decides 1): 115, outside
    strobe = [strobe_word((0, 0), (4, 0), (8, 0)), 0]
    out = run_words(lane, [samples, [0] * 16], strobe)
    assert out[0].bits == [1, 1, 0]
    assert out[0].mask_hit == 1 << 5


def test_burst_window_from_two_tck_preamble():
    levels = [0, 0, 1, 0] + [1, 0] * 8 + [1, 0]
    words = dqs_levels(6, levels, 32)
    out = run_words(Lane(), words)
    assert [o.burst_window for o in out] == [0, 0, 0xFF00, 0xFFFF, 0x00FF, 0]
    assert cross_field(out[2].cross_out, 7) == 0x8 | 4


def test_burst_window_needs_the_preamble():
    levels = [0, 1, 1, 0] + [1, 0] * 8 + [1, 0]
    out = run_words(Lane(), dqs_levels(6, levels, 32))
    assert all(o.burst_window == 0 for o in out)


def test_apply_closes_an_open_window():
    levels = [0, 0, 1, 0] + [1, 0] * 3
    words = dqs_levels(8, levels, 32)
    lane = Lane()
    out = []
    for k, samples in enumerate(words):
        if k == 5:
            lane.apply()
        cross = lane.front(k, True, samples)
        if k > 0:
            out.append(lane.back(k - 1, cross))
    assert out[2].burst_window == 0xFF00
    assert out[-1].burst_window == 0


# TOP

def ring(top, opcode, node, addr=0, data=0):
    return top.ring([0x80 | opcode << 4 | node, addr, data >> 8, data & 0xFF])


def test_shadow_apply_and_read_response():
    top = Top()
    assert ring(top, OP_WRITE, 2, THR_MID, 0x1234) == [0x92, THR_MID, 0x12, 0x34]
    assert ring(top, OP_READ, 2, THR_MID) == [0xC2, THR_MID, 0x00, 0x34]
    assert top.lanes[1].settings.mid == 0x80
    assert ring(top, OP_APPLY, 9) == [0xB9, 0, 0, 0]
    assert top.lanes[1].settings.mid == 0x34
    assert ring(top, OP_READ, 1, UI_TIME) == [0xC1, UI_TIME, 0x10, 0x08]
    assert ring(top, OP_READ, 6, THR_MID) == [0xA6, THR_MID, 0, 0]
    assert ring(top, OP_READ, 1, 0x1C) == [0xC1, 0x1C, 0, 0]
    ring(top, OP_WRITE, 0, STATE, 0xFFFF)
    assert ring(top, OP_READ, 0, STATE) == [0xC0, STATE, 0, 0]


def reader_from(first_valid, value=lambda l, w: [w % 200] * 16):
    """Pin lows, then valid words from first_valid[lane] on."""
    def reader(l, w):
        if w < 0:
            return None, [0] * 16
        return ("valid" if w >= first_valid[l] else "low"), value(l, w)
    return reader


def run_alignment(first_valid, lane_enable, delays=(0, 0, 0, 0), words=16):
    top = Top(delays=delays)
    ring(top, OP_WRITE, 0, TRIG_CFG, lane_enable)
    ring(top, OP_APPLY, 0)
    reader = reader_from(first_valid, lambda l, w: [(w + 50 * l) % 200] * 16)
    outputs = [top.step(k, reader) for k in range(-READ_LEAD, words)]
    return top, outputs[READ_LEAD:]


def test_read_delays_from_rx_phase():
    assert read_delays(750) == [0]
    assert read_delays(501) == [0]
    assert read_delays(500) == [1]
    assert read_delays(250, 5) == [1]
    assert read_delays(996, 20) == [0, 1]
    assert read_delays(0) == [0, 1]
    assert read_delays(505, 5) == [0, 1]


def test_alignment_starts_on_valid_word_three():
    top = Top()
    ring(top, OP_WRITE, 0, TRIG_CFG, 0x0F)
    ring(top, OP_APPLY, 0)
    outputs = [top.step(k, reader_from([4] * 4)) for k in range(-READ_LEAD, 12)][READ_LEAD:]
    present = [k - 1 for k in range(1, 12) if outputs[k][0].valid]
    assert present[0] == 7
    assert outputs[8][0].sample_out == pack_samples([7] * 16)
    assert ring(top, OP_READ, 0, STATE)[2:] == [0x00, 0xF0]


def test_lane_not_enabled_one_phase_late_joins():
    top, outputs = run_alignment([4] * 4, 0x7, delays=(0, 0, 0, 1))
    assert ring(top, OP_READ, 0, STATE)[2:] == [0x00, 0xF0]
    assert ring(top, OP_READ, 4, STATUS)[2:] == [0x00, 0x01]
    assert [o.valid for o in outputs[8]] == [True] * 4
    assert outputs[8][3].sample_out == pack_samples([(7 + 150) % 200] * 16)


def test_lane_not_enabled_two_late_joins_in_step():
    # One rx phase and one word late, the lane presents its valid word 3 with those of the others. The start
    # waits two cycles, so every lane presents its words one step later.
    top, outputs = run_alignment([4, 4, 4, 5], 0x7, delays=(0, 0, 0, 1))
    assert ring(top, OP_READ, 0, STATE)[2:] == [0x00, 0xF0]
    assert [o.valid for o in outputs[8]] == [False] * 4
    assert [o.valid for o in outputs[9]] == [True] * 4
    assert outputs[9][0].sample_out == pack_samples([7] * 16)
    assert outputs[9][3].sample_out == pack_samples([(8 + 150) % 200] * 16)


def test_enabled_lane_one_phase_late_joins():
    top, outputs = run_alignment([4] * 4, 0xB, delays=(0, 0, 0, 1))
    assert ring(top, OP_READ, 0, STATE)[2:] == [0x00, 0xF0]


# The start takes no account of TRIG_CFG.lane_en, so an enabled lane that is late fails like any other, and the
# lanes in time never wait for it.
def test_enabled_lane_ready_after_the_start_fails():
    top, outputs = run_alignment([4, 4, 4, 7], 0xF)
    assert ring(top, OP_READ, 0, STATE)[2:] == [0x00, 0x70]
    assert ring(top, OP_READ, 4, STATUS)[2:] == [0x04, 0x00]
    for node in (1, 2, 3):
        assert ring(top, OP_READ, node, STATUS)[2:] == [0x00, 0x01]


def test_lane_ready_after_the_start_fails():
    for first in (7, 8):
        top, _ = run_alignment([4, 4, 4, first], 0x7)
        assert ring(top, OP_READ, 0, STATE)[2:] == [0x00, 0x70]
        assert ring(top, OP_READ, 4, STATUS)[2:] == [0x04, 0x00]


def test_lane_ready_later_still_stays_ready():
    top, _ = run_alignment([4, 4, 4, 9], 0x7)
    assert ring(top, OP_READ, 0, STATE)[2:] == [0x08, 0x70]
    assert ring(top, OP_READ, 4, STATUS)[2:] == [0x00, 0x02]


def test_lane_not_enabled_never_ready_delays_the_start():
    top, outputs = run_alignment([4, 4, 4, 100], 0x7)
    assert ring(top, OP_READ, 0, STATE)[2:] == [0x00, 0x70]
    assert [o.valid for o in outputs[9]] == [False] * 4
    assert [o.valid for o in outputs[10]] == [True, True, True, False]
    assert outputs[10][0].sample_out == pack_samples([7] * 16)


def test_lanes_run_with_no_lane_enabled():
    # After a core reset TRIG_CFG is 0. Enabling the lanes much later changes nothing in the run.
    top, outputs = run_alignment([4] * 4, 0x0, words=400)
    assert ring(top, OP_READ, 0, STATE)[2:] == [0x00, 0xF0]
    assert [o.valid for o in outputs[8]] == [True] * 4
    ring(top, OP_WRITE, 0, TRIG_CFG, 0x0F)
    ring(top, OP_APPLY, 0)
    reader = reader_from([4] * 4, lambda l, w: [(w + 50 * l) % 200] * 16)
    for k in range(400, 420):
        top.step(k, reader)
    assert ring(top, OP_READ, 0, STATE)[2:] == [0x00, 0xF0]
    for node in range(1, 5):
        assert ring(top, OP_READ, node, STATUS)[2:] == [0x00, 0x01]


def test_enabled_lane_never_ready_leaves_the_others_running():
    top, outputs = run_alignment([4, 1000, 4, 4], 0xF, words=400)
    assert ring(top, OP_READ, 0, STATE)[2:] == [0x00, 0xD0]
    assert [o.valid for o in outputs[10]] == [True, False, True, True]
    assert outputs[10][0].sample_out == pack_samples([7] * 16)
    assert ring(top, OP_READ, 2, STATUS)[2:] == [0x00, 0x00]
    ring(top, OP_WRITE, 0, TRIG_CFG, 0x0D)
    ring(top, OP_APPLY, 0)
    assert ring(top, OP_READ, 0, STATE)[2:] == [0x00, 0xD0]
    for node in (1, 3, 4):
        assert ring(top, OP_READ, node, STATUS)[2:] == [0x00, 0x01]


def test_lane_ready_during_a_run_waits_whatever_the_enable():
    for lane_enable in (0x7, 0xF):
        top, _ = run_alignment([4, 4, 4, 30], lane_enable, words=60)
        assert ring(top, OP_READ, 0, STATE)[2:] == [0x08, 0x70]
        assert ring(top, OP_READ, 4, STATUS)[2:] == [0x00, 0x02]


def test_lane_left_in_ready_fails_once_the_run_ends():
    # Lanes 0 to 2 leave their run on forced lows, which lane 3 does not see. The next start finds lane 3 in
    # READY far past its deskew.
    def reader(l, w):
        if w < 0:
            return None, [0] * 16
        if l < 3 and 50 <= w < 54:
            return "forced", [0] * 16
        return ("valid" if w >= (30 if l == 3 else 4) else "low"), [w % 200] * 16

    top = Top()
    for k in range(-READ_LEAD, 44):
        top.step(k, reader)
    assert ring(top, OP_READ, 0, STATE)[2:] == [0x08, 0x70]
    for k in range(44, 70):
        top.step(k, reader)
    assert ring(top, OP_READ, 0, STATE)[2:] == [0x00, 0x00]
    assert ring(top, OP_READ, 4, STATUS)[2:] == [0x04, 0x00]


def test_trigger_record_and_rearm():
    top = Top()
    ring(top, OP_WRITE, 0, TRIG_CFG, 0x0F)
    ring(top, OP_WRITE, 2, RECT_EN, 1)
    ring(top, OP_WRITE, 2, rect_time(0), (12 << 8) | 4)
    ring(top, OP_WRITE, 2, rect_amp(0), (152 << 8) | 104)
    ring(top, OP_APPLY, 0)
    ring(top, OP_WRITE, 0, CONTROL, 1)
    assert top.state == FILL

    # lane 0 carries a strobe burst at word 300, lane 1 sits at mid
    levels = [0, 0, 1, 0] + [1, 0] * 8 + [1, 0]
    dqs = dqs_levels(340, levels, 300 * 16 + 32)
    def reader(l, w):
        samples = [dqs[w] if w < 340 else [LOW] * 16, [128] * 16, [60] * 16, [60] * 16][l]
        return ("low" if w < 8 else "valid"), samples

    for k in range(-READ_LEAD, 340):
        top.step(k, reader)
        if k == 270:
            assert top.state == ARMED
    assert top.triggers == [(302, 1)]
    assert top.state == READOUT and top.trig_count == 1
    record = top.records[0]
    assert len(record) == READOUT_WORDS
    first = 302 - 244
    assert record[0] == pack_samples(dqs[first]) & ((1 << 64) - 1)
    assert record[HISTORY_DEPTH + 255] == pack_samples(dqs[302 + 11]) >> 64
    assert record[3 * HISTORY_DEPTH] == pack_samples([128] * 16) & ((1 << 64) - 1)

    top.readout_done()
    assert top.state == FILL
    ring(top, OP_WRITE, 0, CONTROL, 0)
    assert top.state == IDLE
