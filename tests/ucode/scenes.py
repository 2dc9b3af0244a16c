"""Scenes for the microcode tests: packet values, bank loading and one lane."""

import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model import gl_reference  # noqa: E402
from model.isa import Context, Lane, entry_address, signed  # noqa: E402
from ucode.asm import program_space  # noqa: E402

UCODE = os.path.join(ROOT, "ucode")
MASK32 = 0xFFFFFFFF

# light record word of each LIGHT packet value
LIGHT_WORD = tuple(range(13)) + (14, 15, 16, 17, 13, 18, 19, 20)


def program_path(name):
    return os.path.join(UCODE, name + ".uc")


def space():
    """The program space of the resident set: store, then ROM."""
    return program_space()


def s1516(value):
    return max(-(1 << 31), min((1 << 31) - 1, int(math.floor(value * 65536 + 0.5))))


def real(mant, exp=0):
    return mant * 2.0 ** (exp - 16)


def block(matrix, normalized):
    """Mantissas and exponent of a MATRIX packet. A normalized block puts the
    largest element at 31 significant bits, as a careful host does."""
    exp = 0
    if normalized:
        largest = max(abs(x) for x in matrix)
        exp = math.frexp(largest)[1] - 15 if largest else 0
    mants = [max(-(1 << 31), min((1 << 31) - 1, int(math.floor(x * 2.0 ** (16 - exp) + 0.5)))) for x in matrix]
    return mants, exp


def rotation(axis, angle):
    x, y, z = gl_reference.normalize(axis)
    c, s = math.cos(angle), math.sin(angle)
    rows = [
        [c + x * x * (1 - c), x * y * (1 - c) - z * s, x * z * (1 - c) + y * s],
        [y * x * (1 - c) + z * s, c + y * y * (1 - c), y * z * (1 - c) - x * s],
        [z * x * (1 - c) - y * s, z * y * (1 - c) + x * s, c + z * z * (1 - c)],
    ]
    return rows


def affine(rows, translate=(0, 0, 0)):
    m = [0.0] * 16
    for r in range(3):
        for c in range(3):
            m[4 * c + r] = rows[r][c]
        m[12 + r] = translate[r]
    m[15] = 1.0
    return m


def frustum(left, right, bottom, top, near, far):
    m = [0.0] * 16
    m[0] = 2 * near / (right - left)
    m[5] = 2 * near / (top - bottom)
    m[8] = (right + left) / (right - left)
    m[9] = (top + bottom) / (top - bottom)
    m[10] = -(far + near) / (far - near)
    m[11] = -1.0
    m[14] = -2 * far * near / (far - near)
    return m


def ortho(left, right, bottom, top, near, far):
    m = [0.0] * 16
    m[0] = 2 / (right - left)
    m[5] = 2 / (top - bottom)
    m[10] = -2 / (far - near)
    m[12] = -(right + left) / (right - left)
    m[13] = -(top + bottom) / (top - bottom)
    m[14] = -(far + near) / (far - near)
    m[15] = 1.0
    return m


class Scene:
    """Engine state as packets carry it: S15.16 values and matrix blocks."""

    def __init__(self):
        self.modelview = block(affine(rotation((0, 0, 1), 0)), False)
        self.projection = block(ortho(-1, 1, -1, 1, -1, 1), False)
        self.mv_level = 0
        self.p_level = 0
        self.viewport = [s1516(v) for v in (160, 160, 120, 120, 0.5, 0.5)]
        self.lighting = False
        self.two_sided = False
        self.lights = [None] * 8
        self.material = [0] * 17
        self.scene_ambient = [0] * 4

    def set_light(self, index, ambient, diffuse, specular, position, spot_direction=(0, 0, -1),
                  spot_exponent=0.0, spot_cutoff_cos=-1.0, attenuation=(1, 0, 0)):
        values = list(ambient) + list(diffuse) + list(specular) + list(position)
        values += list(spot_direction) + [spot_exponent, spot_cutoff_cos] + list(attenuation)
        self.lights[index] = [s1516(v) for v in values]

    def set_material(self, emission, ambient, diffuse, specular, shininess):
        values = list(emission) + list(ambient) + list(diffuse) + list(specular) + [shininess]
        self.material = [s1516(v) for v in values]

    @property
    def light_en(self):
        return sum(1 << i for i, light in enumerate(self.lights) if light is not None)

    @property
    def light_dir(self):
        return sum(1 << i for i, light in enumerate(self.lights) if light is not None and light[12] == 0)

    def reference_state(self):
        def matrix(blk):
            mants, exp = blk
            return [real(m, exp) for m in mants]

        lights = []
        for light in self.lights:
            if light is None:
                lights.append(None)
                continue
            v = [real(x) for x in light]
            lights.append({
                "ambient": v[0:3], "diffuse": v[3:6], "specular": v[6:9], "position": v[9:13],
                "spot_direction": v[13:16], "spot_exponent": v[16], "spot_cutoff_cos": v[17],
                "attenuation": v[18:21],
            })
        m = [real(x) for x in self.material]
        return {
            "modelview": matrix(self.modelview),
            "projection": matrix(self.projection),
            "viewport": [real(x) for x in self.viewport],
            "lighting": self.lighting,
            "two_sided": self.two_sided,
            "lights": lights,
            "material": {"emission": m[0:4], "ambient": m[4:8], "diffuse": m[8:12],
                         "specular": m[12:16], "shininess": m[16]},
            "scene_ambient": [real(x) for x in self.scene_ambient],
        }


