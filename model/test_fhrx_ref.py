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
    return ref.run(beats).kinds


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
    outcome = ref.run(beats)
    assert outcome.kinds == ["tile"]
    assert not any(outcome.tiles[0].records)


def test_truncated_at_payload_beat_100_with_every_beam_active():
    rng = random.Random(13)
    beats = ref.truncated(rng, [(1 << 64) - 1] * ref.PRBS, 2 + 100)
    assert len(beats) == 103
    assert feed(beats) == ["truncated"]


# section start and core reset

def sparse_masks(rng, density=0.2):
    return [ref.random_mask(rng, density) for _ in range(ref.PRBS)]


def section_length(masks):
    return 2 + ref.payload_beats(len(ref.active_beams(masks)))


def assert_whole(tile, beats):
    """The tile is exactly the one that the section's beats give on their own."""
    alone = ref.unpack_section([beat.data for beat in beats], beats[0].user & ref.TAG_MASK)
    assert tile.tag == alone.tag
    assert tile.masks == alone.masks
    assert tile.records == alone.records


def test_core_reset_with_two_payload_beats_left():
    rng = random.Random(17)
    first = ref.well_formed(rng, sparse_masks(rng))
    second = ref.well_formed(rng, sparse_masks(rng))
    assert len(first) > 6

    # the sender still holds the last two payload beats when the reset ends
    stream = first[:-2] + [ref.CoreReset()] + first[-2:] + second
    outcome = ref.run(stream)
    assert outcome.kinds == ["tile"]
    assert outcome.counters.discarded == 2
    assert outcome.counters.malformed == 0
    assert_whole(outcome.tiles[0], second)


def test_core_reset_with_two_quiet_payload_beats_left_gives_no_empty_tile():
    # Two zero payload beats, the second with tlast, would read as an empty
    # section if the first beat after the reset were taken as mask beat 0.
    rng = random.Random(19)
    masks = sparse_masks(rng)
    first = ref.well_formed(rng, masks, records=[0] * len(ref.active_beams(masks)))
    first[-1].data = 0
    assert first[-2].data == 0 and first[-1].last
    outcome = ref.run(first[:-2] + [ref.CoreReset()] + first[-2:])
    assert outcome.kinds == []
    assert outcome.counters.discarded == 2


def test_core_reset_between_sections_loses_nothing():
    rng = random.Random(23)
    first = ref.well_formed(rng, sparse_masks(rng))
    second = ref.well_formed(rng, sparse_masks(rng))
    outcome = ref.run(first + [ref.CoreReset()] + second)
    assert outcome.kinds == ["tile", "tile"]
    assert outcome.counters.discarded == 0
    assert outcome.counters.sections == 1
    assert_whole(outcome.tiles[1], second)


def test_core_reset_clears_the_counters():
    rng = random.Random(29)
    stream = ref.leftovers(rng, 4) + ref.truncated(rng, sparse_masks(rng), 3) + ref.well_formed(rng, sparse_masks(rng))
    outcome = ref.run(stream)
    assert (outcome.counters.discarded, outcome.counters.malformed, outcome.counters.sections) == (4, 1, 1)
    outcome = ref.run(stream + [ref.CoreReset()])
    assert outcome.counters == ref.Counters()


def test_start_beat_in_place_of_mask_beat_1():
    rng = random.Random(31)
    first = ref.cut(rng, sparse_masks(rng), 1)
    second = ref.well_formed(rng, sparse_masks(rng))
    outcome = ref.run(first + second)
    assert outcome.kinds == ["cut", "tile"]
    assert outcome.counters.malformed == 1
    assert outcome.counters.discarded == 0
    assert_whole(outcome.tiles[0], second)


def test_start_beat_at_payload_beats():
    rng = random.Random(37)
    masks = [(1 << 64) - 1] * ref.PRBS
    records = [ref.random_record(rng, exponent=15) for _ in range(ref.RECORDS_PER_TILE)]
    expected_last = section_length(masks) - 1

    # the first two payload beats, one in the middle, the beat before the
    # expected last one, and the expected last beat itself
    for length in (2, 3, 2 + 200, expected_last - 1, expected_last):
        first = ref.well_formed(rng, masks, records)[:length]
        for beat in first:
            beat.last = False
        second = ref.well_formed(rng, sparse_masks(rng))
        outcome = ref.run(first + second)
        assert outcome.kinds == ["cut", "tile"], length
        assert outcome.counters.discarded == 0

        # only whole records count, and every one saturates at exponent 15
        whole = (length - 2) * ref.BEAT_BITS // ref.RECORD_BITS
        assert outcome.verdicts[0].saturated_records == whole
        assert_whole(outcome.tiles[0], second)


def test_start_beat_after_a_long_section_without_tlast():
    rng = random.Random(41)
    first = ref.overlong(rng, sparse_masks(rng), 5, last=False)
    assert not any(beat.last for beat in first)
    second = ref.well_formed(rng, sparse_masks(rng))
    outcome = ref.run(first + second)
    assert outcome.kinds == ["long", "tile"]
    assert outcome.counters.malformed == 1
    assert outcome.counters.discarded == 0
    assert_whole(outcome.tiles[0], second)


