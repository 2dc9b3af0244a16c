"""Every program run on model/isa.py against model/gl_reference.py.

Tolerances: clip coordinates 2^-16 relative to max(|w|, 1), window
coordinates 1/64 pixel, colours 2^-9 absolute (both sides).
"""

import math
import random

import scenes
from model import gl_reference
from model.isa import ProgramError, decode, encode

CLIP_TOL = 2.0 ** -16
WINDOW_TOL = 1.0 / 64
COLOUR_TOL = 2.0 ** -9

SPACE = scenes.space()
WORST = {}


def check(machine, scene, position, normal, colour, half=0):
    errors, got, ref = scenes.compare(machine, scene, position, normal, colour, half)
    limits = {"clip": CLIP_TOL, "window": WINDOW_TOL, "front": COLOUR_TOL, "back": COLOUR_TOL}
    for key, value in errors.items():
        WORST[key] = max(WORST.get(key, 0.0), value)
        assert value <= limits[key], "%s error %.3g over %.3g: got %s, reference %s" % (
            key, value, limits[key], got.get(key), ref.get(key))
    return got, ref


def lit_scenes(kinds, count=12, seed=0, vertices=4, two_sided=False, normal_length=1.0, **options):
    rng = random.Random(seed)
    for _ in range(count):
        scene = scenes.random_scene(rng, kinds, two_sided, **options)
        machine = scenes.Machine(scene, SPACE)
        machine.configure()
        for k in range(vertices):
            position, normal, colour = scenes.random_vertex(rng, normal_length)
            check(machine, scene, position, normal, colour, half=k % 2)


def test_unlit():
    rng = random.Random(1)
    for _ in range(10):
        scene = scenes.random_scene(rng, [])
        scene.lighting = False
        machine = scenes.Machine(scene, SPACE)
        machine.configure()
        for k in range(4):
            check(machine, scene, *scenes.random_vertex(rng), half=k % 2)


def test_directional():
    lit_scenes(["directional"], seed=2)
    lit_scenes(["directional"] * 3, seed=3)


def test_positional_attenuation():
    lit_scenes(["positional"], seed=4)
    lit_scenes(["positional", "positional"], seed=5)


def test_spot():
    lit_scenes(["spot"], seed=6, count=20)


def test_two_sided():
    lit_scenes(["directional", "spot"], seed=7, two_sided=True)
    lit_scenes(["positional"], seed=8, two_sided=True)


def test_eight_lights():
    lit_scenes(["spot"] * 4 + ["positional"] * 2 + ["directional"] * 2, seed=9, count=4, two_sided=True)


def test_stack_levels():
    for mv_level, p_level in ((5, 1), (10, 0), (11, 1), (15, 0)):
        lit_scenes(["directional", "positional"], seed=10, count=3, mv_level=mv_level, p_level=p_level)


def test_scales_and_formats():
    for scale in (0.001, 0.01, 1.0, 100.0):
        for normalized in (True, False):
            lit_scenes(["directional", "spot"], seed=11, count=3, scale=scale, normalized=normalized)


def test_normal_length():
    for length in (0.05, 3.0):
        lit_scenes(["directional", "positional"], seed=12, count=4, normal_length=length)


def test_no_light():
    rng = random.Random(13)
    scene = scenes.random_scene(rng, [], two_sided=True)
    machine = scenes.Machine(scene, SPACE)
    machine.configure()
    for k in range(4):
        check(machine, scene, *scenes.random_vertex(rng), half=k % 2)


def exponent_scene(shininess, spot_exponent):
    scene = scenes.Scene()
    scene.modelview = scenes.block(scenes.affine(scenes.rotation((0, 0, 1), 0), (0, 0, -5)), True)
    scene.projection = scenes.block(scenes.frustum(-0.5, 0.5, -0.4, 0.4, 1, 50), True)
    scene.lighting = True
    scene.set_light(0, (0.1, 0.1, 0.1), (0.4, 0.4, 0.4), (0.5, 0.5, 0.5), (0, 0.6, 0.8, 0))
    scene.set_light(1, (0, 0, 0), (0.3, 0.3, 0.3), (0.4, 0.4, 0.4), (0, 0, 0, 1),
                    spot_direction=(0, 0, -1), spot_exponent=spot_exponent, spot_cutoff_cos=0.8)
    scene.set_material((0, 0, 0, 1), (0.2, 0.2, 0.2, 1), (0.8, 0.6, 0.4, 0.7), (1, 1, 1, 1), shininess)
    scene.scene_ambient = [scenes.s1516(v) for v in (0.05, 0.05, 0.05, 1)]
    return scene


def test_exponents():
    """Fractional, zero and 128 exponents, n.h = 1 (normal along H) and n.h = 0."""
    half = gl_reference.normalize([0, 0.6, 1.8])
    for shininess in (0.0, 10.3, 128.0):
        for spot_exponent in (0.0, 2.5, 128.0):
            scene = exponent_scene(shininess, spot_exponent)
            machine = scenes.Machine(scene, SPACE)
            machine.configure()
            check(machine, scene, (0, 0, 0, 1), half, (1, 1, 1, 1))
            check(machine, scene, (0.1, -0.1, 0, 1), (1, 0, 0), (1, 1, 1, 1))
            check(machine, scene, (0.2, 0.1, 0.3, 1), (0, 0.8, -0.6), (1, 1, 1, 1))


