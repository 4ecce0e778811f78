import math
from dataclasses import dataclass, field

SUBSTREAMS = 4
COMPONENTS = 3
RESIDUALS = 16
GROUPS = 4
GROUP_SIZE = 4
RESIDUAL_BITS = 12
HEADER_BITS = 16
WORD_BITS = 64
MAXSE = 245
DELAY = 24
INITIAL_WORDS = 4
END_MARGIN = 1280
OCCUPANCY_BOUND = (DELAY + 1) * MAXSE + 308


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class SliceConfig:
    bpp_x16: int
    width: int
    height: int

    @property
    def blocks(self):
        return (self.width // 8) * (self.height // 2)

    @property
    def words(self):
        return math.ceil(self.blocks * self.bpp_x16 / WORD_BITS)

    @property
    def legal(self):
        return (64 <= self.bpp_x16 <= 192
                and 64 <= self.width <= 3840 and self.width % 8 == 0
                and 2 <= self.height <= 256 and self.height % 2 == 0)


@dataclass(frozen=True)
class Beat:
    slice_start: bool
    header: int
    residuals: tuple

    def __post_init__(self):
        if not 0 <= self.header < 1 << HEADER_BITS:
            raise ModelError(f"header {self.header:#x} is not 16 bits")
        if len(self.residuals) != RESIDUALS:
            raise ModelError("a beat carries sixteen residuals")
        limit = 1 << (RESIDUAL_BITS - 1)
        for value in self.residuals:
            if not -limit <= value < limit:
                raise ModelError(f"residual {value} is not a signed 12-bit value")

    @property
    def data(self):
        value = 0
        mask = (1 << RESIDUAL_BITS) - 1
        for index, residual in enumerate(self.residuals):
            value |= (residual & mask) << (RESIDUAL_BITS * index)
        return value

    @classmethod
    def from_data(cls, slice_start, header, data):
        residuals = []
        for index in range(RESIDUALS):
            field_value = (data >> (RESIDUAL_BITS * index)) & ((1 << RESIDUAL_BITS) - 1)
            if field_value >> (RESIDUAL_BITS - 1):
                field_value -= 1 << RESIDUAL_BITS
            residuals.append(field_value)
        return cls(bool(slice_start), header, tuple(residuals))


def width_of(value):
    if value == 0:
        return 0
    if value > 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def group_widths(residuals):
    return [max(width_of(value) for value in residuals[GROUP_SIZE * group:GROUP_SIZE * (group + 1)])
            for group in range(GROUPS)]


def component_fields(residuals):
    if not any(residuals):
        return [(1, 1)]
    fields = [(0, 1)]
    for group, width in enumerate(group_widths(residuals)):
        fields.append(((1 << (width + 1)) - 2, width + 1))
        if width:
            for value in residuals[GROUP_SIZE * group:GROUP_SIZE * (group + 1)]:
                fields.append((value & ((1 << width) - 1), width))
    return fields


def component_length(residuals):
    if not any(residuals):
        return 1
    return 1 + sum(5 * width + 1 for width in group_widths(residuals))


def requested_bits(position):
    return WORD_BITS * math.ceil((position + MAXSE) / WORD_BITS)


class BitStream:
    def __init__(self):
        self.bits = bytearray()

    def __len__(self):
        return len(self.bits)

    def put(self, value, width):
        for shift in range(width - 1, -1, -1):
            self.bits.append((value >> shift) & 1)

    def zeros(self, count):
        self.bits.extend(bytes(count))

    def word(self, index):
        value = 0
        for bit in self.bits[WORD_BITS * index:WORD_BITS * (index + 1)]:
            value = (value << 1) | bit
        return value


@dataclass
class SliceResult:
    config: SliceConfig
    words: list
    requested: int
    over_size: bool
    tail: int
    peak_occupancy: list
    pads: list = field(default_factory=list)
    fills: list = field(default_factory=list)
    end_fill: list = field(default_factory=list)


class SliceEncoder:
    def __init__(self, config, occupancy_bound=OCCUPANCY_BOUND):
        self.config = config
        self.occupancy_bound = occupancy_bound
        self.streams = [BitStream() for _ in range(SUBSTREAMS)]
        self.requests = [[INITIAL_WORDS * WORD_BITS] * SUBSTREAMS]
        self.order = [(stream, index) for stream in range(SUBSTREAMS) for index in range(INITIAL_WORDS)]
        self.issued = 0
        self.read_bits = [0] * SUBSTREAMS
        self.peak_occupancy = [0] * SUBSTREAMS
        self.pads = []
        self.fills = []
        self.block = 0

    def request(self, step):
        return self.requests[step + 1]

    @property
    def coded_bits(self):
        return sum(len(stream) for stream in self.streams)

    def add_block(self, beats):
        if self.block >= self.config.blocks:
            raise ModelError("more blocks than the slice holds")
        if len(beats) != COMPONENTS:
            raise ModelError("a block is three beats")
        k = self.block

        # codes
        for beat in beats:
            self.streams[0].put(beat.header, HEADER_BITS)
        for component, beat in enumerate(beats):
            for value, width in component_fields(beat.residuals):
                self.streams[component + 1].put(value, width)
        coded = [len(stream) for stream in self.streams]

        # component fill and budget padding
        j = k - DELAY
        fill = [0] * SUBSTREAMS
        if j >= -1:
            target = self.request(j)
            for stream in range(1, SUBSTREAMS):
                fill[stream] = max(0, target[stream] - coded[stream])
        total = coded[0] + sum(coded[stream] + fill[stream] for stream in range(1, SUBSTREAMS))
        budget = (k + 1) * self.config.bpp_x16 - END_MARGIN
        pad = max(0, budget - total)
        if pad > self.config.bpp_x16 - 51:
            raise ModelError(f"block {k} pads {pad} bits")
        if j >= -1:
            fill[0] = max(0, target[0] - coded[0] - pad)
        self.streams[0].zeros(pad)
        for stream in range(SUBSTREAMS):
            self.streams[stream].zeros(fill[stream])
        self.pads.append(pad)
        self.fills.append(fill)

        # requests after the parse of block k
        position = [len(stream) for stream in self.streams]
        request = [requested_bits(bits) for bits in position]
        previous = self.request(k - 1)
        for stream in range(SUBSTREAMS):
            count = (request[stream] - previous[stream]) // WORD_BITS
            if not 0 <= count <= 4:
                raise ModelError(f"block {k} substream {stream} requests {count} words")
        self.requests.append(request)
        self.block += 1

        self.sample_occupancy()
        if k <= self.config.blocks - 2:
            for stream in range(SUBSTREAMS):
                for index in range(previous[stream] // WORD_BITS, request[stream] // WORD_BITS):
                    self.order.append((stream, index))
        self.issue()

    def sample_occupancy(self):
        for stream in range(SUBSTREAMS):
            held = len(self.streams[stream]) - self.read_bits[stream]
            self.peak_occupancy[stream] = max(self.peak_occupancy[stream], held)
            if held > self.occupancy_bound:
                raise ModelError(f"balance FIFO {stream} holds {held} bits at block {self.block - 1}, "
                                 f"above {self.occupancy_bound}")

    def issue(self):
        # words leave in request order, so one word not yet coded holds back the rest
        while self.issued < len(self.order):
            stream, index = self.order[self.issued]
            if len(self.streams[stream]) < WORD_BITS * (index + 1):
                break
            self.read_bits[stream] += WORD_BITS
            self.issued += 1

    def finish(self):
        blocks = self.config.blocks
        if self.block != blocks:
            raise ModelError(f"slice has {self.block} blocks, expected {blocks}")

        # end fill
        final = self.request(blocks - 2)
        end_fill = []
        for stream in range(SUBSTREAMS):
            count = final[stream] - len(self.streams[stream])
            if count < 0:
                raise ModelError(f"negative end fill in substream {stream}")
            self.streams[stream].zeros(count)
            end_fill.append(count)
        self.sample_occupancy()
        self.issue()
        if self.issued != len(self.order):
            raise ModelError("requested words left unanswered at the slice end")

        # link words
        data = [self.streams[stream].word(index) for stream, index in self.order]
        size = self.config.words
        requested = len(data)
        over_size = requested > size
        tail = 0 if over_size else size - requested
        data.extend([0] * tail)
        words = [(0, value) for value in data]
        words[-1] = (1, words[-1][1])
        return SliceResult(self.config, words, requested, over_size, tail, list(self.peak_occupancy),
                           self.pads, self.fills, end_fill)


def encode_slice(config, blocks, occupancy_bound=OCCUPANCY_BOUND):
    encoder = SliceEncoder(config, occupancy_bound)
    for beats in blocks:
        encoder.add_block(beats)
    return encoder.finish()


def split_blocks(beats):
    if len(beats) % COMPONENTS:
        raise ModelError("beats do not make whole blocks")
    return [beats[index:index + COMPONENTS] for index in range(0, len(beats), COMPONENTS)]


def encode_lane(slices):
    words = []
    results = []
    for config, beats in slices:
        if not beats or not beats[0].slice_start or any(beat.slice_start for beat in beats[1:]):
            raise ModelError("slice_start must mark exactly the first beat of a slice")
        result = encode_slice(config, split_blocks(beats))
        results.append(result)
        words.extend(result.words)
    return words, results
