#!/usr/bin/env python3
# Generator of the bench case files in tests/cases

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dmw_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

DEPTH = 4096
OP_END = 0
OP_HEIGHT = 1
OP_RAY = 2
OP_GAP = 3
OP_HEADER = 5
STEPS_BITS = 5

RAY_NAMES = ("ox", "oy", "oz", "dx", "dy", "dz", "tmin", "tmax")
UNUSED_BITS = ((1 << 17) - 1) << (495 - 256)
UNMATCHED = []


# Stream building

def new_stream(name, alternate=None):
    stream = {"name": name, "words": [], "halves": {}, "alternate": 24, "tags": set(),
              "next_tag": 0, "rays": 0, "counts": [0, 0, 0], "alternate_counts": [0, 0, 0],
              "differing": 0, "setup_misses": 0, "most_steps": 0, "total_steps": 0}
    if alternate is not None:
        stream["alternate"] = alternate
        stream["words"].append((OP_HEADER << 360) | alternate)
    return stream


def add_write(stream, sub, half, data):
    address = (sub << 1) | half
    stream["halves"][address] = data
    stream["words"].append((OP_HEIGHT << 360) | (address << 256) | data)


def add_heights(stream, sub, heights, unused=0):
    half0, half1 = model.halves_from_heights(heights)
    add_write(stream, sub, 0, half0)
    add_write(stream, sub, 1, half1 | unused)


def current_heights(stream, sub):
    halves = stream["halves"]
    if (sub << 1) not in halves or (sub << 1 | 1) not in halves:
        raise ValueError("%s: sub-triangle %d used before both halves are written" % (stream["name"], sub))
    return model.heights_from_halves(halves[sub << 1], halves[sub << 1 | 1])


def add_ray(stream, ray, tag=None):
    ray = dict(ray)
    if tag is None:
        tag = stream["next_tag"]
        stream["next_tag"] += 1
    if tag in stream["tags"]:
        raise ValueError("%s: tag %d used twice" % (stream["name"], tag))
    stream["tags"].add(tag)
    ray["tag"] = tag

    # Compute both expected results
    heights = current_heights(stream, ray["sub"])
    rec = model.setup(ray)
    first = model.walk(rec, heights, 24)
    second = model.walk(rec, heights, stream["alternate"])
    result = model.pack_result(tag, first)
    alternate = model.pack_result(tag, second)
    steps = (second["steps"] << STEPS_BITS) | first["steps"]
    word = (steps << 364) | (OP_RAY << 360) | (model.pack_ray(ray) << 144) | (result << 72) | alternate
    stream["words"].append(word)

    stream["rays"] += 1
    stream["counts"][first["status"]] += 1
    stream["alternate_counts"][second["status"]] += 1
    stream["differing"] += result != alternate
    stream["setup_misses"] += rec["miss"]
    stream["most_steps"] = max(stream["most_steps"], first["steps"])
    stream["total_steps"] += first["steps"]
    return first


def add_gap(stream, cycles):
    stream["words"].append((OP_GAP << 360) | cycles)


def write_stream(stream, folder):
    words = stream["words"] + [OP_END]
    if len(words) > DEPTH:
        raise ValueError("%s: %d words exceed the bench memory" % (stream["name"], len(words)))
    path = os.path.join(folder, stream["name"])
    with open(path, "w", newline="\n") as handle:
        for word in words:
            handle.write("%094x\n" % word)

    # Report the file
    hits, misses, timeouts = stream["counts"][1], stream["counts"][0], stream["counts"][2]
    line = "%-13s items %4d  rays %4d  hits %4d  misses %4d (set-up %3d)  timeouts %3d  most steps %2d  mean steps %4.1f" % (
        stream["name"], len(words), stream["rays"], hits, misses, stream["setup_misses"], timeouts,
        stream["most_steps"], stream["total_steps"] / max(stream["rays"], 1))
    if stream["alternate"] != 24:
        counts = stream["alternate_counts"]
        line += "  (timeout %d: hits %d misses %d timeouts %d, %d differ)" % (
            stream["alternate"], counts[1], counts[0], counts[2], stream["differing"])
    print(line)


# Number conversion

def fixed(value):
    return model.clamp(int(round(value * (1 << 20))), -(1 << 23), model.SATP)


def make_ray(sub, ox, oy, oz, dx, dy, dz, tmin=0.0, tmax=4.0):
    values = (ox, oy, oz, dx, dy, dz, tmin, tmax)
    ray = {name: fixed(value) for name, value in zip(RAY_NAMES, values)}
    ray["sub"] = sub
    return ray


def raw_ray(sub, **fields):
    ray = dict.fromkeys(RAY_NAMES, 0)
    ray.update(fields)
    ray["sub"] = sub
    return ray


# Height fields

def vertex_positions():
    return [(a, b) for b in range(9) for a in range(9 - b)]


def flat(height):
    return [height] * model.VERTICES


