# Lignite-EIS reference model

from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

ONE = 16384
POS_MAX = (1 << 18) - 1
SAMPLE_MAX = 1023
BLOCK_COLS = 16
STRIP_ROWS = 8
NUM_TILES = 8
PHASES = 32


# Fixed-point primitives

def sat16(value):
    return min(max(value, -32768), 32767)


def sat19(value):
    return min(max(value, -(1 << 18)), (1 << 18) - 1)


def mul(a, b, s=14):
    return sat16((a * b + (1 << (s - 1))) >> s)


def add(*terms):
    return sat16(sum(terms))


def neg(value):
    return sat16(-value)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# Reciprocal seed, indexed by zc >> 10 (8 to 31)

def make_recip_seed():
    table = {}
    for index in range(8, 32):
        # 2^28 / ((i + 0.5) * 2^10) = 2^19 / (2i + 1), rounded half up
        denominator = 2 * index + 1
        table[index] = min(32767, ((1 << 20) + denominator) // (2 * denominator))
    return table


RECIP_SEED = make_recip_seed()


# Catmull-Rom taps

def _round_half_away(value):
    magnitude = (abs(value) * 2 + 1) // 2
    return int(magnitude) if value >= 0 else -int(magnitude)


def catmull_rom_weights(t):
    return (
        (-t ** 3 + 2 * t ** 2 - t) / 2,
        (3 * t ** 3 - 5 * t ** 2 + 2) / 2,
        (-3 * t ** 3 + 4 * t ** 2 + t) / 2,
        (t ** 3 - t ** 2) / 2,
    )


def make_taps():
    table = []
    for phase in range(PHASES):
        t = Fraction(phase, PHASES)
        taps = [_round_half_away(128 * weight) for weight in catmull_rom_weights(t)]
        taps[1] += 128 - sum(taps)
        table.append(tuple(taps))
    return table


TAPS = make_taps()


# Job parameters

@dataclass
class Params:
    OUT_CX: int
    OUT_CY: int
    KX: int
    KY: int
    K1: int
    K2: int
    A1: int
    A2: int
    A3: int
    FS: int
    SRC_CX: int
    SRC_CY: int


@dataclass
class Job:
    src_addr: int
    src_stride: int
    src_width: int
    src_height: int
    dst_addr: int
    dst_stride: int
    dst_width: int
    dst_height: int
    params: Params
    cam_q: tuple
    gyro_addr: int
    gyro_count: int
    row_step: int
    row_offset: int
    segments: list = field(default_factory=list)


# Register offsets
REG = {
    "IRQ_EN": 0x00C,
    "SRC_ADDR_LO": 0x010,
    "SRC_ADDR_HI": 0x014,
    "SRC_STRIDE": 0x018,
    "SRC_SIZE": 0x01C,
    "DST_ADDR_LO": 0x020,
    "DST_ADDR_HI": 0x024,
    "DST_STRIDE": 0x028,
    "DST_SIZE": 0x02C,
    "OUT_CENTER": 0x030,
    "SCALE": 0x034,
    "VLENS": 0x038,
    "FISHEYE0": 0x03C,
    "FISHEYE1": 0x040,
    "SRC_CX": 0x044,
    "SRC_CY": 0x048,
    "CAM_Q0": 0x04C,
    "CAM_Q1": 0x050,
    "GYRO_ADDR_LO": 0x054,
    "GYRO_ADDR_HI": 0x058,
    "GYRO_CTRL": 0x05C,
    "ROW_OFFSET": 0x060,
}
SEG_BASE = 0x080


def decode_job(regs):
    def reg(name):
        return regs.get(REG[name], 0)

    def address(name):
        return (reg(name + "_LO") & 0xFFFFFFFF) | ((reg(name + "_HI") & 0xFF) << 32)

    params = Params(
        OUT_CX=reg("OUT_CENTER") & 0x7FFF,
        OUT_CY=(reg("OUT_CENTER") >> 16) & 0x7FFF,
        KX=reg("SCALE") & 0xFFFF,
        KY=(reg("SCALE") >> 16) & 0xFFFF,
        K1=signed16(reg("VLENS")),
        K2=signed16(reg("VLENS") >> 16),
        A1=signed16(reg("FISHEYE0")),
        A2=signed16(reg("FISHEYE0") >> 16),
        A3=signed16(reg("FISHEYE1")),
        FS=signed16(reg("FISHEYE1") >> 16),
        SRC_CX=reg("SRC_CX") & POS_MAX,
        SRC_CY=reg("SRC_CY") & POS_MAX,
    )
    cam_q = (
        signed16(reg("CAM_Q0")),
        signed16(reg("CAM_Q0") >> 16),
        signed16(reg("CAM_Q1")),
        signed16(reg("CAM_Q1") >> 16),
    )
    segments = []
    for tile in range(NUM_TILES):
        value = regs.get(SEG_BASE + 4 * tile, 0)
        segments.append((value & 0x1FF, (value >> 16) & 0x1FF))
    return Job(
        src_addr=address("SRC_ADDR"),
        src_stride=reg("SRC_STRIDE") & 0xFFFE0,
        src_width=reg("SRC_SIZE") & 0x1FFF,
        src_height=(reg("SRC_SIZE") >> 16) & 0x1FFF,
        dst_addr=address("DST_ADDR"),
        dst_stride=reg("DST_STRIDE") & 0xFFFE0,
        dst_width=reg("DST_SIZE") & 0x1FFF,
        dst_height=(reg("DST_SIZE") >> 16) & 0x1FFF,
        params=params,
        cam_q=cam_q,
        gyro_addr=address("GYRO_ADDR"),
        gyro_count=min(max(reg("GYRO_CTRL") & 0xFF, 2), 128),
        row_step=(reg("GYRO_CTRL") >> 16) & 0xFFFF,
        row_offset=reg("ROW_OFFSET") & 0xFFFFFF,
        segments=segments,
    )


def encode_registers(job, irq_enable=0xE):
    """Register writes (offset, value) that set up a job, without START."""
    p = job.params
    writes = [
        (REG["SRC_ADDR_LO"], job.src_addr & 0xFFFFFFFF),
        (REG["SRC_ADDR_HI"], job.src_addr >> 32),
        (REG["SRC_STRIDE"], job.src_stride),
        (REG["SRC_SIZE"], job.src_width | (job.src_height << 16)),
        (REG["DST_ADDR_LO"], job.dst_addr & 0xFFFFFFFF),
        (REG["DST_ADDR_HI"], job.dst_addr >> 32),
        (REG["DST_STRIDE"], job.dst_stride),
        (REG["DST_SIZE"], job.dst_width | (job.dst_height << 16)),
        (REG["OUT_CENTER"], p.OUT_CX | (p.OUT_CY << 16)),
        (REG["SCALE"], p.KX | (p.KY << 16)),
        (REG["VLENS"], (p.K1 & 0xFFFF) | ((p.K2 & 0xFFFF) << 16)),
        (REG["FISHEYE0"], (p.A1 & 0xFFFF) | ((p.A2 & 0xFFFF) << 16)),
        (REG["FISHEYE1"], (p.A3 & 0xFFFF) | ((p.FS & 0xFFFF) << 16)),
        (REG["SRC_CX"], p.SRC_CX),
        (REG["SRC_CY"], p.SRC_CY),
        (REG["CAM_Q0"], (job.cam_q[0] & 0xFFFF) | ((job.cam_q[1] & 0xFFFF) << 16)),
        (REG["CAM_Q1"], (job.cam_q[2] & 0xFFFF) | ((job.cam_q[3] & 0xFFFF) << 16)),
        (REG["GYRO_ADDR_LO"], job.gyro_addr & 0xFFFFFFFF),
        (REG["GYRO_ADDR_HI"], job.gyro_addr >> 32),
        (REG["GYRO_CTRL"], job.gyro_count | (job.row_step << 16)),
        (REG["ROW_OFFSET"], job.row_offset),
    ]
    for tile, (start, length) in enumerate(job.segments):
        writes.append((SEG_BASE + 4 * tile, start | (length << 16)))
    writes.append((REG["IRQ_EN"], irq_enable))
    return writes


# Coordinate pipeline

def source_position(x, y, M, params, recip_seed=RECIP_SEED):
    """Source position (pos_x, pos_y) of output sample (x, y) and every stage value."""
    p = params
    m00, m01, m02, m10, m11, m12, m20, m21, m22 = M
    stages = {}

    # normalize
    dx = 4 * x - p.OUT_CX
    dy = 4 * y - p.OUT_CY
    xo = mul(dx, p.KX, 11)
    yo = mul(dy, p.KY, 11)
    stages.update(dx=dx, dy=dy, xo=xo, yo=yo)

    # radius
    R = add(mul(xo, xo), mul(yo, yo))
    stages["R"] = R

    # invert the virtual lens
    s = ONE
    for iteration in (1, 2):
        t = mul(s, s)
        u = mul(t, R)
        u2 = mul(u, u)
        poly = add(ONE, mul(p.K1, u), mul(p.K2, u2))
        sp = mul(s, poly)
        d = sat16(32768 - sp)
        s = mul(s, d)
        stages.update({f"p{iteration}": poly, f"sp{iteration}": sp, f"d{iteration}": d, f"s{iteration}": s})

    # undistorted ray
    xu = mul(xo, s)
    yu = mul(yo, s)
    stages.update(xu=xu, yu=yu)

    # rotate
    X = add(mul(m00, xu), mul(m01, yu), m02)
    Y = add(mul(m10, xu), mul(m11, yu), m12)
    Z = add(mul(m20, xu), mul(m21, yu), m22)
    stages.update(X=X, Y=Y, Z=Z)

    # project
    zc = min(max(Z, 8192), 32767)
    w = recip_seed[zc >> 10]
    stages.update(zc=zc, w0=w)
    for iteration in (1, 2):
        zw = mul(zc, w)
        e = sat16(32768 - zw)
        w = mul(w, e)
        stages[f"w{iteration}"] = w
    u = mul(X, w)
    v = mul(Y, w)
    stages.update(w=w, u=u, v=v)

    # fisheye forward polynomial
    rho = add(mul(u, u), mul(v, v))
    h = mul(p.A3, rho)
    h = mul(add(p.A2, h), rho)
    h = mul(add(p.A1, h), rho)
    q = add(ONE, h)
    uf = mul(u, q)
    vf = mul(v, q)
    stages.update(rho=rho, q=q, uf=uf, vf=vf)

    # source position
    px = sat19((uf * p.FS + (1 << 11)) >> 12)
    py = sat19((vf * p.FS + (1 << 11)) >> 12)
    pos_x = min(max(px + p.SRC_CX, 0), POS_MAX)
    pos_y = min(max(py + p.SRC_CY, 0), POS_MAX)
    stages.update(px=px, py=py, pos_x=pos_x, pos_y=pos_y)
    return pos_x, pos_y, stages


# Bicubic filter

def filter(window, fx, fy, taps=TAPS):
    """Filter a 4x4 window (window[row][column]) at phases fx, fy."""
    cx = taps[fx]
    cy = taps[fy]
    rows = [sum(cx[i] * window[j][i] for i in range(4)) for j in range(4)]
    total = sum(cy[j] * rows[j] for j in range(4))
    return min(max((total + (1 << 13)) >> 14, 0), SAMPLE_MAX)


def window_at(plane, pos_x, pos_y):
    """4x4 window of a source plane (array of rows) around a position, taps clamped to the plane."""
    height = len(plane)
    width = len(plane[0])
    ix = pos_x >> 5
    iy = pos_y >> 5
    columns = [min(max(ix + k, 0), width - 1) for k in (-1, 0, 1, 2)]
    rows = [min(max(iy + k, 0), height - 1) for k in (-1, 0, 1, 2)]
    return [[int(plane[r][c]) for c in columns] for r in rows]


def sample_value(plane, pos_x, pos_y, taps=TAPS):
    return filter(window_at(plane, pos_x, pos_y), pos_x & 31, pos_y & 31, taps)


# Attitude unit

def hamilton(a, b):
    aw, ax, ay, az = a
    bw, bx, by, bz = b
    return (
        add(mul(aw, bw), -mul(ax, bx), -mul(ay, by), -mul(az, bz)),
        add(mul(aw, bx), mul(ax, bw), mul(ay, bz), -mul(az, by)),
        add(mul(aw, by), -mul(ax, bz), mul(ay, bw), mul(az, bx)),
        add(mul(aw, bz), mul(ax, by), -mul(ay, bx), mul(az, bw)),
    )


def matrix(r):
    w, x, y, z = r
    xx = mul(x, x)
    yy = mul(y, y)
    zz = mul(z, z)
    xy = mul(x, y)
    xz = mul(x, z)
    yz = mul(y, z)
    wx = mul(w, x)
    wy = mul(w, y)
    wz = mul(w, z)
    return [
        sat16(ONE - 2 * (yy + zz)), sat16(2 * (xy - wz)), sat16(2 * (xz + wy)),
        sat16(2 * (xy + wz)), sat16(ONE - 2 * (xx + zz)), sat16(2 * (yz - wx)),
        sat16(2 * (xz - wy)), sat16(2 * (yz + wx)), sat16(ONE - 2 * (xx + yy)),
    ]


def row_matrix(y, table, count, row_step, row_offset, cam_q, sign_rule=True, stages=None):
    """Rotation matrix of output row y (9 entries, m00 first)."""
    if stages is None:
        stages = {}

    # locate the row in the table
    t = y * row_step + row_offset
    index = t >> 16
    if index > count - 2:
        index = count - 2
        f = 16383
    else:
        f = (t >> 2) & 16383
    a = table[index]
    b = table[index + 1]
    stages.update(t=t, index=index, f=f)

    # take the shorter arc
    dot = add(*(mul(a[k], b[k]) for k in range(4)))
    if sign_rule and dot < 0:
        b = tuple(neg(component) for component in b)
    stages.update(dot=dot, b=b)

    # interpolate
    c = tuple(add(a[k], mul(f, sat16(b[k] - a[k]))) for k in range(4))
    stages["c"] = c

    # normalize with two inverse square root steps
    n = add(*(mul(component, component) for component in c))
    g = ONE
    for iteration in (1, 2):
        g2 = mul(g, g)
        nh = mul(n, g2, 15)
        g = mul(g, sat16(24576 - nh))
        stages[f"g{iteration}"] = g
    c = tuple(mul(component, g) for component in c)
    stages.update(n=n, c_normalized=c)

    # compose with the camera rotation
    r = hamilton(c, cam_q)
    stages["r"] = r
    return matrix(r)


# Memory

class Memory:
    """Sparse byte memory held as 32-byte lines."""

    def __init__(self):
        self.lines = {}

    def write(self, address, data, strobe=None):
        for offset, byte in enumerate(data):
            if strobe is not None and not (strobe >> offset) & 1:
                continue
            location = address + offset
            line = self.lines.setdefault(location & ~31, bytearray(32))
            line[location & 31] = byte

    def read(self, address, length):
        result = bytearray(length)
        for offset in range(length):
            location = address + offset
            line = self.lines.get(location & ~31)
            if line is not None:
                result[offset] = line[location & 31]
        return bytes(result)

    def read_line(self, address):
        line = self.lines.get(address & ~31)
        return bytes(line) if line is not None else bytes(32)


def read_source(memory, job):
    """Source plane as rows of 10-bit samples."""
    plane = np.zeros((job.src_height, job.src_width), dtype=np.int64)
    row_bytes = (2 * job.src_width + 31) & ~31
    for row in range(job.src_height):
        base = job.src_addr + row * job.src_stride
        data = b"".join(memory.read_line(base + k) for k in range(0, row_bytes, 32))
        containers = np.frombuffer(data, dtype="<u2")[: job.src_width]
        plane[row] = containers & SAMPLE_MAX
    return plane


def read_gyro(memory, job):
    table = []
    for entry in range(job.gyro_count):
        word = int.from_bytes(memory.read(job.gyro_addr + 8 * entry, 8), "little")
        table.append(tuple(signed16(word >> (16 * k)) for k in range(4)))
    return table


def pack_gyro(table):
    data = bytearray()
    for quaternion in table:
        word = 0
        for k, component in enumerate(quaternion):
            word |= (component & 0xFFFF) << (16 * k)
        data += word.to_bytes(8, "little")
    return bytes(data)


# Whole job

@dataclass
class Beat:
    tile: int
    strip: int
    block: int
    row: int
    address: int
    data: bytes
    strobe: int


@dataclass
class JobResult:
    job: Job
    plane: np.ndarray
    matrices: list
    beats: list
    positions: dict


def run_job(regs, memory, sign_rule=True, recip_seed=RECIP_SEED, taps=TAPS):
    """Run one job as the engine does and write its output beats into memory."""
    job = decode_job(regs)
    source = read_source(memory, job)
    source_rows = source.tolist()
    table = read_gyro(memory, job)
    strips = (job.dst_height + STRIP_ROWS - 1) // STRIP_ROWS

    # matrices of every row the strips cover
    matrices = [
        row_matrix(y, table, job.gyro_count, job.row_step, job.row_offset, job.cam_q, sign_rule)
        for y in range(strips * STRIP_ROWS)
    ]

    plane = np.zeros((job.dst_height, job.dst_width), dtype=np.int64)
    beats = []
    positions = {}

    # walk strips, then each tile's segment block by block
    for strip in range(strips):
        for tile, (start, length) in enumerate(job.segments):
            for block in range(start, start + length):
                for r in range(STRIP_ROWS):
                    y = strip * STRIP_ROWS + r
                    if y >= job.dst_height:
                        continue
                    data = bytearray(32)
                    strobe = 0
                    for c in range(BLOCK_COLS):
                        x = block * BLOCK_COLS + c
                        if x >= job.dst_width:
                            continue
                        pos_x, pos_y, _ = source_position(x, y, matrices[y], job.params, recip_seed)
                        value = sample_value(source_rows, pos_x, pos_y, taps)
                        plane[y, x] = value
                        positions[(x, y)] = (pos_x, pos_y, tile)
                        data[2 * c] = value & 0xFF
                        data[2 * c + 1] = value >> 8
                        strobe |= 3 << (2 * c)
                    if strobe == 0:
                        continue
                    address = job.dst_addr + y * job.dst_stride + 32 * block
                    beats.append(Beat(tile, strip, block, r, address, bytes(data), strobe))
                    memory.write(address, data, strobe)

    return JobResult(job, plane, matrices, beats, positions)


# Constant tables for the RTL

def print_tables():
    print("// Generated by model/eis_model.py, do not edit")
    rows = ",\n".join("  '{" + ", ".join(f"{tap}" for tap in taps) + "}" for taps in TAPS)
    print("localparam logic signed [8:0] CATMULL_ROM_TAPS [32][4] = '{\n" + rows + "\n};")
    seeds = ", ".join(f"16'd{RECIP_SEED[index]}" for index in range(8, 32))
    print(f"localparam logic [15:0] RECIP_SEED [8:31] = '{{{seeds}}};")


if __name__ == "__main__":
    print_tables()
