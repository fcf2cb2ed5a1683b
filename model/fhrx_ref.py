#!/usr/bin/env python3
"""Reference model of the Duduk-FHRX section unpacker, and the test case writer."""

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

BEAT_BITS = 256
RECORD_BITS = 224
EXPANDED_BITS = 384
BEAMS = 64
PRBS = 8
RECORDS_PER_TILE = BEAMS * PRBS
RES = 12
TUSER_BITS = 27
TAG_BITS = 26
START = 1 << TAG_BITS
TAG_MASK = START - 1

BEAT_MASK = (1 << BEAT_BITS) - 1
RECORD_MASK = (1 << RECORD_BITS) - 1


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def group(beam, prb):
    return (beam ^ prb) & 1


def tile_index(beam, prb):
    return prb * BEAMS + beam


# record fields

def pack_record(exponent, i_values, q_values, padding=0):
    raw = exponent & 0xF
    for re in range(RES):
        raw |= (i_values[re] & 0x1FF) << (18 * re + 4)
        raw |= (q_values[re] & 0x1FF) << (18 * re + 13)
    raw |= (padding & 0xF) << 220
    return raw


def unpack_record(raw):
    exponent = raw & 0xF
    i_values = [sign_extend(raw >> (18 * re + 4), 9) for re in range(RES)]
    q_values = [sign_extend(raw >> (18 * re + 13), 9) for re in range(RES)]
    return exponent, i_values, q_values


def expand(raw):
    """Return the 384-bit expanded record and whether any value saturated."""
    exponent, i_values, q_values = unpack_record(raw)
    expanded = 0
    saturated = False
    for re in range(RES):
        for half, mantissa in ((0, i_values[re]), (1, q_values[re])):
            scaled = mantissa << exponent
            clamped = sat16(scaled)
            saturated |= clamped != scaled
            expanded |= (clamped & 0xFFFF) << (32 * re + 16 * half)
    return expanded, saturated


def expanded_value(expanded, re, quadrature):
    return sign_extend(expanded >> (32 * re + 16 * int(quadrature)), 16)


# section framing

def active_beams(masks):
    """(beam, PRB) of every active beam in record order."""
    return [(beam, prb) for prb in range(PRBS) for beam in range(BEAMS) if masks[prb] >> beam & 1]


def payload_beats(active_count):
    return (7 * active_count + 7) // 8


