import random

import pytest

import prc_model as pm
import gen_vectors as gv
from gen_vectors import random_channel, random_subcarriers


# COMMON SET-UP

def feed_layer(model, packet):
    return [out for out in (model.layer_beat(data, last) for data, last in packet) if out is not None]


def feed_coef(model, packet):
    for data, last in packet:
        assert not model.waiting
        model.coef_beat(data, last)


def channel(seed=1):
    return random_channel(random.Random(seed))


def layer_samples(prbs, seed=2):
    return random_subcarriers(random.Random(seed), prbs * pm.PRB_SUBCARRIERS)


def configured(slot=7, ranges=((0, 0), (1, 1)), formed=True, active=False):
    """Model with the idle set configured for slot and, if asked, formed or swapped in."""
    model = pm.Precoder()
    feed_layer(model, pm.config_packet(slot, [(first, last, 0) for first, last in ranges]))
    for g in range(len(ranges)):
        feed_coef(model, pm.srs_packet(slot, g, channel(10 + g)))
    if formed or active:
        model.complete_forming()
    if active:
        feed_layer(model, pm.symbol_packet(slot, layer_samples(1), start=True))
        assert model.active.slot == slot
    return model


# ARITHMETIC

@pytest.mark.parametrize("x, c", [
    (0, 0), (7, 0), (8, 1), (-8, 0), (-9, -1), (24, 2), (-24, -1),
    (32767, 2047), (32760, 2047), (-32768, -2048), (32751, 2047), (32727, 2045),
])
def test_coefficient_rounding(x, c):
    assert pm.round_coefficient(x) == c


def test_partial_gram_by_hand():
    zero = ((0, 0),) * 4
    words = [((16, 32), (48, -16), (0, 0), (0, 1))] + [zero] * 7
    elements = pm.partial_gram(words)
    # (16+32j)(48+16j) = 256 + 1792j, |16+32j|^2 = 1280
    assert elements[0] == (80, 0)
    assert elements[1] == (16, 112)
    assert elements[4] == (160, 0)
    # (16+32j) * conj(1j) = 32 - 16j, and -1 >> 4 stays -1
    assert elements[3] == (2, -1)
    assert elements[9] == (0, 0)


def test_weight_by_hand():
    mantissas = [(0, 0)] * 10
    mantissas[0] = (1 << 22, 0)
    mantissas[1] = (0, 1 << 22)
    matrix = pm.full_inverse(mantissas)
    assert matrix[1][0] == (0, -(1 << 22))
    word = ((24, -40), (16, 0), (0, 0), (0, 0))
    weights = pm.antenna_weights(word, matrix)
    # layer 0: conj(24-40j) * 2^22 + conj(16) * (-j 2^22), then /16 rounded half up
    assert weights[0] == (2, 2)
    # layer 1: conj(24-40j) * j 2^22 = (-40 + 24j) 2^22
    assert weights[1] == (-2, 2)
    assert weights[2] == (0, 0)


def test_precode_truncates_without_saturation():
    samples = [(16384, 0)] * 4
    assert pm.precode_sum([(2000, 0)] * 4, samples) == (131072000, 0)
    # 131072000 >> 11 = 64000, which wraps to -1536
    assert pm.precode([[(2000, 0)] * 4], samples) == [(-1536, 0)]
    assert pm.convert((-1, 2047)) == (-1, 0)
    assert pm.convert((1 << 26, -(1 << 26))) == (-32768, -32768)
    assert pm.precode(None, samples) == [(0, 0)] * pm.ANTENNAS


def test_beat_layout():
    beat = pm.pack_beat((1, -2), (-32768, 32767))
    assert beat == 0x7FFF8000FFFE0001
    assert pm.unpack_beat(beat) == ((1, -2), (-32768, 32767))
    outputs = [(a, -a) for a in range(pm.ANTENNAS)]
    beats = pm.antenna_beats(outputs)
    assert beats[2][3] == pm.pack_beat((22, -22), (23, -23))


def test_header_fields():
    assert pm.config_header(300, 32) == 0x20_2C_01
    assert pm.config_group(5, 272, 65535) == 0xFFFF_0110_0005
    assert pm.symbol_header(3, 273, True, number=9) == 0x0101_1100_0009_0302
    assert pm.srs_header(255, 31) == 0x1F_FF_03


