"""Highlights of short and long normals near the half vector, against the reference."""

import math
import random

import scenes
from model import gl_reference

COLOUR_TOL = 2.0 ** -9
SPACE = scenes.space()

# angles from the half vector, in degrees
ANGLES = (0.0, 0.5, 1.0, 2.0, 3.0, 4.5, 6.0, 8.0)


def cross(u, v):
    return [u[1] * v[2] - u[2] * v[1], u[2] * v[0] - u[0] * v[2], u[0] * v[1] - u[1] * v[0]]


def highlight_scene(rng, kinds, scale, normalized=True, two_sided=False, shininess=128.0, axes=(1, 1, 1)):
    """A rotated object under a perspective camera, scaled along its own axes
    by `scale` times `axes`, lit by one light of each kind given, with a dim
    diffuse term so that no colour reaches the clamp."""
    scene = scenes.Scene()
    rows = scenes.rotation(scenes.random_unit(rng), rng.uniform(0.3, math.pi))
    rows = [[x * scale * axis for x, axis in zip(row, axes)] for row in rows]
    translate = (rng.uniform(-0.5, 0.5), rng.uniform(-0.5, 0.5), rng.uniform(-6, -4))
    scene.modelview = scenes.block(scenes.affine(rows, translate), normalized)
    scene.projection = scenes.block(scenes.frustum(-0.5, 0.5, -0.4, 0.4, 1, 50), True)
    scene.viewport = [scenes.s1516(v) for v in (320, 320, 240, 240, 0.5, 0.5)]
    scene.lighting = True
    scene.two_sided = two_sided
    share = 1.0 / len(kinds)
    for slot, kind in zip(rng.sample(range(8), len(kinds)), kinds):
        diffuse = [0.1 * share] * 3
        specular = [rng.uniform(0.6, 0.8) * share for _ in range(3)]
        if kind == "directional":
            direction = gl_reference.normalize([rng.uniform(-0.7, 0.7), rng.uniform(-0.7, 0.7), 1.0])
            scene.set_light(slot, (0, 0, 0), diffuse, specular, direction + [0])
        else:
            w = rng.choice((1.0, 2.0))
            place = [rng.uniform(-3, 3), rng.uniform(-3, 3), rng.uniform(-3, 0)]
            scene.set_light(slot, (0, 0, 0), diffuse, specular, [w * p for p in place] + [w],
                            attenuation=(1.0, rng.uniform(0, 0.05), 0))
    scene.set_material((0, 0, 0, 1), (0, 0, 0, 1), (1, 1, 1, rng.uniform(0.3, 1)), (1, 1, 1, 1), shininess)
    return scene


def half_vector(light, eye):
    px, py, pz, pw = light["position"]
    if pw == 0:
        towards = gl_reference.normalize([px, py, pz])
    else:
        towards = gl_reference.normalize([px / pw - eye[0], py / pw - eye[1], pz / pw - eye[2]])
    return gl_reference.normalize([towards[0], towards[1], towards[2] + 1.0])


def object_normal(state, direction, length):
    """The normal to send so that the eye normal points along `direction`:
    the eye normal is M^-T n, so n is along M^T times the direction."""
    modelview = state["modelview"]
    normal = [sum(modelview[4 * c + r] * direction[r] for r in range(3)) for c in range(3)]
    return [length * x for x in gl_reference.normalize(normal)]