def test_start_beat_right_after_expected_last_beat_without_tlast():
    rng = random.Random(43)
    first = ref.overlong(rng, sparse_masks(rng), 0, last=False)
    second = ref.well_formed(rng, sparse_masks(rng))
    assert ref.run(first + second).kinds == ["long", "tile"]


def test_start_beat_after_a_well_formed_section_is_no_abort():
    rng = random.Random(47)
    sections = [ref.well_formed(rng, sparse_masks(rng)) for _ in range(3)]
    outcome = ref.run([beat for section in sections for beat in section])
    assert outcome.kinds == ["tile"] * 3
    assert outcome.counters.malformed == 0
    for tile, section in zip(outcome.tiles, sections):
        assert_whole(tile, section)


def test_start_beat_with_tlast_ends_an_open_section_and_itself():
    rng = random.Random(53)
    masks = sparse_masks(rng)
    second = ref.well_formed(rng, sparse_masks(rng))
    for length in (1, 4):
        first = ref.cut(rng, masks, length)
        outcome = ref.run(first + ref.truncated(rng, masks, 0) + second)
        assert outcome.kinds == ["cut", "truncated", "tile"]
        assert outcome.counters.malformed == 2


def test_discards_after_an_early_tlast_end_only_at_a_start_beat():
    rng = random.Random(59)
    first = ref.truncated(rng, sparse_masks(rng), 6)
    junk = ref.leftovers(rng, 4, 1)
    second = ref.well_formed(rng, sparse_masks(rng))
    outcome = ref.run(first + junk + second)
    assert outcome.kinds == ["truncated", "tile"]
    assert outcome.counters.discarded == 4
    assert_whole(outcome.tiles[0], second)


def test_long_section_tail_is_not_counted_as_discards():
    rng = random.Random(61)
    masks = sparse_masks(rng)
    stream = ref.overlong(rng, masks, 6) + ref.well_formed(rng, masks)
    outcome = ref.run(stream)
    assert outcome.kinds == ["long", "tile"]
    assert outcome.counters.discarded == 0

    # the tail ends at tlast, and what follows without a start beat is discarded
    stream = ref.overlong(rng, masks, 6) + ref.leftovers(rng, 2) + ref.well_formed(rng, masks)
    assert ref.run(stream).counters.discarded == 2


def test_tag_comes_from_the_start_beat_alone():
    rng = random.Random(67)
    beats = ref.well_formed(rng, sparse_masks(rng), tag=0x2ABCDEF)
    assert beats[0].user == ref.START | 0x2ABCDEF
    tile = ref.run(beats).tiles[0]
    assert tile.tag == 0x2ABCDEF


def read_beats(path):
    lines = [line for line in path.read_text().splitlines() if not line.startswith("//")]
    beats = []
    for line in lines:
        assert len(line) == 72
        word = int(line[:8], 16)
        assert word >> 28 == 0
        beats.append(ref.StreamBeat(int(line[8:], 16), bool(word >> 27 & 1), word & ((1 << 27) - 1)))
    return beats


def test_generated_vectors(tmp_path):
    ref.main(["cases", "--out", str(tmp_path)])
    for name, build in ref.CASES.items():
        text = (tmp_path / f"{name}.beats.hex").read_text()
        assert text.startswith("// generated by model/fhrx_ref.py cases --seed 1\n")
        beats = read_beats(tmp_path / f"{name}.beats.hex")

        # the start bit is set on the first beat of every section and on no
        # other; a run of leftover beats has none
        sections = build(random.Random(f"1:{name}"))
        stream = [beat for section in sections for beat in section]
        assert [(beat.data, beat.last, beat.user) for beat in beats] == \
            [(beat.data, beat.last, beat.user) for beat in stream]
        for section in sections:
            assert not any(beat.user & ref.START for beat in section[1:])
        starts = [beat for beat in beats if beat.user & ref.START]
        leftover_runs = 1 if name == "mixed" else 0
        assert len(starts) == len(sections) - leftover_runs
        assert len(starts) == len(ref.run(beats).verdicts)

        # the other beats carry random sideband, never a copy of the tag
        others = [beat.user for beat in beats if not beat.user & ref.START]
        tags = {beat.user & ref.TAG_MASK for beat in beats if beat.user & ref.START}
        assert len(set(others)) > len(others) // 2
        assert not set(others) & tags

        # the files agree with a second run of the parser on the lines read back
        outcome = ref.run(beats)
        summary = int((tmp_path / f"{name}.tiles.hex").read_text().splitlines()[1], 16)
        assert summary >> 48 == len(beats)
        assert summary >> 32 & 0xFFFF == len(outcome.tiles)
        assert summary >> 16 & 0xFFFF == outcome.counters.malformed

        # size of the testbench's case memories
        assert len(beats) <= 1024 and len(outcome.tiles) <= 8


def test_mixed_vectors_cover_the_framing_cases():
    outcome = ref.run([beat for section in ref.mixed_case(random.Random("1:mixed")) for beat in section])
    assert {"tile", "truncated", "cut", "long"} <= set(outcome.kinds)
    assert outcome.counters.discarded == 3