def vertex_words(position, normal, colour):
    """The 16 buffer words of one vertex in both halves of a pair."""
    words = [0] * 16
    values = {0: position[0], 1: position[1], 2: position[2], 3: position[3],
              4: normal[0], 5: normal[1], 6: normal[2],
              8: colour[0], 9: colour[1], 10: colour[2], 11: colour[3]}
    for slot, value in values.items():
        m = s1516(value) & MASK32
        words[slot] = m | (m << 32)
    return words


class Machine:
    """One lane with banks loaded from a scene, running the programs of a
    program space."""

    def __init__(self, scene, program_space, undefined=True):
        fill = None if undefined else 0
        self.lane = Lane([fill] * 256, [fill] * 256, [fill] * 256)
        self.space = program_space
        self.scene = scene
        self.load()

    def load(self):
        s = self.scene
        lane = self.lane
        mants, exp = s.projection
        base = 17 * s.p_level
        lane.mtx[base:base + 16] = [m & MASK32 for m in mants]
        lane.mtx[base + 16] = exp & MASK32
        mants, exp = s.modelview
        if s.mv_level <= 10:
            bank, base = lane.mtx, 51 + 17 * s.mv_level
        else:
            bank, base = lane.scr, 17 * (s.mv_level - 11)
        bank[base:base + 16] = [m & MASK32 for m in mants]
        bank[base + 16] = exp & MASK32
        sx, ox, sy, oy, sz, oz = s.viewport
        lane.mtx[248:254] = [v & MASK32 for v in (ox, sx, oy, sy, oz, sz)]
        for i, light in enumerate(s.lights):
            if light is not None:
                for j, value in enumerate(light):
                    lane.lgt[28 * i + LIGHT_WORD[j]] = value & MASK32
        lane.lgt[224:241] = [v & MASK32 for v in s.material]
        lane.lgt[241:245] = [v & MASK32 for v in s.scene_ambient]

    def context(self, ivb=None, half=0):
        s = self.scene
        return Context(light_en=s.light_en, light_dir=s.light_dir, lighting=s.lighting,
                       two_sided=s.two_sided, mv_level=s.mv_level, p_level=s.p_level,
                       ivb=ivb or [0] * 16, half=half)

    def run(self, program, ivb=None, half=0, trace=None):
        entry = entry_address(self.space, program)
        return self.lane.run(self.space, entry, self.context(ivb, half), trace)

    def configure(self):
        self.run("derived")
        if self.scene.lighting:
            self.run("prepare")

    def vertex(self, position, normal, colour, half=0):
        program = "lit" if self.scene.lighting else "unlit"
        staging = self.run(program, vertex_words(position, normal, colour), half)
        out = {"clip": [real(signed(staging[k], 32)) for k in range(4)],
               "window": [real(signed(staging[k], 32)) for k in range(4, 7)],
               "front": [real(signed(staging[k], 32)) for k in range(8, 12)]}
        if self.scene.lighting and self.scene.two_sided:
            out["back"] = [real(signed(staging[k], 32)) for k in range(12, 16)]
        return out


