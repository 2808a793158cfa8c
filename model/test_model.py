import filecmp
import os
import random

import pytest

import make_cases
import rdo_model as model


def block_with_tone(channel=0, tone=0, table=None, registers=None, centroids=None):
    block = model.Block()
    words = model.table_write(channel, tone, 0, table or [model.pack16(0, 256)] * 256)
    for register, value in (registers or {}).items():
        words += model.reg_write(channel, tone, register, value)
    for context, value in (centroids or {}).items():
        words += model.centroid_write(channel, tone, context, value)
    words += model.hist_clear(channel, tone)
    assert block.command(words) == []
    return block


def lane(values, frames, length=None):
    length = length or len(values)
    return [model.lane_word(position in frames, values[position] if position < len(values) else 0)
            for position in range(length)]


# NCO

def test_fold_quadrants():
    table = [None] * 256
    table[5] = model.pack16(1000, 30000)
    low_bits = 0x1234
    expected = {0: (30000, 1000), 1: (-1000, 30000), 2: (-30000, -1000), 3: (1000, -30000)}
    for quadrant, pair in expected.items():
        phase = (quadrant << 30) | (5 << 22) | low_bits
        assert model.table_lookup(table, phase) == pair


def test_fold_negates_modulo_16_bits():
    table = [model.pack16(-32768, -32768)] * 256
    assert model.table_lookup(table, 2 << 30) == (-32768, -32768)
    assert model.table_lookup(table, 1 << 30) == (-32768, -32768)
    assert model.negate16(-32767) == 32767


def test_phase_wraps_and_selects_entry():
    phase = model.nco_phase(3, 0x60000000)
    assert phase == 0x20000000
    assert phase >> 30 == 0 and (phase >> 22) & 0xFF == 0x80


def test_unwritten_table_entry_is_an_error():
    with pytest.raises(model.ModelError):
        model.table_lookup([None] * 256, 0)


# MIXER

def test_mixer_rounds_towards_minus_infinity():
    assert model.mix(3, 100, 0) == (1, 0)
    assert model.mix(-3, 100, -100) == (-1, 1)
    assert model.mix(-1, 128, 129) == (0, -1)
    assert model.mix(-1, 384, 0) == (-1, 0)
    assert model.mix(1, -385, 0) == (-2, 0)


def test_mixer_full_scale():
    assert model.mix(-2048, -32768, 32767) == (262144, -262136)
    with pytest.raises(model.ModelError):
        model.mix(2048, 1, 1)


# TAIL WEIGHTING AND NORMALIZATION

def test_normalize_by_hand():
    assert model.normalize(1000, -512, 384, 2) == 58
    assert model.normalize(0, -1, 1, 3) == -1
    assert model.normalize(5, 7, 0, 0) == 5


def test_normalize_keeps_the_wide_sum():
    assert model.normalize(1 << 30, 1 << 30, 1023, 18) == 20464


def test_normalize_saturates():
    assert model.normalize(1 << 20, 0, 0, 4) == 32767
    assert model.normalize(-(1 << 20), 0, 0, 4) == -32768
    assert model.normalize(-32769, 0, 0, 0) == -32768
    assert model.normalize(32767, 0, 0, 0) == 32767


# PROJECTION AND HISTOGRAM

def test_projection_by_hand():
    centroids = (100, -50, 300, 150)
    assert model.projection((250, 0), centroids) == 0
    assert model.projection((251, 0), centroids) == 400
    assert model.projection((0, 0), centroids) == -100000
    assert model.projection((300, 150), centroids) == 80000


def test_projection_uses_17_bit_differences():
    assert model.projection((0, 0), (-32768, -32768, 32767, 32767)) == 131070


def test_reported_projection_and_bin():
    assert model.reported_projection(400, 3) == 50
    assert model.histogram_bin(50) == 64
    assert model.reported_projection(-100000, 2) == -25000
    assert model.histogram_bin(-25000) == 15
    assert model.reported_projection(-100000, 0) == -32768
    assert model.histogram_bin(-32768) == 0
    assert model.reported_projection(80000, 1) == 32767
    assert model.histogram_bin(32767) == 127
    assert model.histogram_bin(-1) == 63