def ramp(base, slope_u, slope_v):
    return [model.clamp(base + slope_u * a + slope_v * b, 0, 2047) for a, b in vertex_positions()]


def noise(generator, low, high):
    return [generator.randint(low, high) for n in range(model.VERTICES)]


def terrain(generator, low, high):
    base = generator.uniform(low, high)
    slope_u = generator.uniform(-(high - low) / 8, (high - low) / 8)
    slope_v = generator.uniform(-(high - low) / 8, (high - low) / 8)
    heights = []
    for a, b in vertex_positions():
        value = base + slope_u * (a - 3) + slope_v * (b - 3) + generator.uniform(-60, 60)
        heights.append(model.clamp(int(value), low, high))
    return heights


def bump(centre_a, centre_b, peak, floor_height):
    heights = []
    for a, b in vertex_positions():
        distance = abs(a - centre_a) + abs(b - centre_b)
        heights.append(max(floor_height, peak - 300 * distance))
    return heights


# Ray generators

def realistic_ray(generator, sub):
    u, v = generator.random(), generator.random()
    if u + v > 1:
        u, v = 1 - u, 1 - v
    target_z = generator.uniform(0.0, 1.0)
    dx = generator.uniform(-1.5, 1.5)
    dy = generator.uniform(-1.5, 1.5)
    reach = generator.uniform(0.5, 2.0)
    oz = generator.uniform(1.0, 2.5)
    dz = (target_z - oz) / reach
    tmin = 0.0 if generator.random() < 0.9 else generator.uniform(-0.5, 0.0)
    tmax = min(7.9, reach * generator.uniform(1.5, 3.0))
    return make_ray(sub, u - dx * reach, v - dy * reach, oz, dx, dy, dz, tmin, tmax)


SPECIAL_VALUES = (0, 1, -1, model.SATP, -(1 << 23), 1 << 20, -(1 << 20), 1 << 17, -(1 << 17), 1 << 19)


def arbitrary_ray(generator, sub):
    kind = generator.randrange(4)
    ray = {}
    for name in RAY_NAMES:
        if kind == 0:
            value = model.to_signed(generator.getrandbits(24), 24)
        elif kind == 1:
            value = fixed(generator.uniform(-2.0, 2.0))
        elif kind == 2:
            value = model.sat24(generator.randint(-12, 12) << generator.choice((15, 16, 17, 18)))
        elif generator.random() < 0.5:
            value = generator.choice(SPECIAL_VALUES)
        else:
            value = fixed(generator.uniform(-1.0, 1.5))
        ray[name] = value
    ray["sub"] = sub
    return ray


def mixed_ray(generator, sub):
    if generator.random() < 0.15:
        return arbitrary_ray(generator, sub)
    return realistic_ray(generator, sub)


def edge_point(edge, position):
    if edge == 0:
        return 0.0, position
    if edge == 1:
        return position, 0.0
    return position, 1.0 - position


def crossing_ray(generator, sub):
    first, second = generator.sample(range(3), 2)
    start_u, start_v = edge_point(first, generator.uniform(0.02, 0.98))
    end_u, end_v = edge_point(second, generator.uniform(0.02, 0.98))
    span = generator.uniform(0.6, 1.4)
    dx, dy = (end_u - start_u) / span, (end_v - start_v) / span
    lead = generator.uniform(0.05, 0.5)
    entry_z = generator.uniform(0.7, 1.0)
    exit_z = generator.uniform(-0.3, 0.3)
    dz = (exit_z - entry_z) / span
    tmax = lead + span + generator.uniform(0.1, 1.0)
    return make_ray(sub, start_u - dx * lead, start_v - dy * lead, entry_z - dz * lead, dx, dy, dz, 0.0, tmax)


def vertex_ray(generator, sub):
    start_u, start_v = edge_point(generator.randrange(3), generator.randint(1, 7) / 8)
    end_u, end_v = edge_point(generator.randrange(3), generator.randint(1, 7) / 8)
    span = generator.choice((0.5, 0.6, 0.75, 1.0, 1.25))
    lead = generator.choice((0.125, 0.25, 0.3))
    dx, dy = (end_u - start_u) / span, (end_v - start_v) / span
    dz = -generator.uniform(0.2, 0.8)
    return make_ray(sub, start_u - dx * lead, start_v - dy * lead, 1.0 - dz * lead, dx, dy, dz, 0.0, 4.0)


def walk_of(ray, heights, timeout=24):
    log = []
    res = model.walk(model.setup(ray), heights, timeout, log)
    return res, log


def choose_ray(make, accept, tries=400):
    for attempt in range(tries):
        ray = make()
        if accept(ray):
            return ray
    UNMATCHED.append(accept.__name__)
    return ray


def long_walk(heights, least_steps):
    def walks_long(ray):
        rec = model.setup(ray)
        return not rec["miss"] and model.walk(rec, heights, 24)["steps"] >= least_steps
    return walks_long


