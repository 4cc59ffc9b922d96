# ==============================================================================
# tnr_model.py    Bit-exact reference model of the noise reducer
# ==============================================================================

from dataclasses import dataclass

# ------------------------------------------------------------------------------
# Formats
# ------------------------------------------------------------------------------

BLOCK = 8
WINDOW_ROWS = 14
WINDOW_BYTES = 24
HISTORY_ROWS = 14
COLUMN_WORDS = 112
STEP_BEATS = 56
WORD_MASK = (1 << 64) - 1
DX_RANGE = range(-8, 9)
DY_RANGE = range(-3, 4)

MAX_WIDTH = 480
MAX_HEIGHT = 270

FLAG_VALID = 1 << 58
FLAG_MOTION = 1 << 59
FLAG_REJECT = 1 << 60
FLAG_FIRST = 1 << 61

CHANNELS = (
    ("R", 0, 12),
    ("G", 12, 12),
    ("B", 24, 12),
    ("NIR", 36, 10),
)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def channel(word, name):
    for channel_name, low, width in CHANNELS:
        if channel_name == name:
            return field(word, low, width)
    raise KeyError(name)


def make_pixel(red, green, blue, nir):
    return red | (green << 12) | (blue << 24) | (nir << 36)


def make_history(pixel, variance, flags):
    return (pixel & ((1 << 46) - 1)) | (variance << 46) | flags


def search_byte(nir):
    return (nir >> 2) & 0xFF


def clamp(value, low, high):
    return max(low, min(high, value))


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    width: int = 480
    height: int = 270
    a: int = 16
    b: int = 32
    c: int = 64
    d_thr: int = 1023
    sad_thr: int = 16383

    def registers(self):
        return {
            0x008: self.width | (self.height << 16),
            0x00C: self.a,
            0x010: self.b | (self.c << 8),
            0x014: self.d_thr | (self.sad_thr << 16),
        }


REGISTER_RESET = {
    0x008: 0x010E01E0,
    0x00C: 0x00000010,
    0x010: 0x00004020,
    0x014: 0x3FFF03FF,
}

REGISTER_MASK = {
    0x008: 0x01FF01FF,
    0x00C: 0x00000FFF,
    0x010: 0x0000FFFF,
    0x014: 0x3FFF03FF,
}


def store_register(offset, data):
    """Value that a configuration register holds after a write of data."""
    data &= REGISTER_MASK[offset]
    if offset == 0x008:
        width = clamp(field(data, 0, 9), 1, MAX_WIDTH)
        height = clamp(field(data, 16, 9), 1, MAX_HEIGHT)
        return width | (height << 16)
    if offset == 0x00C:
        return data if data else 1
    return data


def config_from_registers(registers):
    frame = registers[0x008]
    noise = registers[0x010]
    thresholds = registers[0x014]
    return Config(
        width=field(frame, 0, 9),
        height=field(frame, 16, 9),
        a=field(registers[0x00C], 0, 12),
        b=field(noise, 0, 8),
        c=field(noise, 8, 8),
        d_thr=field(thresholds, 0, 10),
        sad_thr=field(thresholds, 16, 14),
    )


# ------------------------------------------------------------------------------
# Motion search
# ------------------------------------------------------------------------------

def window_rows(beats):
    return [[field(beat, 8 * m, 8) for m in range(WINDOW_BYTES)] for beat in beats]


def costs(current, window):
    """current: 8 rows of 8 search bytes; window: 14 rows of 24 bytes.
    Returns the SAD of every offset, keyed by (dx, dy)."""
    table = {}
    for dy in DY_RANGE:
        for dx in DX_RANGE:
            sad = 0
            for i in range(BLOCK):
                row = window[i + dy + 3]
                cur = current[i]
                for j in range(BLOCK):
                    sad += abs(cur[j] - row[j + dx + 8])
            table[(dx, dy)] = sad
    return table


def search_key(offset, sad):
    dx, dy = offset
    return (sad, abs(dx) + abs(dy), dy, dx)


def search(current, window):
    """Returns (dx, dy, sad) of the winner."""
    table = costs(current, window)
    (dx, dy), sad = min(table.items(), key=lambda item: search_key(*item))
    return dx, dy, sad


# ------------------------------------------------------------------------------
# Update arithmetic
# ------------------------------------------------------------------------------