def test_zero_forcing():
    rng = random.Random(5)
    raw = random_channel(rng)
    words = [pm.channel_word(pm.pack_beat(a[0], a[1]), pm.pack_beat(a[2], a[3])) for a in raw]
    weights = pm.form_weights(words, 0)
    pairs = []
    for x in random_subcarriers(rng, 48):
        y = pm.precode(weights, x)
        received = [sum(complex(*words[a][k]) * complex(*y[a]) for a in range(pm.ANTENNAS))
                    for k in range(pm.LAYERS)]
        pairs.append(([complex(*v) for v in x], received))
    scale = (sum(s.conjugate() * r for x, rx in pairs for s, r in zip(x, rx))
             / sum(abs(s) ** 2 for x, _ in pairs for s in x))
    error = sum(abs(r - scale * s) ** 2 for x, rx in pairs for s, r in zip(x, rx))
    power = sum(abs(scale * s) ** 2 for x, _ in pairs for s in x)
    assert scale.real > 100 and abs(scale.imag) < 0.01 * scale.real
    assert (error / power) ** 0.5 < 0.01


@pytest.mark.parametrize("total, weight", [
    (1 << 25, 1), ((1 << 25) - 1, 0), (-(1 << 25), 0), (-(1 << 25) - 1, -1),
    (3 << 25, 2), (1 << 37, 2047), (-(1 << 37), -2048),
])
def test_weight_rounding_ties_round_up(total, weight):
    assert pm.round_weight(total) == weight


def test_not_positive_definite_gives_zero_inverse():
    elements = [(0, 0)] * 10
    for index in (0, 4, 7, 9):
        elements[index] = (1000, 0)
    assert pm.full_inverse(gv.invert(elements, 0))[0][0] != (0, 0)
    elements[3] = (-1001, 0)
    assert gv.invert(elements, 0) == [(0, 0)] * 10
    elements[9] = (0, 0)
    elements[3] = (0, 0)
    assert gv.invert(elements, 0) == [(0, 0)] * 10


@pytest.mark.parametrize("m", [(-108476, 391344), (7608, -696788), (1 << 21, 12345), (3, 1 << 22)])
def test_tie_coefficients(m):
    found = gv.tie_coefficients(*m)
    assert found
    for c_re, c_im in found:
        assert -2048 <= c_re <= 2047 and -2048 <= c_im <= 2047
        assert (c_re * m[1] - c_im * m[0]) % (1 << 26) == 1 << 25


def test_two_squares():
    assert gv.two_squares(25) in ((0, 5), (3, 4))
    assert gv.two_squares(21) is None
    assert gv.two_squares(2 * 2047 ** 2) == (2047, 2047)
    assert gv.two_squares(2048 ** 2) is None


def test_special_groups():
    rng = random.Random(3)
    channel, lam = gv.tie_group(rng)
    words = gv.channel_words(channel)
    matrix = pm.full_inverse(gv.invert(pm.gram(words), lam))
    for antenna, layer in gv.TIE_TARGETS:
        total = pm.weight_sums(words[antenna], matrix)[layer][1]
        assert pm.round_weight(total) == pm.round_weight(total - 1) + 1

    channel, lam = gv.weak_layer_group(rng)
    assert min(gv.pivot_ratios(gv.channel_words(channel), lam)) < 2 ** -8

    channel, lam = gv.indefinite_group(rng)
    assert lam == 0 and not gv.nonzero(pm.form_weights(gv.channel_words(channel), lam))

    channel, lam = gv.lambda_group(rng)
    words = gv.channel_words(channel)
    assert not lam & 8
    assert pm.form_weights(words, lam) != pm.form_weights(words, lam | 8)


# SLOT RULES

def test_srs_waits_for_first_config():
    model = pm.Precoder()
    packet = pm.srs_packet(4, 1, channel())
    model.coef_beat(*packet[0])
    assert model.waiting
    feed_layer(model, pm.config_packet(4, [(0, 0, 0), (1, 1, 0)]))
    assert not model.waiting
    feed_coef(model, packet[1:])
    assert model.queue == [1] and model.errors == 0


def test_swap_then_stale_without_config():
    model = configured(active=True)
    assert model.stale == 0 and not model.idle.configured
    outputs = feed_layer(model, pm.symbol_packet(7, layer_samples(1), start=True))
    assert model.stale == 1 and len(outputs) == 12
    assert outputs[0].first and not outputs[1].first
    assert outputs[0].key == model.active.formed[0]