# directed.mem

def directed():
    stream = new_stream("directed.mem")
    generator = random.Random(101)

    # Write the height fields
    fields = {
        0: flat(1024),
        255: flat(1025),
        3: [700 if n == 27 else 0 for n in range(model.VERTICES)],
        4: flat(0),
        5: flat(2047),
        6: ramp(100, 220, 0),
        7: ramp(100, 0, 220),
        8: ramp(1900, -200, -200),
        9: noise(generator, 0, 2047),
        10: bump(3, 3, 2000, 200),
        11: flat(512),
        12: [1800 if n < 23 else 200 for n in range(model.VERTICES)],
        13: noise(generator, 0, 300),
    }
    for sub, heights in fields.items():
        add_heights(stream, sub, heights, UNUSED_BITS if sub == 11 else 0)

    # Send the worked example over four surfaces
    worked = make_ray(0, -0.25, 0.125, 1.0, 0.5, 0.25, -0.5, 0.0, 4.0)
    for sub in (0, 255, 3, 4):
        add_ray(stream, dict(worked, sub=sub))
    add_ray(stream, dict(worked, sub=4), tag=0xFFFF)

    # Skim flat surfaces at and beside their height
    level = make_ray(0, 0.3125, 0.1875, 0.5, -0.25, 0.5, 0.0, 0.0, 2.0)
    for offset in (0, 1, -1):
        add_ray(stream, dict(level, oz=level["oz"] + offset))
    add_ray(stream, dict(level, sub=255, oz=1025 << 9))
    add_ray(stream, dict(level, sub=11, oz=512 << 9))
    add_ray(stream, dict(level, sub=5, oz=2047 << 9))
    add_ray(stream, dict(level, sub=5, oz=(2047 << 9) + 1))

    # Drop vertical rays inside, on edges and corners, and just outside
    for u, v in ((0.3125, 0.1875), (0.0, 0.0), (1.0, 0.0), (0.0, 1.0), (0.5, 0.5), (0.1, 0.7), (0.9, 0.05)):
        for sub in (6, 9, 10):
            add_ray(stream, make_ray(sub, u, v, 1.0, 0.0, 0.0, -1.0, 0.0, 1.0))
    add_ray(stream, make_ray(9, 0.3, 0.3, -0.5, 0.0, 0.0, 1.0, 0.0, 2.0))
    add_ray(stream, make_ray(9, 0.3, 0.3, 1.0, 0.0, 0.0, -1.0, 0.0, 0.25))
    add_ray(stream, raw_ray(9, ox=-1, oy=fixed(0.5), oz=fixed(1.0), dz=fixed(-1.0), tmax=fixed(2.0)))
    add_ray(stream, raw_ray(9, ox=fixed(0.5), oy=-1, oz=fixed(1.0), dz=fixed(-1.0), tmax=fixed(2.0)))
    add_ray(stream, raw_ray(9, ox=fixed(0.5), oy=fixed(0.5) + 1, oz=fixed(1.0), dz=fixed(-1.0), tmax=fixed(2.0)))

    # Run parallel to each edge along every row, column and band
    for line in range(8):
        middle = (line + 0.5) / 8
        for sub in (6, 7):
            add_ray(stream, make_ray(sub, -0.25, middle, 1.0, 0.5, 0.0, -0.4))
            add_ray(stream, make_ray(sub, 1.25 - middle, middle, 1.0, -0.5, 0.0, -0.4))
            add_ray(stream, make_ray(sub, middle, -0.25, 1.0, 0.0, 0.5, -0.4))
            add_ray(stream, make_ray(sub, middle, 1.25 - middle, 1.0, 0.0, -0.5, -0.4))
        add_ray(stream, make_ray(8, -0.25, middle + 0.25, 1.0, 0.5, -0.5, -0.3))
        add_ray(stream, make_ray(8, middle + 0.25, -0.25, 1.0, -0.5, 0.5, -0.3))

    # Try opposite rates off the w lines
    for du in (0.25, -0.5, 1.0, 3.0):
        add_ray(stream, make_ray(9, 0.2, 0.3, 1.2, du, -du, -0.6))
    add_ray(stream, make_ray(9, 0.5, 0.5, 1.0, 0.5, -0.5, -1.0))
    add_ray(stream, make_ray(9, 0.25, 0.75 + 1 / (1 << 20), 1.0, 0.5, -0.5, -1.0))

    # Miss the sub-triangle
    add_ray(stream, make_ray(10, -0.5, 1.25, 1.0, 1.0, 0.25, -0.25))
    add_ray(stream, make_ray(10, -0.5, 0.25, 1.0, -1.0, 0.25, -0.25))
    add_ray(stream, make_ray(10, -0.5, 0.25, 1.0, 1.0, 0.25, -0.25, 0.0, 0.25))
    add_ray(stream, make_ray(10, 0.3, 0.3, 1.0, 0.5, 0.5, -0.5, -3.0, -1.0))
    add_ray(stream, make_ray(10, -7.9, -7.9, 7.9, 1.0, 1.0, -1.0, 0.0, 7.9))
    add_ray(stream, make_ray(10, 1.5, 1.5, 1.0, 0.5, 0.5, -0.5))

    # Try empty and smallest distance ranges
    inside = make_ray(9, 0.25, 0.25, 0.6, 0.125, 0.125, -0.5)
    for tmin, tmax in ((0.25, 0.25), (0.5, 0.25), (0.0, 0.0)):
        add_ray(stream, dict(inside, tmin=fixed(tmin), tmax=fixed(tmax)))
    add_ray(stream, dict(inside, tmin=fixed(0.25) - 1, tmax=fixed(0.25)))

    # Cross lattice vertices
    for sub in (0, 9, 10, 12):
        add_ray(stream, make_ray(sub, 0.0, 0.0, 1.0, 0.5, 0.5, -0.9))
        add_ray(stream, make_ray(sub, -0.125, -0.125, 1.0, 0.25, 0.25, -0.4))
        add_ray(stream, make_ray(sub, 0.0, 0.25, 1.0, 0.25, 0.125, -0.3))
        add_ray(stream, make_ray(sub, 0.0, 0.125, 1.0, 0.125, 0.25, -0.3))
        add_ray(stream, make_ray(sub, 0.75, 0.0, 1.0, -0.25, 0.125, -0.3))
        add_ray(stream, make_ray(sub, 0.5, 0.5, 0.2, -0.25, -0.25, 0.5))
        for count in range(6):
            add_ray(stream, vertex_ray(generator, sub))

    # Saturate increments and reach the ends of the format
    for fields_override in (
        {"dx": 1, "dy": 0},
        {"dx": 1, "dy": 1},
        {"dx": -1, "dy": fixed(0.5)},
        {"dx": model.SATP, "dy": -(1 << 23)},
        {"dx": -(1 << 23), "dy": -(1 << 23)},
        {"dx": fixed(7.5), "dy": fixed(0.001)},
        {"dz": model.SATP, "oz": -(1 << 23)},
        {"dz": -(1 << 23), "oz": model.SATP},
        {"tmin": -(1 << 23), "tmax": model.SATP},
    ):
        base = make_ray(9, 0.2, 0.2, 0.9, 0.3, 0.2, -0.5, 0.0, 4.0)
        base.update(fields_override)
        add_ray(stream, base)
        add_ray(stream, dict(base, tmin=-(1 << 23), tmax=model.SATP))

    # Start inside, some at negative distances
    for tmin in (0.0, -0.3, -2.0):
        for sub in (9, 10):
            add_ray(stream, make_ray(sub, 0.4, 0.3, 1.1, 0.35, -0.2, -0.7, tmin, 3.0))
            add_ray(stream, make_ray(sub, 0.1, 0.1, 0.9, 0.6, 0.5, -0.6, tmin, 3.0))

    # Pick first and last cell hits and the longest walks
    for sub in (6, 7, 8, 9, 10, 12):
        heights = fields[sub]

        def first_cell(ray):
            res = model.walk(model.setup(ray), heights, 24)
            return res["status"] == model.HIT and res["steps"] == 1 and res["exit"] != model.setup(ray)["tx"]

        def last_cell(ray):
            res, log = walk_of(ray, heights)
            return res["status"] == model.HIT and res["steps"] >= 4 and log[-1]["last"]

        for accept in (first_cell, last_cell, first_cell, last_cell):
            add_ray(stream, choose_ray(lambda: realistic_ray(generator, sub), accept))
    for sub in (4, 13):
        for count in range(4):
            add_ray(stream, choose_ray(lambda: crossing_ray(generator, sub), long_walk(fields[sub], 15)))

    # Leave just past a vertex, where rounding adds a sixteenth cell
    add_ray(stream, raw_ray(4, ox=65536, oy=-1703936, oz=-131072, dx=98304, dy=3932160, dz=524288,
                            tmin=-3932160, tmax=1572864))
    for sub in (4, 13):
        for count in range(4):
            add_ray(stream, choose_ray(lambda: vertex_ray(generator, sub), long_walk(fields[sub], 16)))

    # Insert idle gaps
    add_gap(stream, 1)
    add_ray(stream, dict(worked, sub=255))
    add_gap(stream, 40)
    add_ray(stream, dict(worked, sub=3))
    return stream