def update(z, history, config, block_sad):
    """One output word from current pixel z and compensated history word."""
    first = not (history & FLAG_VALID)
    if first:
        history = make_history(z, 0, 0)

    d = channel(z, "NIR") - channel(history, "NIR")
    r = min(4095, config.a + ((config.b * channel(z, "G")) >> 8))
    q = min(4095, (config.c * d * d) >> 8)
    motion = abs(d) > config.d_thr
    reject = block_sad > config.sad_thr
    if motion or reject or first:
        pp = 4095
    else:
        pp = min(4095, field(history, 46, 12) + q)
    s = pp + r
    k = min(1024, (2048 * pp + s) // (2 * s))

    word = 0
    for name, low, width in CHANNELS:
        xh = field(history, low, width)
        e = field(z, low, width) - xh
        y = clamp(xh + ((k * e + 512) >> 10), 0, (1 << width) - 1)
        word |= y << low

    variance = ((1024 - k) * pp + 512) >> 10
    word |= variance << 46
    word |= FLAG_VALID
    if motion:
        word |= FLAG_MOTION
    if reject:
        word |= FLAG_REJECT
    if first:
        word |= FLAG_FIRST
    return word


# ------------------------------------------------------------------------------
# Frame
# ------------------------------------------------------------------------------

@dataclass
class BlockResult:
    dx: int
    dy: int
    sad: int
    words: list


def process_frame(config, pixels, windows, history):
    """Run one frame as the block sees it.

    pixels[k]: 64 pixels of block k in raster order
    windows[k]: 14 window beats of block k
    history: the frame's history beats, N + 1 steps of 56
    Blocks and columns are in raster order over config.width by config.height."""
    width = config.width
    results = []
    columns = history_columns(history, len(pixels))
    for k, block_pixels in enumerate(pixels):
        bx = k % width
        row_start = k - bx
        current = [[search_byte(channel(block_pixels[8 * i + j], "NIR")) for j in range(BLOCK)]
                   for i in range(BLOCK)]
        dx, dy, sad = search(current, window_rows(windows[k]))
        words = []
        for i in range(BLOCK):
            for j in range(BLOCK):
                x = clamp(BLOCK * bx + j + dx, 0, BLOCK * width - 1)
                column = columns[row_start + x // BLOCK]
                history_word = column[BLOCK * (i + dy + 3) + x % BLOCK]
                words.append(update(block_pixels[8 * i + j], history_word, config, sad))
        results.append(BlockResult(dx, dy, sad, words))
    return results


# ------------------------------------------------------------------------------
# History beats
# ------------------------------------------------------------------------------

# Step j carries word 56 + m of column j - 1 in bits 63:0 and word m of column j
# in bits 127:64 of its beat m. Step 0 and step N send 0 in their missing half.
def history_steps(columns):
    """Beats of a frame from its columns of 112 words."""
    half = COLUMN_WORDS // 2
    beats = []
    for j in range(len(columns) + 1):
        for m in range(STEP_BEATS):
            low = columns[j - 1][half + m] if j > 0 else 0
            high = columns[j][m] if j < len(columns) else 0
            beats.append(low | (high << 64))
    return beats


def history_columns(beats, count):
    """Columns of 112 words from a frame's count + 1 steps."""
    half = COLUMN_WORDS // 2
    if len(beats) != STEP_BEATS * (count + 1):
        raise ValueError(f"{len(beats)} history beats for {count} columns")
    columns = [[0] * COLUMN_WORDS for _ in range(count)]
    for j in range(count + 1):
        for m in range(STEP_BEATS):
            beat = beats[STEP_BEATS * j + m]
            if j > 0:
                columns[j - 1][half + m] = beat & WORD_MASK
            if j < count:
                columns[j][m] = beat >> 64
    return columns


# ------------------------------------------------------------------------------
# Memory fabric
# ------------------------------------------------------------------------------

def blocks_of_image(image, config):
    """Pixels of an image (rows of words, 8 height by 8 width) in block order."""
    blocks = []
    for by in range(config.height):
        for bx in range(config.width):
            blocks.append([image[BLOCK * by + i][BLOCK * bx + j] for i in range(BLOCK) for j in range(BLOCK)])
    return blocks


def image_of_blocks(blocks, config):
    rows = BLOCK * config.height
    cols = BLOCK * config.width
    image = [[0] * cols for _ in range(rows)]
    for k, words in enumerate(blocks):
        bx = k % config.width
        by = k // config.width
        for n, word in enumerate(words):
            image[BLOCK * by + n // BLOCK][BLOCK * bx + n % BLOCK] = word
    return image


def refit(image, config):
    """Previous image cut or extended to this frame's size by edge replication."""
    rows = len(image)
    cols = len(image[0])
    return [[image[min(y, rows - 1)][min(x, cols - 1)] for x in range(BLOCK * config.width)]
            for y in range(BLOCK * config.height)]


def window_beats(previous, config, bx, by):
    """14 window beats of block (bx, by) from the previous frame's words."""
    rows = BLOCK * config.height
    cols = BLOCK * config.width
    beats = []
    for r in range(WINDOW_ROWS):
        y = clamp(BLOCK * by - 3 + r, 0, rows - 1)
        beat = 0
        for m in range(WINDOW_BYTES):
            x = clamp(BLOCK * bx - 8 + m, 0, cols - 1)
            beat |= search_byte(channel(previous[y][x], "NIR")) << (8 * m)
        beats.append(beat)
    return beats


def history_words(previous, config, bx, by):
    """112 words of history column (bx, by), word 8r + c from row r and column c."""
    rows = BLOCK * config.height
    words = []
    for r in range(HISTORY_ROWS):
        y = clamp(BLOCK * by - 3 + r, 0, rows - 1)
        words += previous[y][BLOCK * bx:BLOCK * bx + BLOCK]
    return words


def fabric_streams(previous, config):
    """Window beats of every block, in block order, and the frame's history beats."""
    windows = []
    columns = []
    for by in range(config.height):
        for bx in range(config.width):
            windows.append(window_beats(previous, config, bx, by))
            columns.append(history_words(previous, config, bx, by))
    return windows, history_steps(columns)