def test_slot_start_before_forming_is_stale():
    model = configured(formed=False)
    model.epoch = 1
    feed_layer(model, pm.symbol_packet(7, layer_samples(1), start=True))
    assert model.stale == 1 and model.active.slot is None


def test_slot_start_depending_on_forming_time_is_refused():
    model = configured(formed=False)
    model.epoch = 3
    with pytest.raises(pm.Unspecified):
        feed_layer(model, pm.symbol_packet(7, layer_samples(1), start=True))


def test_srs_before_its_config_waits_across_swap():
    model = configured(slot=255, formed=True)
    packet = pm.srs_packet(0, 0, channel())
    model.coef_beat(*packet[0])
    assert model.waiting
    feed_layer(model, pm.symbol_packet(255, layer_samples(1), start=True))
    assert model.waiting and model.active.slot == 255
    feed_layer(model, pm.config_packet(0, [(0, 0, 0)]))
    assert not model.waiting
    feed_coef(model, packet[1:])
    assert model.queue == [0] and model.errors == 0


def test_repeated_srs_uses_last_data():
    model = configured(formed=True)
    first_key = model.idle.formed[1]
    feed_coef(model, pm.srs_packet(7, 1, channel(99)))
    assert 1 not in model.idle.formed and model.queue == [1]
    model.epoch = 1
    feed_layer(model, pm.symbol_packet(7, layer_samples(1), start=True))
    assert model.stale == 1
    model.complete_forming()
    assert model.idle.formed[1] != first_key
    outputs = feed_layer(model, pm.symbol_packet(7, layer_samples(2), start=True))
    assert model.stale == 1 and outputs[12].key == model.active.formed[1]


def test_config_cancels_srs_in_flight():
    model = configured(formed=False)
    packet = pm.srs_packet(7, 0, channel(50))
    feed_coef(model, packet[:41])
    feed_layer(model, pm.config_packet(8, [(0, 1, 0)]))
    feed_coef(model, packet[41:])
    assert model.queue == [] and model.errors == 0
    model.complete_forming()
    assert model.idle.formed == {}


def test_prb_lookup_and_unconfigured_set():
    model = pm.Precoder()
    outputs = feed_layer(model, pm.symbol_packet(1, layer_samples(1)))
    assert all(out.key is None for out in outputs)
    model = configured(ranges=((0, 1), (1, 2), (4, 4)), active=True)
    outputs = feed_layer(model, pm.symbol_packet(7, layer_samples(5)))
    formed = model.active.formed
    keys = [outputs[12 * prb].key for prb in range(5)]
    assert keys == [formed[0], formed[0], formed[1], None, formed[2]]
    assert outputs[23].key == formed[0] and outputs[24].key == formed[1]


# MALFORMED AND DROPPED PACKETS

def test_wrong_packet_types():
    model = configured(active=True)
    feed_layer(model, pm.with_last([0x0, pm.symbol_header(7, 1, True)]))
    feed_layer(model, pm.with_last([pm.srs_header(7, 0)]))
    feed_coef(model, pm.with_last([pm.config_header(7, 1)]))
    feed_coef(model, pm.with_last([pm.symbol_header(7, 1, False), 0x2]))
    feed_coef(model, pm.with_last([0xF]))
    assert model.errors == 5 and model.stale == 0
    assert len(feed_layer(model, pm.symbol_packet(7, layer_samples(1)))) == 12


@pytest.mark.parametrize("packet", [
    pm.with_last([pm.config_header(8, 0), 0x1]),
    pm.with_last([pm.config_header(8, 33)] + [pm.config_group(0, 0, 0)] * 33),
    pm.with_last([pm.config_header(8, 2), pm.config_group(3, 2, 0), pm.config_group(0, 0, 0)]),
    pm.with_last([pm.config_header(8, 1), pm.config_group(0, 273, 0)]),
    pm.with_last([pm.config_header(8, 2), pm.config_group(0, 0, 0)]),
    pm.with_last([pm.config_header(8, 1), pm.config_group(0, 0, 0), pm.config_group(1, 1, 0)]),
])
def test_bad_config_leaves_idle_unconfigured(packet):
    model = configured(formed=True)
    feed_layer(model, packet)
    assert model.errors == 1 and model.layer is None
    assert not model.idle.configured and model.idle.formed == {} and model.queue == []