def section_beats(masks, raws, padding=0):
    """Beat data of a well-formed section, tlast on the last one."""
    mask_beats = [0, 0]
    for prb, mask in enumerate(masks):
        mask_beats[prb // 4] |= (mask & ((1 << 64) - 1)) << (64 * (prb % 4))
    count = payload_beats(len(raws))
    payload = 0
    for k, raw in enumerate(raws):
        payload |= (raw & RECORD_MASK) << (RECORD_BITS * k)
    used = RECORD_BITS * len(raws)
    total = BEAT_BITS * count
    if total > used:
        payload |= (padding % (1 << (total - used))) << used
    beats = mask_beats + [(payload >> (BEAT_BITS * n)) & BEAT_MASK for n in range(count)]
    return beats


@dataclass
class Tile:
    tag: int
    masks: list
    records: list = field(default_factory=lambda: [0] * RECORDS_PER_TILE)
    saturated: list = field(default_factory=lambda: [False] * RECORDS_PER_TILE)

    def read(self, beam, prb):
        return self.records[tile_index(beam, prb)]

    def saturated_count(self):
        return sum(self.saturated)

    def active_count(self):
        return sum(bin(mask).count("1") for mask in self.masks)


@dataclass
class Verdict:
    kind: str  # "tile", or malformed: "truncated", "cut" or "long"
    tile: Tile = None
    saturated_records: int = 0


@dataclass
class Counters:
    sections: int = 0
    malformed: int = 0
    saturated: int = 0
    discarded: int = 0


class StreamParser:
    """Splits an accepted beat stream into sections as the block does."""

    def __init__(self):
        self.reset()

    def reset(self):
        """Core reset: the open section is lost and the counters clear."""
        self.beats = []
        self.tag = 0
        self.open = False
        self.overrun = False
        self.counters = Counters()

    def feed(self, data, last, user):
        """Take one accepted beat and return the verdicts of the sections it ends."""
        verdicts = []

        # A start beat ends the open section and then opens its own.
        if user & START:
            if self.open:
                verdicts.append(self._malformed("long" if self.overrun else "cut"))
            self.open = True
            self.overrun = False
            self.beats = []
            self.tag = user & TAG_MASK
        elif not self.open:
            self.counters.discarded += 1
            return verdicts
        elif self.overrun:
            if last:
                verdicts.append(self._malformed("long"))
            return verdicts

        self.beats.append(data & BEAT_MASK)
        index = len(self.beats) - 1
        expected_last = 1 + payload_beats(len(active_beams(self._masks()))) if index >= 1 else None
        if last and index == expected_last:
            tile = unpack_section(self.beats, self.tag)
            self.open = False
            self.counters.sections += 1
            self.counters.saturated += tile.saturated_count()
            verdicts.append(Verdict("tile", tile=tile, saturated_records=tile.saturated_count()))
        elif last:
            verdicts.append(self._malformed("truncated"))
        elif index == expected_last:
            # reported when the tail ends, as the block does
            self.overrun = True
        return verdicts

    def _malformed(self, kind):
        verdict = Verdict(kind, saturated_records=self._saturated_so_far())
        self.open = False
        self.overrun = False
        self.counters.malformed += 1
        self.counters.saturated += verdict.saturated_records
        return verdict

    def _masks(self):
        return [(self.beats[prb // 4] >> (64 * (prb % 4))) & ((1 << 64) - 1) for prb in range(PRBS)]

    def _saturated_so_far(self):
        if len(self.beats) < 2:
            return 0
        masks = self._masks()
        received = (len(self.beats) - 2) * BEAT_BITS // RECORD_BITS
        payload = _payload(self.beats)
        count = min(received, len(active_beams(masks)))
        return sum(expand(_record(payload, k))[1] for k in range(count))


class CoreReset:
    """A core reset between two accepted beats."""


@dataclass
class Outcome:
    verdicts: list
    counters: Counters

    @property
    def tiles(self):
        return [verdict.tile for verdict in self.verdicts if verdict.kind == "tile"]

    @property
    def kinds(self):
        return [verdict.kind for verdict in self.verdicts]


def run(stream):
    """Feed a list of beats and core resets, return every verdict and the counters at the end."""
    parser = StreamParser()
    verdicts = []
    for item in stream:
        if isinstance(item, CoreReset):
            parser.reset()
        else:
            verdicts += parser.feed(item.data, item.last, item.user)
    return Outcome(verdicts, parser.counters)


def _payload(beats):
    payload = 0
    for n, beat in enumerate(beats[2:]):
        payload |= beat << (BEAT_BITS * n)
    return payload


def _record(payload, k):
    return (payload >> (RECORD_BITS * k)) & RECORD_MASK


def unpack_section(beats, tag=0):
    """The tile of a well-formed section."""
    masks = [(beats[prb // 4] >> (64 * (prb % 4))) & ((1 << 64) - 1) for prb in range(PRBS)]
    order = active_beams(masks)
    if len(beats) != 2 + payload_beats(len(order)):
        raise ValueError("section length does not match its masks")
    tile = Tile(tag=tag, masks=masks)
    payload = _payload(beats)
    for k, (beam, prb) in enumerate(order):
        expanded, saturated = expand(_record(payload, k))
        tile.records[tile_index(beam, prb)] = expanded
        tile.saturated[tile_index(beam, prb)] = saturated
    return tile


# test case generation

def random_record(rng, exponent=None):
    exponent = rng.randrange(16) if exponent is None else exponent
    i_values = [rng.randrange(-256, 256) for _ in range(RES)]
    q_values = [rng.randrange(-256, 256) for _ in range(RES)]
    return pack_record(exponent, i_values, q_values, rng.randrange(16))


def random_mask(rng, density):
    mask = 0
    for beam in range(BEAMS):
        if rng.random() < density:
            mask |= 1 << beam
    return mask


@dataclass
class StreamBeat:
    data: int
    last: bool
    user: int


def other_user(rng):
    """Sideband of a beat other than the start beat: start low, the rest random."""
    return rng.getrandbits(TAG_BITS)


def well_formed(rng, masks, records=None, tag=None):
    count = len(active_beams(masks))
    if records is None:
        records = [random_record(rng) for _ in range(count)]
    beats = section_beats(masks, records, rng.getrandbits(BEAT_BITS))
    tag = rng.getrandbits(TAG_BITS) if tag is None else tag
    return [StreamBeat(data, n == len(beats) - 1, START | tag if n == 0 else other_user(rng))
            for n, data in enumerate(beats)]


def truncated(rng, masks, last_beat):
    beats = well_formed(rng, masks)
    beats = beats[: last_beat + 1]
    for beat in beats:
        beat.last = False
    beats[-1].last = True
    return beats


def cut(rng, masks, length):
    """The first beats of a section, without tlast, as a sender that abandons it."""
    beats = well_formed(rng, masks)[:length]
    for beat in beats:
        beat.last = False
    return beats


def overlong(rng, masks, extra, last=True):
    beats = well_formed(rng, masks)
    beats[-1].last = False
    beats += leftovers(rng, extra, extra - 1 if last else None)
    return beats


def leftovers(rng, count, last_beat=None):
    """Beats with the start bit low, as after a cut section or a core reset."""
    return [StreamBeat(rng.getrandbits(BEAT_BITS), n == last_beat, other_user(rng)) for n in range(count)]


def examples_case(rng):
    full = (1 << 64) - 1
    sections = []

    # spec examples and every exponent
    records = []
    for exponent in range(16):
        i_values = [-200, 100, 255, -256, 1, -1, 0, 127, -128, 64, -65, 3]
        q_values = [100, -200, -256, 255, -1, 1, 0, -128, 127, -64, 65, -3]
        records.append(pack_record(exponent, i_values, q_values, exponent))
    masks = [0xFFFF, 0, 0, 0, 0, 0, 0, 0]
    sections.append(well_formed(rng, masks, records))

    # leading empty PRBs, then single active beams at the ends
    sections.append(well_formed(rng, [0, 0, 0, 0, full, 1, 1 << 63, 0x8000000000000001]))

    # no active beam
    sections.append(well_formed(rng, [0] * PRBS))

    # one bank group only
    even_beams = 0x5555555555555555
    sections.append(well_formed(rng, [even_beams if prb % 2 == 0 else even_beams << 1 for prb in range(PRBS)]))
    return sections


def mixed_case(rng):
    def masks(density):
        return [random_mask(rng, density) for _ in range(PRBS)]

    sections = []
    sections.append(well_formed(rng, masks(0.3)))
    sections.append(truncated(rng, masks(0.5), 20))
    sections.append(well_formed(rng, masks(0.1)))
    sections.append(overlong(rng, masks(0.05), 3))
    sections.append(truncated(rng, masks(0.5), 0))
    sections.append(well_formed(rng, masks(0.2)))

    # start beats that end an open section: in place of mask beat 1, at a
    # payload beat, in place of the expected last beat, after a long section
    # without tlast, and one that also carries tlast
    sections.append(cut(rng, masks(0.2), 1))
    sections.append(well_formed(rng, masks(0.05)))
    sections.append(cut(rng, masks(0.3), 2 + 40))
    sections.append(well_formed(rng, masks(0.05)))
    section = masks(0.1)
    sections.append(cut(rng, section, 1 + payload_beats(len(active_beams(section)))))
    sections.append(overlong(rng, masks(0.05), 4, last=False))
    sections.append(well_formed(rng, masks(0.05)))
    sections.append(cut(rng, masks(0.1), 2 + 5))
    sections.append(truncated(rng, masks(0.1), 0))

    # beats after an early tlast are discarded up to the next start beat, a
    # tlast among them included
    sections.append(truncated(rng, masks(0.3), 10))
    sections.append(leftovers(rng, 3, 1))
    sections.append(well_formed(rng, masks(0.1)))
    return sections


CASES = {"examples": examples_case, "mixed": mixed_case}


def beat_line(beat):
    """{4'b0, tlast, tuser[26:0]} then tdata, 288 bits in hex."""
    return f"{int(beat.last) << TUSER_BITS | beat.user:08x}{beat.data:064x}"


def write_case(name, sections, folder, command):
    stream = [beat for section in sections for beat in section]
    outcome = run(stream)
    tiles = outcome.tiles
    malformed = outcome.counters.malformed
    malformed_saturated = sum(verdict.saturated_records for verdict in outcome.verdicts if verdict.kind != "tile")
    header = f"// generated by {command}\n"
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    # beats, one a line
    lines = [beat_line(beat) for beat in stream]
    (folder / f"{name}.beats.hex").write_text(header + "\n".join(lines) + "\n")

    # expanded records, nonzero ones only, at tile * 512 + PRB * 64 + beam
    lines = []
    for number, tile in enumerate(tiles):
        for index, record in enumerate(tile.records):
            if record:
                lines.append(f"@{number * RECORDS_PER_TILE + index:x} {record:096x}")
    (folder / f"{name}.records.hex").write_text(header + "\n".join(lines) + "\n")

    # summary word, then one word a tile: {active records, saturated records, tag}
    summary = len(stream) << 48 | len(tiles) << 32 | malformed << 16 | malformed_saturated
    lines = [f"{summary:016x}"]
    for tile in tiles:
        lines.append(f"{tile.active_count() << 48 | tile.saturated_count() << 32 | tile.tag:016x}")
    (folder / f"{name}.tiles.hex").write_text(header + "\n".join(lines) + "\n")
    return len(stream), len(tiles), malformed, outcome.counters.discarded


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["cases"])
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    command = f"model/fhrx_ref.py cases --seed {args.seed}"
    for name, build in CASES.items():
        rng = random.Random(f"{args.seed}:{name}")
        beats, tiles, malformed, discarded = write_case(name, build(rng), args.out, command)
        print(f"{name}: {beats} beats, {tiles} tiles, {malformed} malformed, {discarded} discarded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
