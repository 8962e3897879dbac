# ===========================================================================
# literal.py  Second model written word by word from the stores
# ===========================================================================

# Written apart from model.voc, with plain integers: it walks each tile's
# weight words, keeps 64-bit store words and a 256-word ring with its element
# count, and reads PCM groups as the unfolder does.

GUMBEL = [
    -25, -21, -19, -17, -16, -14, -13, -12, -11, -10, -9, -9, -8, -7, -6, -6,
    -5, -4, -3, -3, -2, -1, -1, 0, 1, 1, 2, 3, 3, 4, 5, 6,
    6, 7, 8, 8, 9, 10, 11, 12, 13, 13, 14, 15, 16, 17, 18, 19,
    21, 22, 23, 24, 26, 28, 29, 31, 33, 36, 39, 42, 46, 52, 60, 78,
]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lane_byte(word, lane):
    return signed(word >> (8 * lane), 8)


def pack(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFF) << (8 * lane)
    return word


def clamp(x, low, high):
    return min(max(x, low), high)


def rounded_shift(x, s):
    return x if s == 0 else (x + (1 << (s - 1))) >> s


def requant(acc, req):
    scale = (req >> 8) & 0xF
    shift = req & 0x1F
    return clamp(rounded_shift(signed(acc, 25) * scale, shift), -128, 127)


def noise(seed, step, draw, lane, index):
    x = seed ^ ((step & 0xFFFF) << 16 | index << 8 | draw << 3 | lane)
    for _ in range(2):
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
    return GUMBEL[x >> 26]


class Tile:
    def __init__(self, number, words):
        self.number = number
        self.words = words
        self.stores = None
        self.ring = None
        self.count = 0

    def clear(self):
        self.stores = [[0] * 256 for _ in range(6)]
        self.stores[4][144] = pack([127] * 8)
        self.ring = [0] * 256
        self.count = 0


def run(tiles_words, seed, req, utterances):
    tiles = [Tile(t, words) for t, words in enumerate(tiles_words)]
    pcm = []
    for frames in utterances:
        pcm.append(run_utterance(tiles, seed, req, frames))
    return pcm


def run_utterance(tiles, seed, req, frames):
    for tile in tiles:
        tile.clear()
    length = 30 * len(frames)
    out = []
    for step in range(length + 56):
        active = [0 <= step - 8 * k < length for k in range(8)]

        # context words from each tile's ring, features from the frames
        words = {}
        for tile in tiles:
            j = tile.number
            for d in range(1, 9):
                values = []
                for k in range(8):
                    m = step - d - 8 * max(j, k - 1)
                    if active[k] and 0 <= m < tile.count:
                        values.append(signed(tile.ring[m % 256] >> 8, 8))
                    else:
                        values.append(0)
                words[8 * j + d - 1] = pack(values)
        for e in range(80):
            words[64 + e] = pack([frames[(step - 8 * k) // 30][e] if active[k] else 0 for k in range(8)])
        broadcast(tiles, 4, words)

        # layers
        layer(tiles, 0, step, req[0], active)
        layer(tiles, 1, step, req[1], active)
        logits = layer(tiles, 2, step, req[2], active)
        coarse = draw(logits, seed, step, 0, active)
        broadcast(tiles, 4, {145: pack([(c ^ 0x80) if a else 0 for c, a in zip(coarse, active)])})
        logits = layer(tiles, 3, step, req[3], active)
        fine = draw(logits, seed, step, 1, active)

        # sample command
        for tile in tiles:
            k = tile.number
            if active[k]:
                tile.ring[(step - 8 * k) % 256] = ((coarse[k] ^ 0x80) << 8) | fine[k]
                tile.count += 1

        # ring reads of group step - 56
        group = step - 56
        if group >= 0:
            out.extend(tile.ring[group % 256] for tile in tiles)
    return out


def broadcast(tiles, store, words):
    for tile in tiles:
        for address, word in words.items():
            tile.stores[store][address] = word


def read_column(tile, column, buffer):
    if column < 512:
        return tile.stores[2 * buffer + column // 256][column % 256]
    if column < 768:
        return tile.stores[5][column - 512]
    return tile.stores[4][column - 768]


def runs_of_layer(words, wanted):
    layer = 0
    run = []
    for word in words:
        blocks = []
        for slot in range(3):
            field = word >> (42 * slot)
            blocks.append(([signed(field >> (8 * i), 8) for i in range(4)], (field >> 32) & 0x3FF))
        run.extend(blocks)
        if word >> 126 & 1:
            if layer == wanted:
                yield run
            run = []
        if word >> 127:
            layer += 1
            if layer > wanted:
                return


def layer(tiles, number, step, req, active):
    buffer = step % 2 if number < 2 else (step + 1) % 2
    writes = []
    logits = {}
    for tile in tiles:
        banks = []
        for run_index, run in enumerate(runs_of_layer(tile.words, number)):
            acc = [[0] * 8 for _ in range(4)]
            for weights, column in run:
                word = read_column(tile, column, buffer)
                for i in range(4):
                    for k in range(8):
                        acc[i][k] += weights[i] * lane_byte(word, k)
            banks.append(acc)
            if number == 1 and len(banks) < 4:
                continue
            group = run_index // 4 if number == 1 else run_index
            for i in range(4):
                values = []
                for k in range(8):
                    if number == 1:
                        q = [requant(bank[i][k], req) for bank in banks]
                        h_prev = lane_byte(read_column(tile, 64 * tile.number + 4 * group + i, step % 2), k)
                        value = gru(q, h_prev)
                    else:
                        value = requant(banks[0][i][k], req)
                        if number == 0:
                            value = max(value, 0)
                    values.append(value if active[k] else 0)
                if number == 1:
                    unit = 64 * tile.number + 4 * group + i
                    writes.append((2 * ((step + 1) % 2) + unit // 256, unit % 256, pack(values)))
                elif number == 0:
                    writes.append((5, 32 * tile.number + 4 * group + i, pack(values)))
                else:
                    logits[32 * tile.number + 4 * group + i] = values
            banks = []
    for tile in tiles:
        for store, address, word in writes:
            tile.stores[store][address] = word
    return logits


def gru(q, h_prev):
    r = clamp(128 + 4 * q[0], 0, 255)
    z = clamp(128 + 4 * q[1], 0, 255)
    rn = clamp(rounded_shift(r * q[3], 8), -128, 127)
    n = clamp(8 * clamp(q[2] + rn, -128, 127), -127, 127)
    return clamp(n + rounded_shift(z * (h_prev - n), 8), -128, 127)


def draw(logits, seed, step, number, active):
    drawn = []
    for k in range(8):
        best = None
        choice = 0
        for index in range(256):
            score = logits[index][k] + noise(seed, step, number, k, index)
            if best is None or score > best:
                best = score
                choice = index
        drawn.append(choice if active[k] else 0)
    return drawn