def test_bad_symbol_headers_neither_swap_nor_stale():
    model = configured(formed=True)
    for first, count in ((1, 1), (0, 0), (0, 274)):
        header = pm.symbol_header(7, count, True, first=first)
        assert feed_layer(model, pm.with_last([header, 0x2, 0x2])) == []
    assert model.errors == 3 and model.stale == 0 and model.idle.configured


def test_symbol_last_out_of_place():
    model = configured(active=True)
    packet = pm.symbol_packet(7, layer_samples(1))
    assert len(feed_layer(model, packet[:11] + [(packet[11][0], True)])) == 5
    assert len(feed_layer(model, packet[:12] + [(packet[12][0], True)])) == 6
    extra = [(data, False) for data, _ in packet] + pm.with_last([pm.symbol_header(7, 1, True)] * 2)
    assert len(feed_layer(model, extra)) == 12
    assert model.errors == 3 and model.stale == 0 and model.layer is None


def test_srs_slot_and_group_faults():
    model = configured(formed=False)
    assert model.decide(6, 0) == "drop"
    assert model.decide(7 + 128, 0) == "drop"
    assert model.decide(7 + 127, 0) == "wait"
    assert model.decide(7, 2) == "drop"
    feed_coef(model, pm.srs_packet(6, 0, channel()))
    feed_coef(model, pm.srs_packet(7, 5, channel()))
    assert model.errors == 2 and model.queue == [0, 1]
    model = configured(active=True)
    feed_coef(model, pm.srs_packet(7, 0, channel()))
    assert model.errors == 1


def test_srs_last_out_of_place():
    model = configured(formed=False)
    packet = pm.srs_packet(7, 1, channel(60))
    feed_coef(model, packet[:99] + [(packet[99][0], True)])
    assert model.errors == 1 and model.queue == [0]
    feed_coef(model, [(data, False) for data, _ in packet] + pm.with_last([0x3, 0x3]))
    assert model.errors == 2 and model.queue == [0] and model.coef is None
    feed_coef(model, packet)
    assert model.queue == [0, 1]


def test_srs_waits_with_both_sets_unconfigured():
    model = pm.Precoder()
    feed_layer(model, pm.with_last([pm.config_header(4, 2), pm.config_group(0, 0, 0)]))
    assert model.errors == 1 and not model.idle.configured and not model.active.configured
    packet = pm.srs_packet(4, 0, channel())
    model.coef_beat(*packet[0])
    assert model.waiting and model.errors == 1
    feed_layer(model, pm.config_packet(4, [(0, 0, 0)]))
    assert not model.waiting
    feed_coef(model, packet[1:])
    assert model.queue == [0] and model.errors == 1


@pytest.mark.parametrize("length", [2, 100, pm.SRS_BEATS - 1, pm.SRS_BEATS, pm.SRS_BEATS + 3])
def test_cancelled_srs_gives_no_pulse(length):
    model = configured(formed=False)
    beats = [data for data, _ in pm.srs_packet(7, 0, channel(50))] + [0x3] * 3
    packet = pm.with_last(beats[:length])
    feed_coef(model, packet[:1])
    feed_layer(model, pm.config_packet(8, [(0, 1, 0)]))
    feed_coef(model, packet[1:])
    assert model.errors == 0 and model.coef is None and model.queue == []


# HEADERS WITH LAST

def test_config_header_with_last():
    model = configured(formed=False)
    srs = pm.srs_packet(7, 0, channel(50))
    feed_coef(model, srs[:41])
    feed_layer(model, pm.with_last([pm.config_header(8, 2)]))
    assert model.errors == 1 and model.layer is None
    assert not model.idle.configured and model.queue == []
    feed_coef(model, srs[41:])
    assert model.errors == 1 and model.queue == []
    # the next CONFIG starts afresh
    feed_layer(model, pm.config_packet(8, [(0, 0, 0)]))
    assert model.idle.configured and model.idle.slot == 8 and model.errors == 1


def test_symbol_header_with_last_without_slot_start():
    model = configured(active=True)
    feed_layer(model, pm.config_packet(8, [(0, 0, 0)]))
    feed_coef(model, pm.srs_packet(8, 0, channel(70)))
    model.complete_forming()
    assert feed_layer(model, pm.with_last([pm.symbol_header(8, 1, False)])) == []
    assert model.errors == 1 and model.stale == 0 and model.layer is None
    assert model.active.slot == 7 and model.idle.ready(8)
    assert len(feed_layer(model, pm.symbol_packet(7, layer_samples(1)))) == 12


