import filecmp
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
from esm_decoder import StreamError, decode_lane
from esm_model import (DELAY, MAXSE, OCCUPANCY_BOUND, Beat, ModelError, SliceConfig,
                       component_fields, component_length, encode_lane, encode_slice, width_of)

CASES = ROOT / "tests" / "cases"


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.GENERATED
    return [int(line, 16) for line in lines[1:]]


def read_case(name):
    folder = CASES / name
    meta = read_hex(folder / "meta.hex")
    count = meta[0]
    configs = [SliceConfig(*meta[5 + 4 * index:8 + 4 * index]) for index in range(count)]
    for index, config in enumerate(configs):
        assert meta[8 + 4 * index] == config.words
    lanes = []
    for lane in range(2):
        beats = [Beat.from_data(value >> 208, (value >> 192) & 0xFFFF, value & ((1 << 192) - 1))
                 for value in read_hex(folder / f"lane{lane}_beats.hex")]
        words = [(value >> 64, value & ((1 << 64) - 1)) for value in read_hex(folder / f"lane{lane}_words.hex")]
        assert len(beats) == meta[1 + 2 * lane]
        assert len(words) == meta[2 + 2 * lane]
        lanes.append((beats, words))
    return configs, lanes


def slices_of(configs, beats):
    slices = []
    start = 0
    for config in configs:
        slices.append((config, beats[start:start + 3 * config.blocks]))
        start += 3 * config.blocks
    assert start == len(beats)
    return slices


def bits_of(fields):
    return "".join(format(value, f"0{width}b") for value, width in fields)


def random_beats(rng, blocks, widths):
    beats = []
    for k in range(blocks):
        for component in range(3):
            residuals = []
            for _ in range(4):
                width = rng.choice(widths)
                residuals.extend(gen_cases.group_values(rng, width))
            beats.append(Beat(k == 0 and component == 0, rng.getrandbits(16), tuple(residuals)))
    return beats


def round_trip(config, beats):
    words, results = encode_lane([(config, beats)])
    decoded = decode_lane([config], words)
    assert decoded[0].beats == beats
    assert decoded[0].requested == results[0].requested
    assert decoded[0].over_size == results[0].over_size
    assert len(words) == max(config.words, results[0].requested)
    assert [last for last, _ in words] == [0] * (len(words) - 1) + [1]
    return words, results[0]


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_round_trip(name):
    configs, lanes = read_case(name)
    for beats, words in lanes:
        slices = slices_of(configs, beats)
        expected, results = encode_lane(slices)
        assert expected == words
        decoded = decode_lane(configs, words)
        assert [beat for item in decoded for beat in item.beats] == beats
        for result in results:
            assert max(result.peak_occupancy) <= OCCUPANCY_BOUND


