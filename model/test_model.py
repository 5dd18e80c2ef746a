#!/usr/bin/env python3
# Reference model tests

import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eis_model as model  # noqa: E402
import gen_cases  # noqa: E402

TOP = 32767 / 16384

CASE_NAMES = ["basic", "fullwidth", "conflict", "workload", "yaw180", "plane2", "rowstep", "shallow1", "shallow2", "tall", "queuefill",
              "saturate", "overflow"]

# Tolerances, in LSB of Q1.14 unless stated
STAGE_TOLERANCE = {"s2": 4, "w": 6, "q": 10, "uf": 16, "vf": 16}
RECIP_TOLERANCE = 2
MATRIX_TOLERANCE = 10
ROTATION_TOLERANCE = 24
TAP_TOLERANCE = 1.25 / 128


# Floating-point version of the same math

def clip(value):
    return min(max(value, -2.0), TOP)


def float_recip_seed():
    return {i: min(32767, math.floor(2 ** 28 / ((i + 0.5) * 2 ** 10) + 0.5)) for i in range(8, 32)}


def float_position(x, y, M, p):
    m = [v / 16384 for v in M]
    seed = float_recip_seed()

    xo = clip((4 * x - p.OUT_CX) / 4 * p.KX / 2 ** 23)
    yo = clip((4 * y - p.OUT_CY) / 4 * p.KY / 2 ** 23)
    R = clip(clip(xo * xo) + clip(yo * yo))

    s = 1.0
    for _ in range(2):
        u = clip(clip(s * s) * R)
        poly = clip(1 + clip(p.K1 / 16384 * u) + clip(p.K2 / 16384 * clip(u * u)))
        s = clip(s * clip(2 - clip(s * poly)))
    xu = clip(xo * s)
    yu = clip(yo * s)

    X = clip(clip(m[0] * xu) + clip(m[1] * yu) + m[2])
    Y = clip(clip(m[3] * xu) + clip(m[4] * yu) + m[5])
    Z = clip(clip(m[6] * xu) + clip(m[7] * yu) + m[8])
    zc = min(max(Z, 0.5), TOP)
    w = seed[int(zc * 16)] / 16384
    for _ in range(2):
        w = clip(w * clip(2 - clip(zc * w)))
    u = clip(X * w)
    v = clip(Y * w)

    rho = clip(clip(u * u) + clip(v * v))
    h = clip(p.A3 / 16384 * rho)
    h = clip(clip(p.A2 / 16384 + h) * rho)
    h = clip(clip(p.A1 / 16384 + h) * rho)
    q = clip(1 + h)
    uf = clip(u * q)
    vf = clip(v * q)
    pos_x = uf * p.FS / 8 + p.SRC_CX / 32
    pos_y = vf * p.FS / 8 + p.SRC_CY / 32
    return pos_x, pos_y, {"s2": s, "w": w, "q": q, "uf": uf, "vf": vf}