def test_symbol_header_with_last_swaps():
    model = configured(formed=True)
    assert feed_layer(model, pm.with_last([pm.symbol_header(7, 2, True)])) == []
    assert model.errors == 1 and model.stale == 0 and model.layer is None
    assert model.active.slot == 7 and not model.idle.configured
    outputs = feed_layer(model, pm.symbol_packet(7, layer_samples(2)))
    assert outputs[0].key == model.active.formed[0] and outputs[12].key == model.active.formed[1]


def test_symbol_header_with_last_pulses_stale():
    model = configured(active=True)
    feed_layer(model, pm.with_last([pm.symbol_header(7, 1, True)]))
    assert model.errors == 1 and model.stale == 1 and model.layer is None


def test_malformed_symbol_header_with_last_gives_one_pulse():
    model = configured(formed=True)
    feed_layer(model, pm.with_last([pm.symbol_header(7, 0, True)]))
    assert model.errors == 1 and model.stale == 0 and model.idle.configured


def test_srs_header_with_last_is_never_queued():
    model = configured(formed=False)
    assert model.queue == [0, 1]
    model.complete_forming()
    feed_coef(model, pm.with_last([pm.srs_header(7, 1)]))
    assert model.errors == 1 and model.coef is None
    assert 1 not in model.idle.formed and model.queue == []
    model.epoch = 5
    feed_layer(model, pm.symbol_packet(7, layer_samples(1), start=True))
    assert model.stale == 1 and model.active.slot is None


def test_srs_header_with_last_dropped_or_waiting():
    model = configured(formed=True)
    feed_coef(model, pm.with_last([pm.srs_header(6, 0)]))
    assert model.errors == 1 and model.idle.ready(7)
    model.coef_beat(pm.srs_header(8, 0), True)
    assert model.waiting and model.errors == 1
    feed_layer(model, pm.config_packet(8, [(0, 0, 0)]))
    assert not model.waiting and model.errors == 2 and model.coef is None and model.queue == []


def test_srs_header_with_last_for_a_queued_group_then_config_is_refused():
    model = configured(formed=False)
    feed_coef(model, pm.with_last([pm.srs_header(7, 0)]))
    assert model.errors == 1 and model.queue == [1]
    with pytest.raises(pm.Unspecified):
        feed_layer(model, pm.config_packet(8, [(0, 0, 0)]))


def test_reset_clears_sets_but_keeps_channel():
    model = configured(active=True)
    stored = [list(words) for words in model.channel]
    model.reset()
    assert not model.active.configured and not model.idle.configured and model.queue == []
    assert model.channel == stored
    outputs = feed_layer(model, pm.symbol_packet(7, layer_samples(1), start=True))
    assert all(out.key is None for out in outputs) and model.stale == 1


# GENERATOR GUARDS

def started_run():
    run = gv.Run("guard", 1)
    run.reset()
    run.layer(pm.config_packet(1, run.groups([(0, 0)])))
    run.srs(1, 0)
    run.sync()
    return run


def test_generator_accepts_a_plain_run():
    run = started_run()
    run.probe_symbol(1, 1, 1)
    run.end()
    _, outcome = gv.build("guard", 1, lambda target: target.records.extend(run.records))
    assert outcome.errors == 0 and outcome.jobs == 1


def test_generator_refuses_order_dependent_segment():
    run = started_run()
    run.layer(pm.config_packet(2, run.groups([(0, 0)])))
    run.srs(1, 0)
    run.end()
    with pytest.raises(gv.GeneratorError, match="order"):
        gv.build("guard", 1, lambda target: target.records.extend(run.records))


def test_generator_refuses_blocked_barrier():
    run = started_run()
    run.srs(5, 0)
    run.sync()
    run.end()
    with pytest.raises(gv.GeneratorError, match="blocked"):
        gv.build("guard", 1, lambda target: target.records.extend(run.records))


def test_generator_refuses_reset_with_beats_in_flight():
    run = started_run()
    run.probe_symbol(1, 1, 1)
    run.reset()
    run.end()
    with pytest.raises(gv.GeneratorError, match="settled"):
        gv.build("guard", 1, lambda target: target.records.extend(run.records))