def highlight_vertices(rng, scene, count, lengths, backs=False):
    """Positions within about one unit of the eye-space origin of the object,
    and for each a normal spread around the half vector of a light in turn."""
    state = scene.reference_state()
    lights = [light for light in state["lights"] if light is not None]
    scale = max(math.sqrt(sum(x * x for x in state["modelview"][4 * c:4 * c + 3])) for c in range(3))
    for k in range(count):
        position = [rng.uniform(-1, 1) / scale for _ in range(3)] + [1.0]
        sent = scenes.quantized_vertex(position, [0, 0, 1], [0] * 4)["position"]
        eye = gl_reference.mat_vec(state["modelview"], sent)
        eye = [x / eye[3] for x in eye[:3]]
        half = half_vector(lights[k % len(lights)], eye)
        axis = gl_reference.normalize(cross(half, scenes.random_unit(rng)))
        angle = math.radians(ANGLES[(k // len(lights)) % len(ANGLES)])
        direction = [h * math.cos(angle) + a * math.sin(angle) for h, a in zip(half, cross(axis, half))]
        if backs and k % 4 >= 2:
            direction = [-x for x in direction]
        normal = object_normal(state, direction, lengths[k % len(lengths)])
        colour = [rng.uniform(0, 1) for _ in range(4)]
        yield position, normal, colour, math.degrees(angle)


def hold(seed, kinds, count=16, lengths=(0.05,), backs=False, scales=None, **options):
    """Runs a scene at each scale, with S15.16 and normalized modelviews, and
    fails with the worst colour errors when any vertex is off by more than
    2^-9 in either colour."""
    worst = {"front": (0.0, None), "back": (0.0, None)}
    over = total = 0
    for number, (scale, normalized) in enumerate((s, n) for s in scales or SCALES for n in (True, False)):
        rng = random.Random(seed + number)
        scene = highlight_scene(rng, kinds, scale, normalized, **options)
        machine = scenes.Machine(scene, SPACE)
        machine.configure()
        for k, (position, normal, colour, angle) in enumerate(highlight_vertices(rng, scene, count, lengths, backs)):
            errors, got, ref = scenes.compare(machine, scene, position, normal, colour, k % 2)
            total += 1
            if max(errors.get(side, 0.0) for side in worst) > COLOUR_TOL:
                over += 1
            for side in worst:
                if errors.get(side, 0.0) > worst[side][0]:
                    length = math.sqrt(sum(x * x for x in normal))
                    worst[side] = (errors[side], "%s colour %s, reference %s (%s at scale %g%s, normal length "
                                   "%.3g, %.1f degrees from the half vector)" % (
                                       side, fmt(got[side]), fmt(ref[side]), "+".join(kinds), scale,
                                       "" if normalized else " in S15.16", length, angle))
    print("    %d vertices, largest error %.3g front, %.3g back" % (total, worst["front"][0], worst["back"][0]))
    assert over == 0, "%d of %d vertices over %.3g: %s" % (
        over, total, COLOUR_TOL, "; ".join("%.3g in the %s" % (error, text) for error, text in worst.values() if text))


def fmt(colour):
    return "-" if colour is None else "(%s)" % ", ".join("%.4f" % x for x in colour)


SCALES = (0.001, 0.01, 1.0, 100.0)


def test_short_normal_near_the_half_vector():
    """Identity matrices, one directional light, a normal of length 0.05 next
    to the half vector: (n.H)^128 of the normalized vectors is 0.8214."""
    scene = scenes.Scene()
    scene.projection = scenes.block([1.0 if k in (0, 5, 10, 15) else 0.0 for k in range(16)], False)
    scene.viewport = [scenes.s1516(v) for v in (100, 100, 100, 100, 0.5, 0.5)]
    scene.lighting = True
    scene.set_light(0, (0, 0, 0), (0, 0, 0), (1, 1, 1), (0.3, 0.4, 0.866, 0), spot_direction=(0, 0, 0))
    scene.set_material((0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 1), (1, 1, 1, 1), 128)
    machine = scenes.Machine(scene, SPACE)
    machine.configure()
    position = [0x4C6B / 65536, 0x47FD / 65536, 0, 1]
    normal = [0x165 / 65536, 0x30A / 65536, 0xC5B / 65536]
    errors, got, ref = scenes.compare(machine, scene, position, normal, [0, 0, 0, 0])
    assert abs(ref["front"][0] - 0.8214) < 1e-4, ref["front"]
    assert errors["front"] <= COLOUR_TOL, "front colour %s, reference %s" % (fmt(got["front"]), fmt(ref["front"]))


def test_short_directional():
    hold(100, ["directional"])


def test_short_positional():
    hold(120, ["positional"])


def test_short_mixed():
    hold(140, ["positional", "directional"])


def test_short_two_sided():
    hold(160, ["directional", "positional"], backs=True, two_sided=True)


def test_long_normals():
    hold(180, ["directional", "positional"], lengths=(3.0,), backs=True, two_sided=True)


def test_normals_16_to_10000():
    """Long normals, which must neither saturate the eye normal nor its
    products with the light and half vectors."""
    for seed, kinds in ((220, ["directional"]), (240, ["positional"]), (260, ["directional", "positional"])):
        hold(seed, kinds, count=24, lengths=(16.0, 100.0, 1000.0, 10000.0), backs=True, two_sided=True)
        hold(seed + 10, kinds, count=8, lengths=(16.0, 1000.0), two_sided=False)


def test_largest_normals():
    """Components near the ends of the S15.16 range, up to 56,000 long."""
    hold(280, ["directional", "positional"], count=16, lengths=(32000.0, 56000.0), backs=True,
         two_sided=True, scales=(0.001, 1.0, 100.0))


def test_axis_ratios():
    """Normals 0.05 long at shininess 128 under modelviews that scale one
    axis by 1/30 or 1/100, or two axes apart by 100."""
    for number, axes in enumerate(((1 / 30, 1, 1), (1 / 100, 1, 1), (1, 1, 100), (0.01, 0.1, 1))):
        for kinds in (["directional"], ["positional"], ["directional", "positional"]):
            hold(300 + 10 * number, kinds, count=16, lengths=(0.05, 1.0), backs=True, two_sided=True,
                 scales=(0.01, 1.0), axes=axes)


def test_long_normal_diffuse():
    """Identity matrices, one directional light on the z axis and a normal
    (0.6 L, 0, 0.8 L): n.L / |n| is 0.8 (0x0000cccd) for every length L."""
    scene = scenes.Scene()
    identity = [1.0 if k in (0, 5, 10, 15) else 0.0 for k in range(16)]
    scene.projection = scenes.block(identity, False)
    scene.modelview = scenes.block(identity, False)
    scene.viewport = [scenes.s1516(v) for v in (100, 100, 100, 100, 0.5, 0.5)]
    scene.lighting = True
    scene.set_light(0, (0, 0, 0), (1, 1, 1), (0, 0, 0), (0, 0, 1.0, 0))
    scene.set_material((0, 0, 0, 0), (0, 0, 0, 0), (1, 1, 1, 1), (0, 0, 0, 0), 0.0)
    machine = scenes.Machine(scene, SPACE)
    machine.configure()
    wrong = []
    for length in (1, 10, 20, 50, 100, 200, 500, 1000, 10000):
        got = machine.vertex([0, 0, 0, 1], [0.6 * length, 0, 0.8 * length], [0, 0, 0, 0])
        if [scenes.s1516(x) for x in got["front"][:3]] != [0xCCCD] * 3:
            wrong.append("length %d: %s" % (length, fmt(got["front"])))
    assert not wrong, "; ".join(wrong)


def test_axis_ratio_example():
    """A modelview that compresses x by 30, a normal 0.05 long and shininess
    128: the reference (n.H)^128 is 0.997485."""
    scene = scenes.Scene()
    scene.projection = scenes.block([1.0 if k in (0, 5, 10, 15) else 0.0 for k in range(16)], False)
    modelview = [0.0] * 16
    modelview[0] = 0x889 / 65536
    modelview[5] = modelview[10] = modelview[15] = 1.0
    modelview[14] = -2.0
    scene.modelview = scenes.block(modelview, False)
    scene.viewport = [scenes.s1516(v) for v in (100, 100, 100, 100, 0.5, 0.5)]
    scene.lighting = True
    scene.set_light(0, (0, 0, 0), (0, 0, 0), (1, 1, 1), (0xCCCD / 65536, 0x3333 / 65536, 0x90E5 / 65536, 0),
                    spot_direction=(0, 0, 0))
    scene.set_material((0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 1), (1, 1, 1, 1), 128)
    machine = scenes.Machine(scene, SPACE)
    machine.configure()
    position = [-0x332 / 65536, -0x5D7C / 65536, 0x3789 / 65536, 1]
    normal = [0x38 / 65536, 0x1AE / 65536, 0xCB0 / 65536]
    errors, got, ref = scenes.compare(machine, scene, position, normal, [0, 0, 0, 0])
    assert abs(ref["front"][0] - 0.997485) < 1e-5, ref["front"]
    assert errors["front"] <= COLOUR_TOL, "front colour %s, reference %s" % (fmt(got["front"]), fmt(ref["front"]))


def test_unit_normals_shininess10():
    hold(200, ["directional", "positional"], lengths=(1.0,), backs=True, two_sided=True, shininess=10.0)


def directed_scene(rows):
    """A normalized modelview of the given rows, 5 units in front of the camera."""
    scene = scenes.Scene()
    scene.modelview = scenes.block(scenes.affine(rows, (0, 0, -5)), True)
    scene.projection = scenes.block(scenes.frustum(-0.5, 0.5, -0.4, 0.4, 1, 50), True)
    scene.viewport = [scenes.s1516(v) for v in (320, 320, 240, 240, 0.5, 0.5)]
    scene.lighting = True
    return scene


def held_vertex(scene, position, normal):
    machine = scenes.Machine(scene, SPACE)
    machine.configure()
    errors, got, ref = scenes.compare(machine, scene, position, normal, [0, 0, 0, 0])
    assert errors["front"] <= COLOUR_TOL, "front colour %s, reference %s" % (fmt(got["front"]), fmt(ref["front"]))


ROTATION = [[2 / 3, -1 / 3, 2 / 3], [2 / 3, 2 / 3, -1 / 3], [-1 / 3, 2 / 3, 2 / 3]]


def test_strong_attenuation():
    """A positional light with a constant attenuation of 0.01 gives a light
    factor of 100, whose product with the eye normal's n.L must not saturate."""
    for length, k0, diffuse, position, normal in (
            (1, 0.01, 0.005, [0.2173, -0.2455, 0.1919, 1], [-0.3722, 0.6951, 0.6151]),
            (3, 0.04, 0.02, [0.133, 0.0884, 0.1589, 1], [-1.1373, 2.0661, 1.8541])):
        scene = directed_scene([[x * 1.1231105951023923 for x in row] for row in ROTATION])
        scene.set_light(0, (0, 0, 0), (diffuse,) * 3, (0, 0, 0), [0, 0, 0, 1], attenuation=(k0, 0, 0))
        scene.set_material((0, 0, 0, 1), (0, 0, 0, 1), (1, 1, 1, 1), (1, 1, 1, 1), 0.0)
        held_vertex(scene, position, normal)


def test_white_highlight():
    """Light and material specular of 1 at shininess 128, where the half
    vector's own rounding shows."""
    rows = [[0.6501140527284951, 0.33668888062123914, 0.681169814444936],
            [-0.5320469055781895, 0.84173037614987, 0.09173910906081245],
            [-0.5424737861957983, -0.4220551759339239, 0.7263550232205873]]
    scene = directed_scene([[x * 1.241858 for x in row] for row in rows])
    scene.set_light(0, (0, 0, 0), (0, 0, 0), (1, 1, 1), [0.48886224601498923, 0.4656288057259564, 0.7377015112492314, 0])
    scene.set_material((0, 0, 0, 1), (0, 0, 0, 1), (0, 0, 0, 1), (1, 1, 1, 1), 128.0)
    held_vertex(scene, [-0.09623537606534623, 0.3655395694510044, 0.7486884549912746, 1.0],
                [-0.02634257704761765, -0.004999272857368355, 0.04858845862192633])