def test_review_ortho_1280():
    """Orthographic 0..1280 sent normalized, identity modelview: x = 1280 lands
    within 1/64 pixel."""
    scene = scenes.Scene()
    scene.projection = scenes.block(scenes.ortho(0, 1280, 0, 720, -1, 1), True)
    scene.viewport = [scenes.s1516(v) for v in (640, 640, 360, 360, 0.5, 0.5)]
    machine = scenes.Machine(scene, SPACE)
    machine.configure()
    for x in (0.0, 1.0, 639.5, 1279.0, 1280.0):
        got, _ = check(machine, scene, (x, 360, 0, 1), (0, 0, 1), (1, 1, 1, 1))
        assert abs(got["window"][0] - x) <= WINDOW_TOL, (x, got["window"][0])


def test_review_scale_001():
    """A modelview scaled by 0.01 (determinant 1e-6) lights like the unscaled one."""
    rng = random.Random(14)
    for normalized in (False, True):
        base = scenes.random_scene(rng, ["directional", "spot"])
        rows = scenes.rotation((1, 2, 3), 0.5)
        colours = []
        for scale in (1.0, 0.01):
            base.modelview = scenes.block(scenes.affine([[x * scale for x in r] for r in rows], (0, 0, -5)), normalized)
            machine = scenes.Machine(base, SPACE)
            machine.configure()
            got, _ = check(machine, base, (0, 0, 0, 1), (0.3, 0.4, 0.866), (1, 1, 1, 1))
            colours.append(got["front"])
        assert max(abs(a - b) for a, b in zip(*colours)) <= COLOUR_TOL, colours


def test_review_far_light():
    """A positional light 300 units away: d^2 = 90000 is beyond S15.16, and the
    diffuse term must still match (not 66% too bright)."""
    scene = scenes.Scene()
    scene.lighting = True
    scene.set_light(0, (0, 0, 0), (1, 1, 1), (0, 0, 0), (300, 0, 0, 1))
    scene.set_material((0, 0, 0, 1), (0, 0, 0, 1), (0.5, 0.5, 0.5, 1), (0, 0, 0, 1), 0)
    machine = scenes.Machine(scene, SPACE)
    machine.configure()
    normal = gl_reference.normalize([1, 1, 0])
    got, ref = check(machine, scene, (0, 0, 0, 1), normal, (1, 1, 1, 1))
    assert abs(ref["front"][0] - 0.5 * math.sqrt(0.5)) < 1e-6


def test_review_w_1000():
    """w = 1000 and x = 900 give x / w within 2^-16 relative of 0.9."""
    scene = scenes.Scene()
    scene.projection = scenes.block([1.0 if k in (0, 5, 10, 15) else 0.0 for k in range(16)], False)
    scene.viewport = [scenes.s1516(v) for v in (1, 0, 1, 0, 1, 0)]
    machine = scenes.Machine(scene, SPACE)
    machine.configure()
    got, _ = check(machine, scene, (900, 0, 0, 1000), (0, 0, 1), (1, 1, 1, 1))
    assert abs(got["window"][0] / 0.9 - 1) <= 2.0 ** -16, got["window"][0]


def test_modelview_change_refolds_lights(space=None):
    """A new modelview with lighting on starts only the derived program, which
    must fold the directional lights through the new normal matrix."""
    rng = random.Random(19)
    scene = scenes.random_scene(rng, ["directional", "directional"])
    machine = scenes.Machine(scene, space or SPACE)
    machine.configure()
    scene.modelview = scenes.block(scenes.affine(scenes.rotation((0.3, -1, 0.5), 1.1), (0, 0, -6)), True)
    mants, exp = scene.modelview
    machine.lane.mtx[51:68] = [m & scenes.MASK32 for m in mants] + [exp & scenes.MASK32]
    machine.run("derived")
    for k in range(4):
        check(machine, scene, *scenes.random_vertex(rng), half=k % 2)


def test_prepare_idempotent():
    rng = random.Random(15)
    scene = scenes.random_scene(rng, ["directional", "positional", "spot", "spot"], two_sided=True)
    scene.lights[5] = [scenes.s1516(v) for v in (0.1, 0.1, 0.1, 0.5, 0.5, 0.5, 0.5, 0.5, 0.5,
                                                  4, 2, -6, 2, 0, 0, -1, 30, -1, 1, 0.1, 0.01)]
    machine = scenes.Machine(scene, SPACE)
    machine.configure()
    once = list(machine.lane.lgt)
    machine.run("prepare")
    assert machine.lane.lgt == once
    assert machine.lane.lgt[28 * 5 + 17] == 0, "a spot that is off keeps its exponent"


def test_undefined_read_fails():
    """Derived matrices run with lighting off skip light-prepare, so the lit
    program then reads light words that nothing wrote."""
    scene = scenes.random_scene(random.Random(16), ["directional"])
    machine = scenes.Machine(scene, SPACE)
    scene.lighting = False
    machine.run("derived")
    scene.lighting = True
    try:
        machine.vertex(*scenes.random_vertex(random.Random(17)))
    except ProgramError as error:
        assert "undefined" in str(error)
        return
    raise AssertionError("lit ran before light-prepare without an error")


def test_comparison_catches_a_planted_error():
    """The same check fails when the specular exponent loses its normalization."""
    space = list(SPACE)
    for address in range(1, len(space)):
        f = decode(space[address])
        if f["op"] == 0 and f["dtype"] == 1 and f["nop"] == 3 and f["neg"] == 2:
            f["neg"] = 0
            space[address] = encode(f)
    assert space != SPACE
    rng = random.Random(18)
    for _ in range(10):
        scene = scenes.random_scene(rng, ["directional"])
        machine = scenes.Machine(scene, space)
        machine.configure()
        for _ in range(4):
            position, normal, colour = scenes.random_vertex(rng, 3.0)
            try:
                check(machine, scene, position, normal, colour)
            except AssertionError:
                return
    raise AssertionError("the planted error passed the check")