def float_rotation(q):
    w, x, y, z = q
    return np.array([
        [1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
        [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
        [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)],
    ])


def float_row_matrix(y, table, count, row_step, row_offset, cam_q, exact=False):
    t = y * row_step + row_offset
    index = t >> 16
    f = 16383 / 16384 if index > count - 2 else ((t >> 2) & 16383) / 16384
    index = min(index, count - 2)
    a = np.array(table[index], float) / 16384
    b = np.array(table[index + 1], float) / 16384
    if np.dot(a, b) < 0:
        b = -b
    c = a + f * (b - a)
    n = float(np.dot(c, c))
    if exact:
        c = c / math.sqrt(n)
    else:
        g = 1.0
        for _ in range(2):
            g = g * (1.5 - n * g * g / 2)
        c = c * g
    r = gen_cases.quaternion_multiply(tuple(c), tuple(np.array(cam_q, float) / 16384))
    return float_rotation(r)


# Random inputs

def realistic_vector(rng):
    q = gen_cases.to_fixed(gen_cases.axis_angle(rng.normal(size=3), rng.uniform(0, 40)))
    params = model.Params(
        OUT_CX=int(rng.integers(0, 32768)), OUT_CY=int(rng.integers(0, 32768)),
        KX=int(rng.integers(1000, 65536)), KY=int(rng.integers(1000, 65536)),
        K1=int(rng.integers(-4000, 4000)), K2=int(rng.integers(-2000, 2000)),
        A1=int(rng.integers(-4000, 6000)), A2=int(rng.integers(-2000, 3000)), A3=int(rng.integers(-1000, 1000)),
        FS=int(rng.integers(-32768, 32768)), SRC_CX=1 << 17, SRC_CY=1 << 17)
    x = min(max(params.OUT_CX // 4 + int(rng.integers(-2700, 2700)), 0), 8191)
    y = min(max(params.OUT_CY // 4 + int(rng.integers(-1500, 1500)), 0), 8191)
    return x, y, model.matrix(q), params


# Checks, each returning a list of faults

def check_coordinates(recip_seed=model.RECIP_SEED, count=4000):
    rng = np.random.default_rng(7)
    faults = []
    worst = {name: 0.0 for name in STAGE_TOLERANCE}
    for _ in range(count):
        x, y, M, params = realistic_vector(rng)
        pos_x, pos_y, stages = model.source_position(x, y, M, params, recip_seed)
        ref_x, ref_y, ref = float_position(x, y, M, params)
        for name, limit in STAGE_TOLERANCE.items():
            error = abs(stages[name] - ref[name] * 16384)
            worst[name] = max(worst[name], error)
            if error > limit:
                faults.append(f"({x}, {y}) {name}: {stages[name]} against {ref[name] * 16384:.2f}")
        # Allow the uf and vf tolerance through FS, plus one position LSB for rounding.
        slack = STAGE_TOLERANCE["uf"] / 16384 * abs(params.FS) / 8 + 1 / 32
        for fixed, reference in ((pos_x, ref_x), (pos_y, ref_y)):
            if 0 < fixed < model.POS_MAX and abs(fixed / 32 - reference) > slack:
                faults.append(f"({x}, {y}) position {fixed / 32} against {reference:.3f}")
    print("    worst stage errors (LSB): " + ", ".join(f"{name} {value:.2f}" for name, value in worst.items()))
    return faults


def check_reciprocal(recip_seed=model.RECIP_SEED):
    faults = []
    reference = float_recip_seed()
    for index in range(8, 32):
        if recip_seed[index] != reference[index]:
            faults.append(f"RECIP_SEED[{index}] = {recip_seed[index]}, formula gives {reference[index]}")
    worst = 0.0
    for zc in range(8192, 32768):
        w = recip_seed[zc >> 10]
        for _ in range(2):
            w = model.mul(w, model.sat16(32768 - model.mul(zc, w)))
        error = abs(w - 2 ** 28 / zc)
        worst = max(worst, error)
        if error > RECIP_TOLERANCE:
            faults.append(f"1/z at zc = {zc}: {w} against {2 ** 28 / zc:.2f}")
    print(f"    worst reciprocal error over every zc: {worst:.2f} LSB")
    return faults


def float_taps():
    table = []
    for phase in range(32):
        scaled = [128 * weight for weight in model.catmull_rom_weights(phase / 32)]
        row = [int(math.copysign(math.floor(abs(value) + 0.5), value)) for value in scaled]
        row[1] += 128 - sum(row)
        table.append(row)
    return table


def check_taps(taps=model.TAPS):
    faults = []
    reference = float_taps()
    for phase, row in enumerate(taps):
        if list(row) != reference[phase]:
            faults.append(f"phase {phase} is {tuple(row)}, formula gives {tuple(reference[phase])}")
        if sum(row) != 128:
            faults.append(f"phase {phase} sums to {sum(row)}")
        if any(not -256 <= tap <= 255 for tap in row):
            faults.append(f"phase {phase} leaves 9 bits: {row}")
        ideal = model.catmull_rom_weights(phase / 32)
        for tap, weight in zip(row, ideal):
            if abs(tap / 128 - weight) > TAP_TOLERANCE:
                faults.append(f"phase {phase} tap {tap} against {128 * weight:.3f}")
    if tuple(taps[0]) != (0, 128, 0, 0):
        faults.append(f"phase 0 is {taps[0]}")
    return faults


def check_filter(taps=model.TAPS):
    rng = np.random.default_rng(8)
    faults = []
    patterns = [(np.indices((4, 4)).sum(0) % 2) * 1023, np.array([[0, 1023, 1023, 0]] * 4)]
    windows = [(pattern, fx, fy) for pattern in patterns for fx in range(32) for fy in range(32)]
    windows += [(rng.integers(0, 1024, size=(4, 4)), int(rng.integers(0, 32)), int(rng.integers(0, 32)))
                for _ in range(3000)]
    reference = np.array(float_taps(), float) / 128
    for window, fx, fy in windows:
        wx = np.array(model.catmull_rom_weights(fx / 32))
        wy = np.array(model.catmull_rom_weights(fy / 32))
        exact = float(wy @ window @ wx)
        # Bound the error by the rounding of the formula's taps at these two phases.
        error_x = np.abs(reference[fx] - wx).sum()
        error_y = np.abs(reference[fy] - wy).sum()
        bound = 1023 * (error_x * np.abs(wy).sum() + error_y * np.abs(reference[fx]).sum()) + 0.5
        result = model.filter(window.tolist(), fx, fy, taps)
        if abs(result - min(max(exact, 0), 1023)) > bound:
            faults.append(f"fx {fx} fy {fy}: {result} against {exact:.2f} (bound {bound:.1f})")
    return faults


def check_attitude():
    rng = np.random.default_rng(9)
    faults = []
    worst_same = 0.0
    worst_exact = 0.0
    for _ in range(300):
        count = int(rng.integers(2, 129))
        start = gen_cases.axis_angle(rng.normal(size=3), rng.uniform(0, 360))
        table = gen_cases.gyro_walk(rng, count, start, 10.0)
        cam = gen_cases.to_fixed(gen_cases.axis_angle(rng.normal(size=3), rng.uniform(0, 30)))
        row_step = int(rng.integers(0, 65536))
        row_offset = int(rng.integers(0, 1 << 24))
        y = int(rng.integers(0, 8192))
        fixed = np.array(model.row_matrix(y, table, count, row_step, row_offset, cam), float).reshape(3, 3)
        same = float_row_matrix(y, table, count, row_step, row_offset, cam) * 16384
        exact = float_row_matrix(y, table, count, row_step, row_offset, cam, exact=True) * 16384
        worst_same = max(worst_same, np.abs(fixed - same).max())
        worst_exact = max(worst_exact, np.abs(fixed - exact).max())
        if np.abs(fixed - same).max() > MATRIX_TOLERANCE:
            faults.append(f"row {y}: matrix off the same-math reference by {np.abs(fixed - same).max():.1f}")
        if np.abs(fixed - exact).max() > ROTATION_TOLERANCE:
            faults.append(f"row {y}: matrix off the exact rotation by {np.abs(fixed - exact).max():.1f}")
    print(f"    worst matrix error: {worst_same:.2f} LSB against the same math, {worst_exact:.2f} against the exact rotation")
    return faults


def check_yaw180(sign_rule=True):
    case = gen_cases.case_yaw180()
    job = case.job
    faults = []
    for y in range(job.dst_height):
        fixed = np.array(model.row_matrix(y, case.gyro, job.gyro_count, job.row_step, job.row_offset,
                                          job.cam_q, sign_rule), float).reshape(3, 3)
        exact = float_row_matrix(y, case.gyro, job.gyro_count, job.row_step, job.row_offset, job.cam_q,
                                 exact=True) * 16384
        error = np.abs(fixed - exact)
        if error.max() > ROTATION_TOLERANCE:
            row, column = np.unravel_index(error.argmax(), error.shape)
            faults.append(f"row {y}: m{row}{column} {fixed[row, column]:.0f} against {exact[row, column]:.0f}")
    return faults


def smooth_job(src_stride_error=0):
    """A job on a smooth source plane, and the memory that holds it."""
    job = gen_cases.case_basic().job
    rows, columns = np.indices((job.src_height, job.src_width))
    plane = np.clip(np.round(500 + 250 * np.sin(columns / 11.0) + 200 * np.cos(rows / 8.0)), 0, 1023).astype(np.uint16)
    noise = np.random.default_rng(10).integers(0, 64, size=plane.shape, dtype=np.uint16) << 10
    image = np.zeros((job.src_height, job.src_stride // 2), dtype="<u2")
    image[:, : job.src_width] = plane | noise
    memory = model.Memory()
    memory.write(job.src_addr, image.tobytes())
    memory.write(job.gyro_addr, model.pack_gyro(gen_cases.case_basic().gyro))
    regs = dict(model.encode_registers(job))
    regs[model.REG["SRC_STRIDE"]] += src_stride_error
    return job, regs, memory


def check_whole_job(src_stride_error=0):
    job, regs, memory = smooth_job(src_stride_error)
    result = model.run_job(regs, memory)
    faults = []

    # compare against the smooth function at each float position
    def value(px, py):
        return 500 + 250 * np.sin(px / 11.0) + 200 * np.cos(py / 8.0)

    checked = 0
    for (x, y), (pos_x, pos_y, _) in result.positions.items():
        px = pos_x / 32
        py = pos_y / 32
        if not (1 <= px < job.src_width - 3 and 1 <= py < job.src_height - 3):
            continue
        checked += 1
        expected = value(px, py)
        if abs(result.plane[y, x] - expected) > 6:
            faults.append(f"({x}, {y}) {result.plane[y, x]} against {expected:.1f}")

    # check the beats against the plane and its borders
    for beat in result.beats:
        offset = beat.address - job.dst_addr
        y = offset // job.dst_stride
        column = offset % job.dst_stride // 2
        for c in range(16):
            if (beat.strobe >> (2 * c)) & 3:
                sample = beat.data[2 * c] | (beat.data[2 * c + 1] << 8)
                if column + c >= job.dst_width or y >= job.dst_height:
                    faults.append(f"write outside the plane at ({column + c}, {y})")
                elif sample != result.plane[y, column + c]:
                    faults.append(f"beat sample ({column + c}, {y}) differs from the plane")
    if len(result.positions) != job.dst_width * job.dst_height:
        faults.append(f"{len(result.positions)} samples computed for a {job.dst_width} x {job.dst_height} plane")
    print(f"    {checked} interior samples compared with the smooth source")
    return faults


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def check_case_files(name, corrupt_line=None):
    """Read a case back from its files, run it and compare with its expected image."""
    directory = gen_cases.CASES / name
    faults = []
    count = read_hex(directory / "reg_count.hex")[0]
    regs = dict(zip(read_hex(directory / "reg_addr.hex")[:count], read_hex(directory / "reg_data.hex")[:count]))
    src_addr, gyro_addr, dst_addr = read_hex(directory / "mem_base.hex")
    memory = model.Memory()
    for base, lines in ((src_addr, read_hex(directory / "src.hex")), (gyro_addr, read_hex(directory / "gyro.hex"))):
        memory.write(base, b"".join(line.to_bytes(32, "little") for line in lines))
    job = model.decode_job(regs)
    if (job.src_addr, job.gyro_addr, job.dst_addr) != (src_addr, gyro_addr, dst_addr):
        faults.append("mem_base.hex does not match the registers")
    model.run_job(regs, memory)

    expect = read_hex(directory / "expect.hex")
    masks = read_hex(directory / "expect_mask.hex")
    if corrupt_line is not None:
        expect[corrupt_line] ^= 1 << 20
    if len(expect) != job.dst_height * job.dst_stride // 32 or len(masks) != len(expect):
        faults.append(f"{len(expect)} expected lines for {job.dst_height} rows of {job.dst_stride} bytes")
    for index, (data, mask) in enumerate(zip(expect, masks)):
        line = memory.read_line(dst_addr + 32 * index)
        written = int.from_bytes(line, "little")
        keep = sum(0xFF << (8 * k) for k in range(32) if (mask >> k) & 1)
        if written & keep != data or data & ~keep:
            faults.append(f"line {index} differs from expect.hex")
        if written & ~keep:
            faults.append(f"line {index} has bytes outside its mask")
    print(f"    {name}: {len(expect)} lines compared")
    return faults


def check_registers():
    faults = []
    for build in (gen_cases.case_basic, gen_cases.case_plane2, gen_cases.case_conflict):
        job = build().job
        if model.decode_job(dict(model.encode_registers(job))) != job:
            faults.append(f"{build.__name__}: registers do not round-trip")
    return faults


# Runner

def main():
    broken_seed = dict(model.RECIP_SEED)
    broken_seed[12] = broken_seed[12] * 3 // 4
    broken_taps = [list(row) for row in model.TAPS]
    broken_taps[7][0] += 3
    broken_taps[7][1] -= 3
    reversed_taps = [tuple(reversed(row)) for row in model.TAPS]

    # Each planted fault must make its check fail, which shows that the check can fail.
    tests = [
        ("reciprocal seed and two Newton steps", lambda: check_reciprocal(), False),
        ("coordinate pipeline against floating point", lambda: check_coordinates(), False),
        ("tap table", lambda: check_taps(), False),
        ("filter against exact Catmull-Rom", lambda: check_filter(), False),
        ("attitude unit against floating point", lambda: check_attitude(), False),
        ("yaw180 table with the sign rule", lambda: check_yaw180(), False),
        ("register encoding", lambda: check_registers(), False),
        ("whole job on a smooth plane", lambda: check_whole_job(), False),
        ("case files read back and rerun", lambda: sum((check_case_files(name) for name in CASE_NAMES), []), False),
        ("planted: broken RECIP_SEED[12] in the pipeline", lambda: check_coordinates(broken_seed), True),
        ("planted: broken RECIP_SEED[12] in the table", lambda: check_reciprocal(broken_seed), True),
        ("planted: broken taps of phase 7", lambda: check_taps(broken_taps), True),
        ("planted: taps in reverse order in the filter", lambda: check_filter(reversed_taps), True),
        ("planted: yaw180 without the sign rule", lambda: check_yaw180(sign_rule=False), True),
        ("planted: source stride off by 32 bytes", lambda: check_whole_job(32), True),
        ("planted: one bit flipped in basic's expect.hex", lambda: check_case_files("basic", corrupt_line=5), True),
    ]
    passed = 0
    failed = 0
    for name, run, planted in tests:
        print(f"{name} ...")
        try:
            faults = run()
        except Exception as error:  # a check that cannot run fails
            print(f"    could not run: {type(error).__name__}: {error}")
            failed += 1
            print("    FAIL")
            continue
        if planted:
            ok = len(faults) > 0
            print(f"    {'detected' if ok else 'NOT detected'}: {len(faults)} faults" + (f", first: {faults[0]}" if faults else ""))
        else:
            ok = not faults
            for fault in faults[:5]:
                print(f"    {fault}")
            if faults:
                print(f"    {len(faults)} faults")
        print(f"    {'PASS' if ok else 'FAIL'}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