def test_histogram_count_wraps():
    block = block_with_tone(registers={model.ALPHA: 0}, centroids={0: (0, 0, 2, 0)})
    tone = block.tones[0][0]
    tone.histogram[63] = 0xFFFFFFFF
    tone.decide(0, [0, 0], [0, 0])
    assert tone.histogram[63] == 0


# K-MEANS STEP AND DITHER

def test_centroid_step_by_hand():
    assert model.centroid_step(100, 51, 128, 1) == 75
    assert model.centroid_step(100, 51, 128, 128) == 76
    assert model.centroid_step(100, 50, 128, 255) == 75
    assert model.centroid_step(-7, 9, 0, 255) == -7


def test_centroid_step_stays_between_centroid_and_sample():
    generator = random.Random(1)
    for _ in range(20000):
        centroid = generator.randint(-32768, 32767)
        x = generator.choice((-32768, 32767, generator.randint(-32768, 32767)))
        step = model.centroid_step(centroid, x, generator.randint(0, 255),
                                   generator.randint(1, 255))
        assert min(centroid, x) <= step <= max(centroid, x)


def test_dither_sequence():
    values = [model.DITHER_RESET]
    for _ in range(7):
        values.append(model.next_dither(values[-1]))
    assert values == [0x01, 0x02, 0x04, 0x08, 0x11, 0x23, 0x47, 0x8E]


def test_dither_has_255_states_with_mean_128():
    seen = []
    value = model.DITHER_RESET
    while True:
        seen.append(value)
        value = model.next_dither(value)
        if value == model.DITHER_RESET:
            break
    assert len(seen) == 255
    assert sorted(seen) == list(range(1, 256))
    assert sum(seen) / len(seen) == 128


def test_mean_step_has_no_bias():
    # Over a full dither cycle the mean step is within 1/256 LSB of alpha * (x - C) / 256.
    for alpha in (1, 7, 64, 200, 255):
        for difference in range(-400, 401):
            total = 0
            value = model.DITHER_RESET
            for _ in range(255):
                total += model.centroid_step(0, difference, alpha, value)
                value = model.next_dither(value)
            assert abs(total / 255 - alpha * difference / 256) <= 1 / 256


# R3 DRIFT

def run_drift(windows, rounding=None):
    """Alternate singlet and triplet samples that sit 90 above the starting centroids."""
    centroids = (0, 0, 200, 0)
    dither = model.DITHER_RESET
    for window in range(windows):
        x = (90, 0) if window % 2 == 0 else (290, 0)
        triplet = model.projection(x, centroids) > 0
        assert triplet == (window % 2 == 1)
        added = dither if rounding is None else rounding
        centroids = model.update_centroids(centroids, x, triplet, 1, added)
        dither = model.next_dither(dither)
    return centroids


def test_drift_below_128_over_alpha_is_followed():
    singlet_i, _, triplet_i, _ = run_drift(6000)
    boundary = (singlet_i + triplet_i) / 2
    assert 188 <= boundary <= 190
    assert 89 <= singlet_i <= 90 and 289 <= triplet_i <= 290


def test_drift_is_lost_with_fixed_rounding():
    singlet_i, _, triplet_i, _ = run_drift(6000, rounding=128)
    assert (singlet_i + triplet_i) / 2 == 100


def test_centroid_mean_is_unbiased_in_noise():
    generator = random.Random(3)
    centroid = 1000
    dither = model.DITHER_RESET
    total = 0
    steps = 200000
    for _ in range(steps):
        x = 1000 + generator.randint(-300, 300)
        centroid = model.centroid_step(centroid, x, 16, dither)
        dither = model.next_dither(dither)
        total += centroid
    assert abs(total / steps - 1000) < 1.0


# WHOLE WINDOW

