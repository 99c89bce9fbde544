"""Bit-exact reference model of the pme pattern-mode path, seen at its ports."""

MASK10 = 0x3FF
MASK30 = (1 << 30) - 1
COST_MAX = (1 << 20) - 1
FIFO_DEPTH = 128
FIFO_WIDTH = 192
BLOCK_SPACING = 16
COMMIT_EDGE = 13
WINDOW = range(1, 7)
RELEASE_EDGES = 2

SOS_LATE = 1 << 0
SOS_MISSING = 1 << 1
NBR_MISSING = 1 << 2
NBR_EXTRA = 1 << 3


def index_bits(depth):
    return max(1, (depth - 1).bit_length())


def components(pixel):
    return (pixel >> 20) & MASK10, (pixel >> 10) & MASK10, pixel & MASK10


def pack(c0, c1, c2):
    return (c0 << 20) | (c1 << 10) | c2


def sad(a, b):
    return sum(abs(x - y) for x, y in zip(components(a), components(b)))


def luma(pixel):
    c0, c1, c2 = components(pixel)
    return c0 + 2 * c1 + c2


class Config:
    """One register set as the core holds it."""

    def __init__(self, slice_w=0, slice_h=0, lambda_=0, threshold=0, qstep=0, enable=1):
        self.slice_w = slice_w & 0xFF
        self.slice_h = slice_h & 0xFFF
        self.lambda_ = lambda_ & 0xFF
        self.threshold = threshold & 0xFFF
        self.qstep = qstep & 0x7
        self.enable = enable & 1

    @classmethod
    def of_size(cls, width, height, lambda_=0, threshold=0, qstep=0, enable=1):
        assert width % 8 == 0 and 8 <= width <= 2048
        assert height % 2 == 0 and 2 <= height <= 8192
        return cls(width // 8 - 1, height // 2 - 1, lambda_, threshold, qstep, enable)

    @property
    def width(self):
        return 8 * (self.slice_w + 1)

    @property
    def height(self):
        return 2 * (self.slice_h + 1)

    def copy(self):
        return Config(self.slice_w, self.slice_h, self.lambda_, self.threshold, self.qstep, self.enable)


class Block:
    def __init__(self, pixels, first, lambda_, threshold, qstep, pair, number):
        self.pixels = pixels
        self.first = first
        self.lambda_ = lambda_
        self.threshold = threshold
        self.qstep = qstep
        self.pair = pair
        self.number = number

    def bus_word(self):
        word = 0
        for i, pixel in enumerate(self.pixels):
            word |= pixel << (30 * i)
        return word


# palette builder

def build_palette(pixels):
    """Returns (colors, indices): exact palette up to four values, else luma levels."""
    distinct = []
    for pixel in pixels:
        if pixel not in distinct:
            distinct.append(pixel)
    if len(distinct) <= 4:
        return distinct, [distinct.index(p) for p in pixels]

    lumas = [luma(p) for p in pixels]
    low = min(lumas)
    span = max(lumas) - low
    levels = [sum(1 for k in (1, 2, 3) if 4 * (l - low) >= k * (span + 1)) for l in lumas]
    used = sorted(set(levels))
    colors = []
    for level in used:
        members = [p for p, v in zip(pixels, levels) if v == level]
        sums = [sum(components(p)[c] for p in members) for c in range(3)]
        colors.append(pack(*(s // len(members) for s in sums)))
    return colors, [used.index(v) for v in levels]


def floor_mean_by_reciprocal(total, count):
    """The hardware-friendly form of floor(total / count) stated for the luma means."""
    reciprocal = -(-(1 << 18) // count)
    return (total * reciprocal) >> 18


# matcher and cost

def best_match(color, history):
    best = None
    for entry, value in enumerate(history):
        distance = sad(color, value)
        if best is None or distance < best[1]:
            best = (entry, distance)
    return best


def quantise(color, step):
    q = tuple(c >> step for c in components(color))
    half = (1 << (step - 1)) if step > 0 else 0
    recon = pack(*((v << step) | half for v in q))
    return q, recon


class BitString:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, width):
        assert 0 <= value < (1 << width) or width == 0
        self.value = (self.value << width) | value
        self.length += width

    def fifo_word(self):
        assert self.length <= FIFO_WIDTH
        return self.value << (FIFO_WIDTH - self.length)


class Coded:
    """Everything the coding pipeline derives for one block."""

    def __init__(self, colors, indices, reuse, codes, recon, distortion, bits, cost):
        self.colors = colors
        self.indices = indices
        self.reuse = reuse
        self.codes = codes
        self.recon = recon
        self.distortion = distortion
        self.bits = bits
        self.cost = cost

    @property
    def length(self):
        return self.bits.length

    @property
    def data(self):
        return self.bits.fifo_word()


def code_block(block, history, depth):
    colors, indices = build_palette(block.pixels)
    n = len(colors)
    reuse, codes, recon = [], [], []
    for color in colors:
        match = best_match(color, history)
        if match is not None and match[1] <= block.threshold:
            reuse.append(True)
            codes.append(match[0])
            recon.append(history[match[0]])
        else:
            q, value = quantise(color, block.qstep)
            reuse.append(False)
            codes.append(q)
            recon.append(value)

    distortion = sum(sad(p, recon[i]) for p, i in zip(block.pixels, indices))

    bits = BitString()
    bits.put(n - 1, 2)
    for flag, code in zip(reuse, codes):
        bits.put(int(flag), 1)
        if flag:
            bits.put(code, index_bits(depth))
        else:
            for q in code:
                bits.put(q, 10 - block.qstep)
    width = {1: 0, 2: 1, 3: 2, 4: 2}[n]
    for i in indices:
        bits.put(i, width)

    cost = min(COST_MAX, bits.length + ((block.lambda_ * distortion) >> 4))
    return Coded(colors, indices, reuse, codes, recon, distortion, bits, cost)


def move_to_front(history, recon, depth):
    """Closed form of sequential move-to-front of recon[n-1] down to recon[0]."""
    front = []
    for value in recon:
        if value not in front:
            front.append(value)
    kept = [value for value in history if value not in front]
    return (front + kept)[:depth]


def move_to_front_stepwise(history, recon, depth):
    entries = list(history)
    for value in reversed(recon):
        if value in entries:
            entries.remove(value)
        entries.insert(0, value)
    return entries[:depth]


# neighbor window

def neighbor_cost(schedule):
    """schedule: (edge, cost) pulses of one block, edges 1..15 after its blk_valid edge.

    Returns (captured cost or None, error events)."""
    events = 0
    captured = None
    for edge, cost in sorted(schedule):
        if edge in WINDOW:
            if captured is None:
                captured = cost
            else:
                events |= NBR_EXTRA
        else:
            events |= NBR_EXTRA
    if captured is None:
        events |= NBR_MISSING
    return captured, events


class Result:
    def __init__(self, block, coded, captured, win):
        self.block = block
        self.coded = coded
        self.captured = captured
        self.win = win


class Core:
    """State from one core reset to the next: writer, pairs, history, FIFO, counters."""

    def __init__(self, depth):
        self.depth = depth
        self.config = Config()
        self.waiting = True
        self.slice = None
        self.position = 0
        self.rows = [[], []]
        self.pair_in_slice = 0
        self.pair_count = 0
        self.history = []
        self.blocks = []
        self.results = []
        self.fifo = []
        self.events = 0
        self.accepted = 0
        self.discarded = 0
        self.wins = 0

    # writer

    def accept(self, pixel, sos):
        """One pixel handed over at the port. Returns the blocks of a pair it completes."""
        self.accepted += 1
        if self.waiting:
            if not sos:
                self.discarded += 1
                self.events |= SOS_MISSING
                return []
            self.slice = self.config.copy()
            self.waiting = False
            self.position = 0
            self.pair_in_slice = 0
            self.rows = [[], []]
        elif sos:
            self.events |= SOS_LATE

        width = self.slice.width
        line = (self.position // width) % 2
        self.rows[line].append(pixel & MASK30)
        self.position += 1
        if self.position % (2 * width):
            return []

        made = self._form_pair()
        self.pair_in_slice += 1
        if self.position == width * self.slice.height:
            self.waiting = True
        return made

    def _form_pair(self):
        width = self.slice.width
        made = []
        for b in range(width // 8):
            pixels = self.rows[0][8 * b:8 * b + 8] + self.rows[1][8 * b:8 * b + 8]
            first = self.pair_in_slice == 0 and b == 0
            block = Block(pixels, first, self.slice.lambda_, self.slice.threshold, self.slice.qstep,
                          self.pair_count, len(self.blocks) + len(made))
            made.append(block)
        self.rows = [[], []]
        self.pair_count += 1
        return made

    # coding and decision

    def code(self, block):
        if block.first:
            self.history = []
        return code_block(block, self.history, self.depth)

    def commit(self, block, coded, schedule):
        captured, events = neighbor_cost(schedule)
        self.events |= events
        neighbor = COST_MAX if captured is None else captured
        win = coded.cost < neighbor
        self.blocks.append(block)
        if win:
            self.wins += 1
            self.fifo.append((coded.length, coded.data))
            self.history = move_to_front(self.history, coded.recon, self.depth)
        result = Result(block, coded, captured, win)
        self.results.append(result)
        return result


def blocks_at_stall(wins, blocks_per_pair):
    """With the rate buffer never ready: blocks issued before the FIFO credit stops the
    reader, and line pairs the writer fills before it finds no free pair.

    wins: win flag of every block in stream order; blocks_per_pair: block count of
    every pair in stream order."""
    pushed = 0
    issued = 0
    for win in wins:
        if pushed >= FIFO_DEPTH:
            break
        issued += 1
        pushed += int(win)
    drained = 0
    total = 0
    for count in blocks_per_pair:
        if total + count > issued:
            break
        total += count
        drained += 1
    return issued, min(len(blocks_per_pair), drained + 2)


def _self_test():
    import random

    generator = random.Random(7)
    for count in range(1, 17):
        for total in range(0, 16 * 1023 + 1, 7):
            assert floor_mean_by_reciprocal(total, count) == total // count
    for _ in range(2000):
        depth = generator.choice([4, 8, 32])
        pool = [generator.randrange(1 << 30) for _ in range(6)]
        history = generator.sample(pool, generator.randrange(0, 5))
        recon = [generator.choice(pool) for _ in range(generator.randrange(1, 5))]
        assert move_to_front(history, recon, depth) == move_to_front_stepwise(history, recon, depth)
    print("pme_model self-test passed")


if __name__ == "__main__":
    _self_test()
