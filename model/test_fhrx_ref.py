"""Hand-worked checks of the reference model."""

import random

import fhrx_ref as ref


def single_re(exponent, re, i_value, q_value):
    i_values = [0] * ref.RES
    q_values = [0] * ref.RES
    i_values[re] = i_value
    q_values[re] = q_value
    return ref.pack_record(exponent, i_values, q_values)


def test_expansion_examples():
    expanded, saturated = ref.expand(single_re(3, 0, -200, 0))
    assert expanded & 0xFFFF == 0xF9C0
    assert not saturated

    expanded, saturated = ref.expand(single_re(9, 0, 100, 0))
    assert expanded & 0xFFFF == 0x7FFF
    assert saturated

    expanded, saturated = ref.expand(single_re(15, 0, -256, 0))
    assert expanded & 0xFFFF == 0x8000
    assert saturated

    # -256 x 2^7 is exactly -32768, so it is not clamped
    expanded, saturated = ref.expand(single_re(7, 0, -256, 0))
    assert expanded & 0xFFFF == 0x8000
    assert not saturated


def test_record_bit_positions():
    # RE 5: I mantissa at raw bits 102:94, Q at 111:103
    raw = single_re(0, 5, 0x0A5, -1)
    assert (raw >> 94) & 0x1FF == 0x0A5
    assert (raw >> 103) & 0x1FF == 0x1FF
    assert raw & ~((0x3FFFF) << 94) == 0

    # RE 5 is word 1, position 1: I at bits 175:160, Q at 191:176
    expanded, _ = ref.expand(raw)
    assert expanded == (0xFFFF << 176) | (0x00A5 << 160)
    word = (expanded >> 128) & ((1 << 128) - 1)
    assert word == (0xFFFF << 48) | (0x00A5 << 32)


def test_exponent_and_padding_fields():
    raw = ref.pack_record(0xB, [0] * ref.RES, [0] * ref.RES, padding=0xF)
    assert raw == (0xF << 220) | 0xB
    expanded, saturated = ref.expand(raw)
    assert expanded == 0 and not saturated


def test_record_lanes():
    # record k starts at 32-bit lane 7k mod 8 of payload beat 7k div 8
    rng = random.Random(3)
    masks = [(1 << 64) - 1] * ref.PRBS
    raws = [ref.random_record(rng) for _ in range(512)]
    beats = ref.section_beats(masks, raws)
    assert len(beats) == 2 + 448
    for k in (0, 1, 7, 8, 9, 511):
        beat = 2 + 7 * k // 8
        lane = 7 * k % 8
        window = beats[beat] | (beats[beat + 1] << 256 if beat + 1 < len(beats) else 0)
        assert (window >> (32 * lane)) & ref.RECORD_MASK == raws[k]


def test_tile_zero_fill_and_order():
    rng = random.Random(5)
    masks = [0] * ref.PRBS
    masks[2] = 1 << 10 | 1 << 3
    masks[7] = 1 << 63
    raws = [ref.random_record(rng) for _ in range(3)]
    beats = ref.section_beats(masks, raws)
    assert len(beats) == 2 + 3
    tile = ref.unpack_section(beats, tag=0x123)
    assert tile.read(3, 2) == ref.expand(raws[0])[0]
    assert tile.read(10, 2) == ref.expand(raws[1])[0]
    assert tile.read(63, 7) == ref.expand(raws[2])[0]
    assert tile.read(0, 0) == 0
    assert tile.read(4, 2) == 0
    assert sum(1 for record in tile.records if record) <= 3


def feed(beats):
    parser = ref.StreamParser()
    return [verdict.kind for beat in beats
            if (verdict := parser.feed(beat.data, beat.last, beat.user)) is not None]


def test_malformed_sections():
    rng = random.Random(7)
    masks = [ref.random_mask(rng, 0.5) for _ in range(ref.PRBS)]
    length = 2 + ref.payload_beats(len(ref.active_beams(masks)))

    assert feed(ref.well_formed(rng, masks)) == ["tile"]
    assert feed(ref.truncated(rng, masks, length - 2)) == ["truncated"]
    assert feed(ref.truncated(rng, masks, 0)) == ["truncated"]
    assert feed(ref.truncated(rng, masks, 1)) == ["truncated"]
    assert feed(ref.overlong(rng, masks, 2)) == ["long"]

    # the beat after a long section's tlast starts the next section
    stream = ref.overlong(rng, masks, 3) + ref.well_formed(rng, masks)
    assert feed(stream) == ["long", "tile"]


def test_empty_section():
    rng = random.Random(11)
    beats = ref.well_formed(rng, [0] * ref.PRBS)
    assert len(beats) == 2 and beats[1].last
    parser = ref.StreamParser()
    verdicts = [parser.feed(beat.data, beat.last, beat.user) for beat in beats]
    assert verdicts[-1].kind == "tile"
    assert not any(verdicts[-1].tile.records)


def test_truncated_at_payload_beat_100_with_every_beam_active():
    rng = random.Random(13)
    beats = ref.truncated(rng, [(1 << 64) - 1] * ref.PRBS, 2 + 100)
    assert len(beats) == 103
    assert feed(beats) == ["truncated"]