def test_two_windows_by_hand():
    block = block_with_tone(2, 1, table=[model.pack16(256, 512)] * 256,
                            registers={model.TAIL_WEIGHT: 512, model.ALPHA: 64,
                                       model.PROJ_SHIFT: 4},
                            centroids={2: (0, 0, 100, 50)})
    assert block.command(model.shot(2, 1, 2, 16, 4, 2)) == []
    lanes = [[], [], lane([3] * 32, {0}), []]
    block.run(lanes)

    tone = block.tones[2][1]
    assert [item["x"] for item in tone.trace] == [(120, 60), (120, 60)]
    assert [item["projection"] for item in tone.trace] == [17500, 17711]
    first = (1 << 60) | (2 << 58) | (1 << 57) | (2 << 52) | (1 << 51) | (1093 << 32)
    second = (1 << 60) | (2 << 58) | (1 << 57) | (2 << 52) | (1 << 51) | (1106 << 32)
    assert tone.words == [first, second]
    assert tone.centroids[2] == (0, 0, 108, 54)
    assert tone.dither == 0x04

    words = block.command(model.centroid_read(2, 1, 2) + model.hist_read(2, 1, 66, 1))
    assert words == [model.readback_word(2, 1, model.CENTROID_READ, 2, 0, 0),
                     model.readback_word(2, 1, model.CENTROID_READ, 2, 1,
                                         (108 << 16) | 54),
                     model.readback_word(2, 1, model.HIST_READ, 66, 0, 2)]


# SHOT SEQUENCING

