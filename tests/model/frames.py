from sbcheck import Frame


class Random:
    def __init__(self, seed):
        self.state = (seed * 0x9E3779B9 + 0x7F4A7C15) & 0xFFFFFFFF or 1

    def next(self, limit=1024):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x % limit


def fold(value):
    value %= 2046
    return value if value < 1024 else 2046 - value


def flat(y, cb, cr):
    return lambda row, column: (y, cb if column % 2 == 0 else cr)


def ramp(row, column):
    return fold(40 + 3 * column + 11 * row), fold(300 + 2 * column + 5 * row)


def noise(seed):
    random = Random(seed)
    return lambda row, column: (random.next(), random.next())


def checker(row, column):
    # alternate per container pixel, so every group has full-scale residuals in every component
    odd = (row + column // 2) % 2
    return (1023 if odd else 0), (0 if odd else 1023)


def stripes(seed, width):
    # each slice repeats a random run of container pixels, so block prediction has a clean match
    random = Random(seed)
    runs = {}

    def pattern(row, column):
        slice_column = column * 4 // width
        if slice_column not in runs:
            period = 3 + slice_column * 2
            runs[slice_column] = [(random.next(), random.next(), random.next(), random.next()) for _ in range(period)]
        run = runs[slice_column]
        values = run[(column // 2 + row) % len(run)]
        return (values[0], values[2]) if column % 2 == 0 else (values[1], values[3])
    return pattern


def blocks(seed):
    random = Random(seed)
    cells = {}

    def pattern(row, column):
        key = (row // 4, column // 12)
        if key not in cells:
            cells[key] = (random.next(), random.next(), random.next())
        y, cb, cr = cells[key]
        return y, cb if column % 2 == 0 else cr
    return pattern


def mixed(seed, width):
    # slice columns in order: noise, flat, stripes, ramp
    parts = [noise(seed), flat(700, 200, 650), stripes(seed + 1, width), ramp]

    def pattern(row, column):
        slice_column = column * 4 // width
        return parts[slice_column](row, column)
    return pattern


PATTERNS = {
    "grey": lambda seed, width: flat(512, 512, 512),
    "flat": lambda seed, width: flat(100, 900, 300),
    "ramp": lambda seed, width: ramp,
    "noise": lambda seed, width: noise(seed),
    "checker": lambda seed, width: checker,
    "stripes": stripes,
    "blocks": lambda seed, width: blocks(seed),
    "mixed": mixed,
}


def generate(pattern_name, width, height, seed=1):
    pattern = PATTERNS[pattern_name](seed, width)
    luma, chroma = [], []
    for row in range(height):
        for column in range(width):
            y, c = pattern(row, column)
            luma.append(y)
            chroma.append(c)
    return Frame(width, height, luma, chroma)
