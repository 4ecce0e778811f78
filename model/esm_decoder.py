from dataclasses import dataclass

from esm_model import (COMPONENTS, DELAY, END_MARGIN, GROUPS, GROUP_SIZE, HEADER_BITS, INITIAL_WORDS,
                       MAXSE, RESIDUAL_BITS, SUBSTREAMS, WORD_BITS, Beat, ModelError, requested_bits,
                       width_of)


class StreamError(ModelError):
    pass


class WordSource:
    def __init__(self, words):
        self.words = list(words)
        self.position = 0

    def take(self):
        if self.position >= len(self.words):
            raise StreamError(f"word stream ends after {self.position} words")
        word = self.words[self.position]
        self.position += 1
        return word

    @property
    def remaining(self):
        return len(self.words) - self.position


class FunnelShifter:
    def __init__(self, stream):
        self.stream = stream
        self.bits = bytearray()
        self.head = 0
        self.consumed = 0

    @property
    def fullness(self):
        return len(self.bits) - self.head

    def load(self, data):
        for shift in range(WORD_BITS - 1, -1, -1):
            self.bits.append((data >> shift) & 1)

    def read(self, width):
        if self.fullness < width:
            raise StreamError(f"substream {self.stream} holds {self.fullness} bits, element needs {width}")
        value = 0
        for bit in self.bits[self.head:self.head + width]:
            value = (value << 1) | bit
        self.head += width
        self.consumed += width
        return value

    def skip_zeros(self, count, what):
        if count and self.read(count):
            raise StreamError(f"{what} bits in substream {self.stream} are not zero")


@dataclass
class SliceDecoded:
    beats: list
    requested: int
    over_size: bool
    tail: int


def parse_component(shifter):
    if shifter.read(1):
        return (0,) * (GROUPS * GROUP_SIZE)
    residuals = []
    for group in range(GROUPS):
        width = 0
        while shifter.read(1):
            width += 1
            if width > RESIDUAL_BITS:
                raise StreamError(f"group width prefix above {RESIDUAL_BITS} in substream {shifter.stream}")
        values = []
        for _ in range(GROUP_SIZE):
            value = shifter.read(width) if width else 0
            if width and value >> (width - 1):
                value -= 1 << width
            values.append(value)
        if max(width_of(value) for value in values) != width:
            raise StreamError(f"group coded at width {width} is not at its smallest width")
        residuals.extend(values)
    if not any(residuals):
        raise StreamError("an all-zero component is coded without its skip flag")
    return tuple(residuals)


def decode_slice(config, source):
    blocks = config.blocks
    shifters = [FunnelShifter(stream) for stream in range(SUBSTREAMS)]
    lasts = []

    def fetch(stream, count):
        for _ in range(count):
            last, data = source.take()
            lasts.append(last)
            shifters[stream].load(data)

    requests = {-1: [INITIAL_WORDS * WORD_BITS] * SUBSTREAMS}
    for stream in range(SUBSTREAMS):
        fetch(stream, INITIAL_WORDS)

    beats = []
    for k in range(blocks):
        for shifter in shifters:
            if shifter.fullness < MAXSE:
                raise StreamError(f"block {k} substream {shifter.stream} starts with {shifter.fullness} bits")

        # block syntax
        headers = [shifters[0].read(HEADER_BITS) for _ in range(COMPONENTS)]
        components = [parse_component(shifters[component + 1]) for component in range(COMPONENTS)]
        for component in range(COMPONENTS):
            beats.append(Beat(k == 0 and component == 0, headers[component], components[component]))
        coded = [shifter.consumed for shifter in shifters]

        # padding and fill, repeated from the parsed sizes
        j = k - DELAY
        fill = [0] * SUBSTREAMS
        if j >= -1:
            for stream in range(1, SUBSTREAMS):
                fill[stream] = max(0, requests[j][stream] - coded[stream])
        total = coded[0] + sum(coded[stream] + fill[stream] for stream in range(1, SUBSTREAMS))
        pad = max(0, (k + 1) * config.bpp_x16 - END_MARGIN - total)
        if j >= -1:
            fill[0] = max(0, requests[j][0] - coded[0] - pad)
        shifters[0].skip_zeros(pad, "padding")
        for shifter in shifters:
            shifter.skip_zeros(fill[shifter.stream], "fill")

        # requests of step k
        requests[k] = [requested_bits(shifter.consumed) for shifter in shifters]
        if k <= blocks - 2:
            for stream in range(SUBSTREAMS):
                count = (requests[k][stream] - requests[k - 1][stream]) // WORD_BITS
                if not 0 <= count <= 4:
                    raise StreamError(f"step {k} asks {count} words of substream {stream}")
                fetch(stream, count)

    # end fill
    for shifter in shifters:
        end_fill = requests[blocks - 2][shifter.stream] - shifter.consumed
        if end_fill < 0 or end_fill != shifter.fullness:
            raise StreamError(f"substream {shifter.stream} ends with {shifter.fullness} bits, "
                              f"end fill is {end_fill}")
        shifter.skip_zeros(end_fill, "end fill")

    # tail and framing
    requested = len(lasts)
    over_size = requested > config.words
    tail = 0 if over_size else config.words - requested
    for _ in range(tail):
        last, data = source.take()
        lasts.append(last)
        if data:
            raise StreamError(f"tail word {data:#018x} is not zero")
    if lasts[-1] != 1 or any(lasts[:-1]):
        marks = [index for index, last in enumerate(lasts) if last]
        raise StreamError(f"last marks words {marks} of {len(lasts)}")
    return SliceDecoded(beats, requested, over_size, tail)


def decode_lane(configs, words):
    source = WordSource(words)
    slices = [decode_slice(config, source) for config in configs]
    if source.remaining:
        raise StreamError(f"{source.remaining} words after the last slice")
    return slices