def quantized_vertex(position, normal, colour):
    q = lambda values: [real(s1516(v)) for v in values]  # noqa: E731
    return {"position": q(position), "normal": q(normal), "colour": q(colour)}


def random_unit(rng):
    while True:
        v = [rng.uniform(-1, 1) for _ in range(3)]
        length = math.sqrt(sum(x * x for x in v))
        if 0.2 < length <= 1:
            return [x / length for x in v]


def random_scene(rng, kinds, two_sided=False, scale=1.0, normalized=True, mv_level=0, p_level=0):
    """A lit scene: a rotated, scaled object in front of a perspective camera
    with the given light kinds ('directional', 'positional', 'spot')."""
    scene = Scene()
    rows = rotation(random_unit(rng), rng.uniform(0, math.pi))
    rows = [[x * scale for x in row] for row in rows]
    scene.modelview = block(affine(rows, (rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(-8, -4))), normalized)
    scene.projection = block(frustum(-0.5, 0.5, -0.4, 0.4, 1, 50), normalized)
    scene.mv_level = mv_level
    scene.p_level = p_level
    width = rng.choice((320, 640, 1280))
    scene.viewport = [s1516(v) for v in (width / 2, width / 2, width * 0.375, width * 0.375, 0.5, 0.5)]
    scene.lighting = True
    scene.two_sided = two_sided
    share = 1.0 / max(1, len(kinds))
    slots = rng.sample(range(8), len(kinds))
    for slot, kind in zip(slots, kinds):
        colour = lambda top: [rng.uniform(0, top) * share for _ in range(3)]  # noqa: E731
        if kind == "directional":
            scene.set_light(slot, colour(0.3), colour(1), colour(1), random_unit(rng) + [0])
            continue
        position = [rng.uniform(-4, 4), rng.uniform(-4, 4), rng.uniform(-6, 2)]
        w = rng.choice((1.0, 1.0, 2.0, 0.5))
        attenuation = (rng.uniform(0.5, 1.5), rng.uniform(0, 0.3), rng.uniform(0, 0.05))
        spot = {}
        if kind == "spot":
            target = [rng.uniform(-1, 1), rng.uniform(-1, 1), -6]
            spot = {"spot_direction": gl_reference.normalize([t - p for t, p in zip(target, position)]),
                    "spot_exponent": rng.choice((0.0, rng.uniform(0, 20), 128.0)),
                    "spot_cutoff_cos": rng.uniform(0.5, 0.95)}
        scene.set_light(slot, colour(0.3), colour(1), colour(1), [p * w for p in position] + [w],
                        attenuation=attenuation, **spot)
    scene.set_material([rng.uniform(0, 0.1) for _ in range(3)] + [1],
                       [rng.uniform(0, 1) for _ in range(4)],
                       [rng.uniform(0, 1) for _ in range(3)] + [rng.uniform(0.2, 1)],
                       [rng.uniform(0, 1) for _ in range(3)] + [1],
                       rng.choice((0.0, 1.0, 10.3, rng.uniform(0, 128), 128.0)))
    scene.scene_ambient = [s1516(rng.uniform(0, 0.2)) for _ in range(3)] + [s1516(1)]
    return scene


def random_vertex(rng, normal_length=1.0):
    position = [rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(-1, 1), 1.0]
    normal = [x * normal_length for x in random_unit(rng)]
    colour = [rng.uniform(-0.2, 1.2) for _ in range(4)]
    return position, normal, colour


def compare(machine, scene, position, normal, colour, half=0):
    """Errors of one vertex against the reference: clip (relative to w),
    window (pixels) and colour (absolute), each the largest component."""
    got = machine.vertex(position, normal, colour, half)
    ref = gl_reference.vertex(scene.reference_state(), quantized_vertex(position, normal, colour))
    w = max(abs(ref["clip"][3]), 1.0)
    errors = {"clip": max(abs(g - r) for g, r in zip(got["clip"], ref["clip"])) / w}
    if ref["clip"][3] > 1e-3:
        errors["window"] = max(abs(g - r) for g, r in zip(got["window"], ref["window"]))
    errors["front"] = max(abs(g - r) for g, r in zip(got["front"], ref["front"]))
    if "back" in got:
        errors["back"] = max(abs(g - r) for g, r in zip(got["back"], ref["back"]))
    return errors, got, ref