# random.mem

def random_traffic():
    stream = new_stream("random.mem")
    generator = random.Random(202)
    subs = generator.sample(range(256), 24)
    for number, sub in enumerate(subs):
        heights = terrain(generator, 0, 2047) if number % 2 else noise(generator, 0, 2047)
        add_heights(stream, sub, heights, UNUSED_BITS if number % 5 == 0 else 0)

    # Mix single rays, runs, rewrites and gaps
    rays = 0
    while rays < 400:
        sub = generator.choice(subs)
        run = 1 if generator.random() < 0.6 else generator.randint(2, 16)
        for count in range(min(run, 400 - rays)):
            add_ray(stream, mixed_ray(generator, sub))
            rays += 1
        if generator.random() < 0.04:
            add_heights(stream, generator.choice(subs), noise(generator, 0, 2047))
        if generator.random() < 0.05:
            add_gap(stream, generator.randint(1, 60))
    return stream


# heights.mem

def height_rewrites():
    stream = new_stream("heights.mem")
    generator = random.Random(303)
    subs = [20, 21, 22, 23, 150, 151]
    others = [40, 41]
    versions = {}
    for sub in subs:
        versions[sub] = noise(generator, 0, 300)
        add_heights(stream, sub, versions[sub])
    for sub in others:
        add_heights(stream, sub, terrain(generator, 0, 1500))

    gaps = (0, 1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 40, 48, 56, 64, 80)
    for trial in range(64):
        sub = subs[trial % len(subs)]
        gap = gaps[trial % len(gaps)]
        old = model.halves_from_heights(versions[sub])
        if trial % 3 == 0:
            new_heights = noise(generator, 1500, 2047)
        elif trial % 3 == 1:
            new_heights = noise(generator, 0, 300)
        else:
            new_heights = ramp(generator.randint(0, 800), generator.randint(0, 150), generator.randint(0, 150))
        new = model.halves_from_heights(new_heights)
        mixed = (new[0], old[1])

        def result(ray, halves):
            return model.walk(model.setup(ray), model.heights_from_halves(*halves), 24)

        def differs_from_new(ray):
            return result(ray, old) != result(ray, new)

        def differs_from_both(ray):
            seen = result(ray, mixed)
            return seen != result(ray, old) and seen != result(ray, new)

        # Send rays just before the write
        for count in range(generator.randint(1, 3)):
            add_ray(stream, choose_ray(lambda: realistic_ray(generator, sub), differs_from_new))
        if trial % 4 == 1:
            add_ray(stream, realistic_ray(generator, generator.choice(others)))
        if gap:
            add_gap(stream, gap)

        # Write half 0, a ray, then half 1
        add_write(stream, sub, 0, new[0])
        if trial % 2 == 0:
            add_ray(stream, choose_ray(lambda: realistic_ray(generator, sub), differs_from_both, tries=3000))
        if trial % 5 == 2 and gap > 1:
            add_gap(stream, gap // 2)
        add_write(stream, sub, 1, new[1])
        versions[sub] = new_heights

        # Send rays just after the write
        for count in range(generator.randint(1, 2)):
            add_ray(stream, choose_ray(lambda: realistic_ray(generator, sub), differs_from_new))
        if trial % 4 == 3:
            add_ray(stream, realistic_ray(generator, generator.choice(others)))

    # Write with no ray waiting, then the same data again
    add_heights(stream, 99, flat(600))
    add_ray(stream, make_ray(99, 0.3, 0.3, 1.0, 0.0, 0.0, -1.0, 0.0, 1.0))
    add_heights(stream, 99, flat(600))
    add_ray(stream, make_ray(99, 0.3, 0.3, 1.0, 0.0, 0.0, -1.0, 0.0, 1.0))
    return stream


# distinct.mem

def distinct_subs():
    stream = new_stream("distinct.mem")
    generator = random.Random(404)
    order = list(range(256))
    generator.shuffle(order)
    singles = order[:64]
    groups = order[64:72]
    for sub in singles + groups:
        add_heights(stream, sub, terrain(generator, 0, 1800))

    def realistic(sub):
        ray = choose_ray(lambda: realistic_ray(generator, sub), lambda ray: not model.setup(ray)["miss"], tries=50)
        add_ray(stream, ray)

    # Send singles, full groups, then singles again
    for sub in singles:
        realistic(sub)
    for sub in groups[:4]:
        for count in range(16):
            realistic(sub)
    again = singles[:]
    generator.shuffle(again)
    for sub in again:
        realistic(sub)
    for sub in groups[4:]:
        for count in range(16):
            realistic(sub)
        realistic(generator.choice(singles))
    for sub in again[:32]:
        realistic(sub)
    return stream


# workload.mem

def workload():
    stream = new_stream("workload.mem")
    generator = random.Random(505)
    subs = generator.sample(range(256), 48)
    fields = {}
    for sub in subs:
        fields[sub] = noise(generator, 0, 450)
        add_heights(stream, sub, fields[sub])

    # Walk sixteen long rays on each sub-triangle
    for sub in subs:
        for count in range(16):
            add_ray(stream, choose_ray(lambda: crossing_ray(generator, sub), long_walk(fields[sub], 11)))
    return stream


# timeout.mem

def timeouts():
    stream = new_stream("timeout.mem", alternate=4)
    generator = random.Random(606)
    subs = generator.sample(range(256), 8)
    for sub in subs:
        add_heights(stream, sub, noise(generator, 0, 900))

    # Mix walk lengths around the alternate timeout
    for count in range(300):
        sub = generator.choice(subs)
        if count % 3 == 0:
            ray = crossing_ray(generator, sub)
        else:
            ray = mixed_ray(generator, sub)
        add_ray(stream, ray)
    return stream


# edges.mem

def leaves_on_step(heights, family, upward, step):
    def leaves_edge(ray):
        rec = model.setup(ray)
        if rec["miss"] or rec["s" + family] != upward:
            return False
        res, log = walk_of(ray, heights)
        ends = log[-1]
        return res["status"] == model.MISS and res["steps"] == step and not ends["last"] and ends["family"] == family
    return leaves_edge


def edges():
    stream = new_stream("edges.mem", alternate=4)
    generator = random.Random(1111)
    sub = 60
    heights = noise(generator, 0, 300)
    add_heights(stream, sub, heights)

    # Leave the sub-triangle on the fourth step, before the exit distance, through the u and v
    # edges going down and the w edge going up. Rounding of the crossings puts the edge ahead of
    # the exit, so only the edge check ends the walk, and at TIMEOUT 4 a fifth step would time out.
    for family, upward in (("u", 0), ("v", 0), ("w", 1)):
        for count in range(4):
            add_ray(stream, choose_ray(lambda: vertex_ray(generator, sub), leaves_on_step(heights, family, upward, 4),
                                       tries=40000))
    return stream


# stream.mem

def traffic():
    stream = new_stream("stream.mem")
    generator = random.Random(707)
    subs = generator.sample(range(256), 16)
    for sub in subs:
        add_heights(stream, sub, terrain(generator, 0, 2047))

    # Send runs of rays over heights written once
    rays = 0
    while rays < 600:
        sub = generator.choice(subs)
        for count in range(min(generator.randint(1, 20), 600 - rays)):
            add_ray(stream, mixed_ray(generator, sub))
            rays += 1
        if generator.random() < 0.1:
            add_gap(stream, generator.randint(1, 40))
    return stream


# rising.mem

def rising_ray(generator, sub, low, high):
    first, second = generator.sample(range(3), 2)
    start_u, start_v = edge_point(first, generator.uniform(0.05, 0.95))
    end_u, end_v = edge_point(second, generator.uniform(0.05, 0.95))
    span = generator.uniform(0.6, 1.4)
    dx, dy = (end_u - start_u) / span, (end_v - start_v) / span
    lead = generator.uniform(0.05, 0.3)
    entry_z = generator.uniform(low - 0.2, low)
    exit_z = generator.uniform(high, high + 0.2)
    dz = (exit_z - entry_z) / span
    tmax = lead + span + generator.uniform(0.1, 0.5)
    return make_ray(sub, start_u - dx * lead, start_v - dy * lead, entry_z - dz * lead, dx, dy, dz, 0.0, tmax)


def climbs_out(heights):
    def leaves_top(ray):
        res, log = walk_of(ray, heights)
        if res["status"] != model.HIT:
            return False
        cell = log[-1]
        top = cell["surface"][1]

        # Enter the hit cell less than a quarter of the height range below the top
        return cell["z_in"] < cell["z_out"] and cell["z_out"] > top and cell["z_in"] > top - (512 << 9)
    return leaves_top


def rising():
    stream = new_stream("rising.mem")
    generator = random.Random(808)

    # Heights whose upper bound has bit 9 set, several straddling 512
    fields = {
        30: flat(600),
        31: flat(1023),
        32: flat(1536),
        33: flat(2000),
        34: noise(generator, 450, 700),
        35: noise(generator, 600, 1000),
        36: ramp(480, 12, 12),
        37: terrain(generator, 1560, 2047),
    }
    for sub, heights in fields.items():
        add_heights(stream, sub, heights)

    # Climb out through the top of the surface within one cell
    for count in range(8):
        for sub, heights in fields.items():
            low = min(heights) / 2048
            high = max(heights) / 2048
            add_ray(stream, choose_ray(lambda: rising_ray(generator, sub, low, high), climbs_out(heights)))
    return stream


# ties.mem

TIE = 1 << 19


# List the cell boundaries of a walk that never hits
def boundary_times(ray, heights):
    log = []
    model.walk(dict(model.setup(ray), oz=model.SATP, dz=0), heights, 24, log)
    return [entry["tout"] for entry in log if not entry["last"] and entry["tout"] > 0]


# The walk looks up height_at in the model's module, so the shifted elevation is patched in there
def with_elevation_shift(rec, heights, time, shift):
    original = model.height_at
    model.height_at = lambda record, t: original(record, t) + (shift if t == time else 0)
    try:
        return model.walk(rec, heights, 24)
    finally:
        model.height_at = original


# A descending ray whose product dz * t at one cell boundary lies a set distance from a
# rounding tie, and whose elevation there sits on the surface, so that one unit decides the hit
def tie_ray(generator, sub, heights, residue):
    level = heights[0] << 9
    for attempt in range(400):
        ray = crossing_ray(generator, sub)
        if model.setup(ray)["miss"]:
            continue
        times = boundary_times(ray, heights)
        if len(times) < 3:
            continue
        time = generator.choice(times[1:-1])

        # Solve time * magnitude = residue modulo 2^20
        zeros = (time & -time).bit_length() - 1
        if residue % (1 << zeros):
            continue
        modulus = 1 << (20 - zeros)
        magnitude = (residue >> zeros) * pow(time >> zeros, -1, modulus) % modulus
        while magnitude < (1 << 18):
            magnitude += modulus
        if magnitude >= (1 << 21):
            continue
        dz = -magnitude

        # A product at or past the tie rounds away from zero, so a unit more elevation decides it
        above = residue >= TIE
        elevation = level if above else level + 1
        ray = dict(ray, oz=elevation - model.rnd(time * dz, 20), dz=dz)
        rec = model.setup(ray)
        if abs(ray["oz"]) > model.SATP or model.walk(rec, heights, 24)["status"] != model.HIT:
            continue
        if with_elevation_shift(rec, heights, time, 1 if above else -1) != model.walk(rec, heights, 24):
            return ray
    UNMATCHED.append("tie_ray")
    return ray


def ties():
    stream = new_stream("ties.mem")
    generator = random.Random(909)
    fields = {40: flat(777), 41: flat(300), 42: flat(1500), 43: flat(1024)}
    for sub, heights in fields.items():
        add_heights(stream, sub, heights)

    # Sit on the surface with products around the tie
    for count in range(2):
        for residue in (TIE - 8, TIE - 1, TIE, TIE + 1, TIE + 7):
            for sub, heights in fields.items():
                add_ray(stream, tie_ray(generator, sub, heights, residue))
    return stream


# order.mem

def one_sub_order():
    stream = new_stream("order.mem")
    generator = random.Random(1010)
    sub = 77
    heights = terrain(generator, 0, 700)
    add_heights(stream, sub, heights)

    # Send batches of two set-up misses and fourteen copies of one long walk, all on one
    # sub-triangle, so that most results of a batch reach the spine in the same cycle while
    # the misses of the next batch come back early
    def misses(ray):
        return model.setup(ray)["miss"] == 1

    for batch in range(20):
        for count in range(2):
            add_ray(stream, choose_ray(lambda: arbitrary_ray(generator, sub), misses))
        walker = choose_ray(lambda: crossing_ray(generator, sub), long_walk(heights, 14))
        for count in range(14):
            add_ray(stream, walker)
    return stream


# broadcast.mem

BEAT_BITS = 252
PARKED_RESULTS = 6


def broadcast():
    stream = new_stream("broadcast.mem")
    generator = random.Random(1313)

    # Write two sub-triangles whose first broadcast beats differ widely, and one for parked results
    first, second, parked = 90, 91, 92
    fields = {first: noise(generator, 0, 400), second: noise(generator, 0, 400), parked: flat(100)}
    beat_heights = (BEAT_BITS + model.HEIGHT_BITS - 1) // model.HEIGHT_BITS
    for vertex in range(beat_heights):
        fields[first][vertex] = generator.randint(1700, 2047)
        fields[second][vertex] = generator.randint(0, 150)
    for sub, heights in fields.items():
        add_heights(stream, sub, heights)

    # Accept a ray whose result changes when its block keeps the previous block's first beat
    def needs_first_beat(sub, previous):
        beat_mask = (1 << BEAT_BITS) - 1
        own = model.block_from_heights(fields[sub])
        stale = (own & ~beat_mask) | (model.block_from_heights(fields[previous]) & beat_mask)

        def differs(ray):
            rec = model.setup(ray)
            if rec["miss"]:
                return False
            return model.walk(rec, model.heights_from_block(stale), 24) != model.walk(rec, fields[sub], 24)
        return differs

    # Send short walks whose results the bench parks in the block
    for count in range(PARKED_RESULTS):
        add_ray(stream, make_ray(parked, 0.3, 0.3, 1.0, 0.0, 0.0, -1.0, 0.0, 1.0))

    # Send a long walk on one sub-triangle and a ray on the other, swapping them each trial
    for trial in range(40):
        walked, probed = (first, second) if trial % 2 == 0 else (second, first)
        add_ray(stream, choose_ray(lambda: crossing_ray(generator, walked), long_walk(fields[walked], 14)))
        add_ray(stream, choose_ray(lambda: realistic_ray(generator, probed), needs_first_beat(probed, walked),
                                   tries=4000))
    return stream


# batches.mem

ORDER_REPETITIONS = 12
ORDER_SINGLES = 4
ORDER_FILL_RUNS = 4
ORDER_GROUP_RAYS = 400
ORDER_GROUP_LARGEST = 20
ORDER_RECENT_RAYS = 96
ORDER_TRIALS = 12


def walks_cells(heights, cells):
    def walks(ray):
        rec = model.setup(ray)
        if rec["miss"]:
            return False
        res = model.walk(rec, heights, 24)
        return res["status"] != model.TIMEOUT and res["steps"] == cells
    return walks


def misses_in_setup(ray):
    return model.setup(ray)["miss"] == 1


def walks_between(heights, least, most):
    def walks(ray):
        rec = model.setup(ray)
        if rec["miss"]:
            return False
        res = model.walk(rec, heights, 24)
        return res["status"] != model.TIMEOUT and least <= res["steps"] <= most
    return walks


def batches():
    stream = new_stream("batches.mem")
    generator = random.Random(1414)
    fields = {}
    for sub in range(256):
        fields[sub] = terrain(generator, 0, 1500) if sub % 2 else noise(generator, 0, 600)
        add_heights(stream, sub, fields[sub])

    # Repeat three set-up misses on P, sixteen rays on X of which the fifth walks six cells,
    # a walk of three cells and a set-up miss on Y, runs of sixteen on four other sub-triangles,
    # which fill the block while every tile is disabled, and single rays on four more. The single
    # rays are walked on tile 0, which leaves the collector's pointer at tile 1 for the next
    # repetition. A gap opens each repetition.
    for repetition in range(ORDER_REPETITIONS):
        add_gap(stream, 1)
        subs = generator.sample(range(256), 3 + ORDER_SINGLES + ORDER_FILL_RUNS)
        first, second, third = subs[:3]
        for count in range(3):
            add_ray(stream, choose_ray(lambda: arbitrary_ray(generator, first), misses_in_setup))
        for count in range(16):
            if count == 4:
                add_ray(stream, choose_ray(lambda: crossing_ray(generator, second), walks_cells(fields[second], 6),
                                           tries=4000))
            else:
                add_ray(stream, choose_ray(lambda: arbitrary_ray(generator, second), misses_in_setup))
        add_ray(stream, choose_ray(lambda: crossing_ray(generator, third), walks_cells(fields[third], 3), tries=4000))
        add_ray(stream, choose_ray(lambda: arbitrary_ray(generator, third), misses_in_setup))
        for sub in subs[3:3 + ORDER_FILL_RUNS]:
            for count in range(16):
                add_ray(stream, mixed_ray(generator, sub))
        for sub in subs[3 + ORDER_FILL_RUNS:]:
            add_ray(stream, mixed_ray(generator, sub))

    # Send runs of one sub-triangle each, up to 20 rays, with no sub-triangle used again within
    # 96 rays, so that the order of the rays gives every batch
    add_gap(stream, 1)
    recent = []
    rays = 0
    while rays < ORDER_GROUP_RAYS:
        used = set(recent[-ORDER_RECENT_RAYS:])
        sub = generator.choice([sub for sub in range(256) if sub not in used])
        for count in range(min(generator.randint(1, ORDER_GROUP_LARGEST), ORDER_GROUP_RAYS - rays)):
            add_ray(stream, mixed_ray(generator, sub))
            recent.append(sub)
            rays += 1

    # Send round-robin trials, each a run of sixteen on one sub-triangle with set-up misses at
    # one to three inner positions and copies of two walks of four to twelve cells elsewhere.
    # The misses' results come back first and alone, and the walks' results come back after a
    # cycle without a grant. The trials have their own generator, so the rays above stay as
    # they were.
    trial_generator = random.Random(1515)
    for trial in range(ORDER_TRIALS):
        add_gap(stream, 1)
        sub = trial_generator.randrange(256)
        misses = trial_generator.sample(range(1, 15), trial_generator.randint(1, 3))
        walkers = [choose_ray(lambda: crossing_ray(trial_generator, sub), walks_between(fields[sub], 4, 12),
                              tries=4000) for count in range(2)]
        for position in range(16):
            if position in misses:
                add_ray(stream, choose_ray(lambda: arbitrary_ray(trial_generator, sub), misses_in_setup))
            else:
                add_ray(stream, walkers[trial_generator.randrange(2)])
    return stream


def main():
    folder = CASES
    if len(sys.argv) == 3 and sys.argv[1] == "--out":
        folder = sys.argv[2]
    os.makedirs(folder, exist_ok=True)

    # Every builder has its own fixed seed, so each run rewrites identical files
    for build in (directed, random_traffic, height_rewrites, distinct_subs, workload, timeouts, edges, traffic,
                  rising, ties, one_sub_order, broadcast, batches):
        write_stream(build(), folder)
        if UNMATCHED:
            print("  note: %d chosen rays lack their property (%s)" % (len(UNMATCHED), ", ".join(UNMATCHED)))
            del UNMATCHED[:]
    return 0


if __name__ == "__main__":
    sys.exit(main())