def test_cases_are_fresh(tmp_path):
    for name in gen_cases.CASES:
        gen_cases.write_case(name, tmp_path)
    committed = sorted(path.name for path in CASES.iterdir())
    assert committed == sorted(gen_cases.CASES)
    for name in gen_cases.CASES:
        comparison = filecmp.dircmp(CASES / name, tmp_path / name)
        assert not comparison.left_only and not comparison.right_only, name
        _, mismatch, errors = filecmp.cmpfiles(CASES / name, tmp_path / name, comparison.common_files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


@pytest.mark.parametrize("name", ["workload_8bpp", "workload_7bpp", "long_slices", "zero_then_normal",
                                  "pad_bound", "all_flat", "flat_chroma"])
def test_case_fits_its_size(name):
    configs, lanes = read_case(name)
    for beats, _ in lanes:
        _, results = encode_lane(slices_of(configs, beats))
        for result in results:
            assert not result.over_size
            assert result.tail <= 10


def test_luma_max_has_two_full_luma_codes():
    configs, lanes = read_case("luma_max")
    for beats, _ in lanes:
        lengths = [component_length(beat.residuals) for beat in beats[0::3]]
        assert any(lengths[k] == MAXSE and lengths[k + 1] == MAXSE for k in range(len(lengths) - 1))
        assert min(lengths) >= 200


def test_flat_chroma_opening():
    configs, lanes = read_case("flat_chroma")
    assert configs[0].blocks >= 300
    for beats, _ in lanes:
        for k in range(300):
            luma, first, second = beats[3 * k:3 * k + 3]
            assert component_length(luma.residuals) == 75
            assert not any(first.residuals) and not any(second.residuals)


@pytest.mark.parametrize("bpp_x16", [64, 192])
@pytest.mark.parametrize("geometry", [(64, 2), (128, 8), (3840, 2)])
@pytest.mark.parametrize("widths", [(0,), (0, 1, 2), (0, 3, 6, 9, 12), (12,)])
def test_random_at_rate_extremes(bpp_x16, geometry, widths):
    config = SliceConfig(bpp_x16, *geometry)
    assert config.legal
    rng = random.Random(f"{bpp_x16} {geometry} {widths}")
    round_trip(config, random_beats(rng, config.blocks, widths))


def test_group_widths():
    assert width_of(-1) == 1
    assert width_of(1) == 2
    assert width_of(-2048) == 12
    assert width_of(2047) == 12
    assert bits_of(component_fields((1,) + (0,) * 15)) == "0" + "110" + "01000000" + "0" * 3
    assert bits_of(component_fields((0,) * 16)) == "1"
    assert bits_of(component_fields((-1, 0, 0, 0) + (0,) * 12)) == "0" + "10" + "1000" + "0" * 3


def test_full_component_is_245_bits():
    residuals = (-2048, 2047, 0, 1) * 4
    assert component_length(residuals) == MAXSE
    assert len(bits_of(component_fields(residuals))) == MAXSE
    config = SliceConfig(192, 64, 2)
    rng = random.Random(245)
    beats = [Beat(k == 0 and component == 0, rng.getrandbits(16), residuals) for k in range(8) for component in range(3)]
    round_trip(config, beats)


def test_all_zero_blocks():
    config = SliceConfig(128, 800, 8)
    beats = [Beat(k == 0 and component == 0, 0, (0,) * 16) for k in range(config.blocks) for component in range(3)]
    words, result = round_trip(config, beats)
    assert not result.over_size
    assert result.pads[:16] == [0] * 16
    assert result.pads[16:18] == [17 * 128 - 1280 - 17 * 51, 128 - 51]
    assert all(fill == [0, 0, 0, 0] for fill in result.fills[:DELAY - 1])
    assert result.fills[DELAY - 1][1:] == [256 - 24] * 3


def test_one_block_slice():
    config = SliceConfig(128, 8, 2)
    beats = [Beat(component == 0, 0xABCD, (0,) * 16) for component in range(3)]
    words, result = round_trip(config, beats)
    assert config.blocks == 1 and config.words == 2
    assert result.requested == 16 and result.over_size and result.tail == 0
    assert words[0] == (0, 0xABCDABCDABCD0000)
    assert words[4] == (0, 1 << 63)
    assert [data for _, data in words[1:4]] == [0, 0, 0]
    assert words[15] == (1, 0)


@pytest.mark.parametrize("blocks", [8, DELAY - 1, DELAY, DELAY + 1])
def test_short_slices(blocks):
    config = SliceConfig(192, 8 * blocks, 2)
    rng = random.Random(blocks)
    beats = random_beats(rng, blocks, (0, 2, 4))
    _, result = round_trip(config, beats)
    for k, fill in enumerate(result.fills):
        if k < DELAY - 1:
            assert fill == [0, 0, 0, 0]


def test_flat_slice_size_floor():
    sizes = {}
    for bpp_x16 in (80, 88):
        config = SliceConfig(bpp_x16, 3840, 2)
        beats = [Beat(k == 0 and component == 0, 0, (0,) * 16) for k in range(config.blocks) for component in range(3)]
        _, result = round_trip(config, beats)
        sizes[bpp_x16] = result.over_size
    assert sizes == {80: True, 88: False}


def test_corrupted_streams_fail():
    configs, lanes = read_case("zero_then_normal")
    words = lanes[0][1]
    first = configs[0].words
    decode_lane(configs, words)

    dropped = words[:40] + words[41:]
    with pytest.raises(StreamError):
        decode_lane(configs, dropped)

    tail = list(words)
    tail[first - 2] = (0, 1)
    with pytest.raises(StreamError):
        decode_lane(configs, tail)

    unmarked = list(words)
    unmarked[first - 1] = (0, unmarked[first - 1][1])
    with pytest.raises(StreamError):
        decode_lane(configs, unmarked)

    flipped = list(words)
    flipped[first + 4] = (0, flipped[first + 4][1] ^ (1 << 63))
    with pytest.raises(StreamError):
        decode_lane(configs, flipped)


def test_occupancy_bound_is_checked():
    configs, lanes = read_case("luma_max")
    blocks = [lanes[0][0][index:index + 3] for index in range(0, len(lanes[0][0]), 3)]
    assert max(encode_slice(configs[0], blocks).peak_occupancy) > 4000
    with pytest.raises(ModelError):
        encode_slice(configs[0], blocks, occupancy_bound=4000)