def window_starts(frames, shots, length=120):
    # With cos = 256 and sample = position, the reported projection gives each window's start.
    block = block_with_tone(registers={model.ALPHA: 0}, centroids={0: (0, 0, 2, 0)})
    for repeat in shots:
        block.command(model.shot(0, 0, 0, 16, 0, repeat))
    block.run([lane(list(range(length)), frames), [], [], []])
    starts = []
    for item in block.tones[0][0].trace:
        total = (item["reported"] + 4) // 4
        starts.append((total - 120) // 16)
    return starts


def test_shot_starts_at_next_frame_bit():
    assert window_starts({5, 20, 37}, [2, 1]) == [5, 21, 37]
    assert window_starts({5, 20, 36, 50}, [2, 1]) == [5, 21, 50]
    assert window_starts({9}, [1, 1]) == [9]


def test_nco_phase_runs_on_through_the_shot():
    block = block_with_tone(registers={model.PHASE_INC: 1 << 31, model.ALPHA: 0},
                            centroids={0: (0, 0, 2, 0)})
    block.command(model.shot(0, 0, 0, 17, 0, 2))
    samples = [1 if position % 2 == 0 else -1 for position in range(60)]
    block.run([lane(samples, {5}), [], [], []])
    assert [item["x"][0] for item in block.tones[0][0].trace] == [-17, -17]


def test_tones_of_a_lane_run_apart():
    block = block_with_tone(registers={model.ALPHA: 0}, centroids={0: (0, 0, 2, 0)})
    words = model.table_write(0, 1, 0, [model.pack16(0, 256)] * 256)
    words += model.centroid_write(0, 1, 0, (0, 0, 2, 0)) + model.hist_clear(0, 1)
    words += model.shot(0, 0, 0, 32, 0, 1) + model.shot(0, 1, 0, 16, 0, 3)
    block.command(words)
    block.run([lane([1] * 80, {2, 30}), [], [], []])
    assert [item["x"][0] for item in block.tones[0][0].trace] == [32]
    assert [item["x"][0] for item in block.tones[0][1].trace] == [16, 16, 16]


def test_shot_still_active_after_the_lane_file_runs_on_zeros():
    block = block_with_tone(registers={model.ALPHA: 0}, centroids={0: (0, 0, 2, 0)})
    block.command(model.shot(0, 0, 0, 16, 0, 1))
    block.run([lane([1] * 8, {0}), [], [], []])
    assert block.tones[0][0].trace[0]["x"] == (8, 0)


# COMMANDS

def test_register_widths_and_unlisted_registers():
    block = model.Block()
    words = model.reg_write(1, 1, model.TAIL_WEIGHT, 0xFFFFF12C)
    words += model.reg_write(1, 1, 0x07, 0x1234) + model.reg_read(1, 1, model.TAIL_WEIGHT)
    words += model.reg_read(1, 1, 0x07)
    word = 0x4000000000000000 | (1 << 58) | (1 << 57) | (model.REG_READ << 53)
    assert block.command(words) == [word | (1 << 40) | 0x12C, word | (7 << 40)]


def test_table_write_wraps():
    block = model.Block()
    block.command(model.table_write(0, 0, 250, list(range(10))))
    table = block.tones[0][0].table
    assert table[250:256] == [0, 1, 2, 3, 4, 5] and table[0:4] == [6, 7, 8, 9]
    assert table[4] is None


def test_histogram_read_wraps_and_clears():
    block = model.Block()
    block.command(model.hist_clear(3, 0, first=126, count=3))
    block.tones[3][0].histogram[127] = 5
    words = block.command(model.hist_read(3, 0, first=126, count=3, clear=True))
    assert [(word >> 40) & 0xFF for word in words] == [126, 127, 0]
    assert [(word >> 32) & 0xFF for word in words] == [0, 1, 2]
    assert [word & 0xFFFFFFFF for word in words] == [0, 5, 0]
    assert block.tones[3][0].histogram[127] == 0
    with pytest.raises(model.ModelError):
        block.command(model.hist_read(3, 0, first=1, count=1))


def test_shot_parameters_are_checked():
    block = model.Block()
    cases = [(16, 12, 1, True), (15, 0, 1, False), (4096, 4092, 1, True), (4097, 0, 1, False),
             (64, 61, 1, False), (64, 60, 0, False), (4096, 0, 0xFFFF, True)]
    for window, early, repeat, accepted in cases:
        words = model.shot(1, 0, 9, window, early, repeat)
        responses = block.command(words)
        if accepted:
            assert responses == []
        else:
            assert responses == [model.rejected_word(words[0], model.BAD_SHOT)]
    word = model.rejected_word(model.header(model.SHOT, 1, 0, 9), model.BAD_SHOT)
    assert word == 0x3000000000000000 | (1 << 58) | (9 << 52) | (2 << 48) | 0x84000009


def test_queue_holds_six_shots():
    block = model.Block()
    for index in range(6):
        assert block.command(model.shot(2, 1, index, 16, 0, 1)) == []
    words = model.shot(2, 1, 6, 16, 0, 1)
    assert block.command(words) == [model.rejected_word(words[0], model.QUEUE_FULL)]
    assert block.command(model.shot(2, 0, 6, 16, 0, 1)) == []


def test_unknown_opcode_has_no_payload():
    block = model.Block()
    words = [model.header(0x4, 3, 1, 0x15)] + model.reg_read(0, 0, model.ALPHA)
    responses = block.command(words)
    assert responses[0] == 0x3000000000000000 | (3 << 58) | (1 << 57) | (0x15 << 52) \
        | (3 << 48) | words[0]
    assert responses[1] >> 60 == model.READBACK


def test_cut_packet_and_unwritten_centroids_are_errors():
    with pytest.raises(model.ModelError):
        model.Block().command(model.table_write(0, 0, 0, [1, 2, 3])[:-1])
    with pytest.raises(model.ModelError):
        model.Block().command(model.centroid_read(0, 0, 4))


def test_centroid_words_order():
    block = model.Block()
    block.command(model.centroid_write(1, 0, 17, (-1, 2, -3, 4)))
    words = block.command(model.centroid_read(1, 0, 17))
    assert [word & 0xFFFFFFFF for word in words] == [0xFFFF0002, 0xFFFD0004]
    assert [(word >> 32) & 0xFF for word in words] == [0, 1]


# LANE RESET

def test_lane_reset_aborts_active_and_armed_shots():
    block = block_with_tone(registers={model.ALPHA: 0}, centroids={3: (0, 0, 2, 0)})
    for repeat in (3, 4, 5):
        block.command(model.shot(0, 0, 3, 16, 0, repeat))
    tone = block.tones[0][0]
    for position in range(20):
        tone.sample(position == 0, 1)
    block.lane_reset(0)
    assert tone.words[1:] == [model.aborted_word(0, 0, 3, 2), model.aborted_word(0, 0, 3, 4)]
    assert [shot.repeat for shot in tone.pending] == [5]


# CASE FILES

def stale_decisions(case, tone_of_channel):
    """Decide every window of the given tones again with the centroids from one update earlier."""
    block = model.Block()
    block.command(case.setup)
    tones = [block.tones[channel][tone] for channel, tone in tone_of_channel]
    initial = [list(tone.centroids) for tone in tones]
    block.run(case.lanes)

    windows = 0
    stale_differs = 0
    for tone, centroids in zip(tones, initial):
        history = {}
        dither = model.DITHER_RESET
        for item in tone.trace:
            states = history.setdefault(item["context"], [centroids[item["context"]]])
            current = states[-1]
            stale = states[-2] if len(states) > 1 else current
            shift = tone.registers[model.PROJ_SHIFT]
            value = model.projection(item["x"], current)
            assert model.reported_projection(value, shift) == item["reported"]
            stale_value = model.reported_projection(model.projection(item["x"], stale), shift)
            stale_differs += stale_value != item["reported"]
            windows += 1
            states.append(model.update_centroids(current, item["x"], value > 0,
                                                 tone.registers[model.ALPHA], dither))
            dither = model.next_dither(dither)
        for context, states in history.items():
            assert tone.centroids[context] == states[-1]
    return windows, stale_differs


def test_update_order_case_needs_every_update():
    windows, stale_differs = stale_decisions(make_cases.update_order(), [(1, 0), (1, 1)])
    assert stale_differs > windows * 3 // 4


def test_boundary_contention_case_needs_every_update():
    # Only the first window of each long shot decides on loaded centroids.
    case = make_cases.boundary_contention()
    windows, stale_differs = stale_decisions(case, [(channel, channel % 2)
                                                    for channel in range(model.CHANNELS)])
    assert stale_differs == windows - model.CHANNELS


def test_full_scale_case_would_wrap_without_product_rounding():
    case = make_cases.r1_full_scale()
    block = model.Block()
    block.command(case.setup)
    block.run(case.lanes)
    largest = max(abs(value) for row in block.tones for tone in row for item in tone.trace
                  for value in item["early"] + item["late"])
    assert largest * 256 >= 1 << 31


def test_case_files_are_current(tmp_path, monkeypatch):
    monkeypatch.setattr(make_cases, "CASES", str(tmp_path))
    make_cases.main([])
    committed = os.path.join(make_cases.ROOT, "tests", "cases")
    for name in sorted(os.listdir(tmp_path)):
        files = sorted(os.listdir(tmp_path / name))
        assert files == sorted(os.listdir(os.path.join(committed, name))), name
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name,
                                                   os.path.join(committed, name), files,
                                                   shallow=False)
        assert mismatch == [] and errors == [], (name, mismatch, errors)


def test_case_files_agree_with_their_counts():
    committed = os.path.join(make_cases.ROOT, "tests", "cases")
    names = [name for name in sorted(os.listdir(committed))
             if os.path.isdir(os.path.join(committed, name))]
    assert len(names) == 6
    for name in names:
        values = {}
        for file_name in sorted(os.listdir(os.path.join(committed, name))):
            with open(os.path.join(committed, name, file_name)) as handle:
                lines = handle.read().splitlines()
            assert lines[0].startswith("// ")
            values[file_name] = [int(line, 16) for line in lines[1:]]
        counts = values["counts.hex"]
        assert len(values["expected.hex"]) == 2 * counts[0]
        assert counts[3] in (make_cases.LANE_PERIOD_PS, make_cases.CORE_PERIOD_PS)
        assert len(values["setup.hex"]) == counts[4] and len(values["final.hex"]) == counts[5]
        for channel in range(model.CHANNELS):
            assert len(values["lane%d.hex" % channel]) == counts[2]
        kinds = [word >> 60 for word in values["expected.hex"][0::2]]
        assert model.DROPPED not in kinds
