"""OpenGL ES 1.0 transform and lighting in double precision.

The inputs are the values that the packets carry, already converted to floats:
matrices column-major (element k at row k % 4, column k // 4), lights and
material as in the LIGHT and MATERIAL packets, the viewport as (sx, ox, sy, oy,
sz, oz). Lighting follows the engine's interface: no local viewer, no colour
material, the eye normal is always normalized, spot and attenuation apply to
positional lights only, and the specular term of a light is zero unless the
normal faces it (n.VP > 0). Each light's ambient term is attenuated and spotted
as in OpenGL.
"""

import math


def mat_vec(matrix, vector):
    size = len(vector)
    return [sum(matrix[4 * c + r] * vector[c] for c in range(size)) for r in range(4)]


def upper_inverse_transpose(matrix):
    """Inverse transpose of the upper 3x3 of a column-major 4x4, as rows."""
    a = [[matrix[4 * c + r] for c in range(3)] for r in range(3)]
    cof = [[0.0] * 3 for _ in range(3)]
    for r in range(3):
        for c in range(3):
            r1, r2 = (r + 1) % 3, (r + 2) % 3
            c1, c2 = (c + 1) % 3, (c + 2) % 3
            cof[r][c] = a[r1][c1] * a[r2][c2] - a[r1][c2] * a[r2][c1]
    det = sum(a[0][c] * cof[0][c] for c in range(3))
    return [[cof[r][c] / det for c in range(3)] for r in range(3)]


def dot(u, v):
    return sum(x * y for x, y in zip(u, v))


def normalize(v):
    length = math.sqrt(dot(v, v))
    return [x / length for x in v] if length > 0 else [0.0] * len(v)


def clamp01(value):
    return min(1.0, max(0.0, value))


def clip_code(clip):
    x, y, z, w = clip
    code = 0
    for bit, (value, sign) in enumerate(((x, -1), (x, 1), (y, -1), (y, 1), (z, -1), (z, 1))):
        if (sign < 0 and value < -w) or (sign > 0 and value > w):
            code |= 1 << bit
    return code


def light_colour(state, normal, eye):
    """Lit RGB for one side of the surface (normal already unit)."""
    material = state["material"]
    shininess = material["shininess"]
    colour = [material["emission"][k] + material["ambient"][k] * state["scene_ambient"][k] for k in range(3)]
    for light in state["lights"]:
        if light is None:
            continue
        px, py, pz, pw = light["position"]
        if pw == 0:
            vp = normalize([px, py, pz])
            factor = 1.0
        else:
            to_light = [px / pw - eye[0], py / pw - eye[1], pz / pw - eye[2]]
            distance = math.sqrt(dot(to_light, to_light))
            vp = normalize(to_light)
            k0, k1, k2 = light["attenuation"]
            factor = 1.0 / (k0 + k1 * distance + k2 * distance * distance)
            cutoff = light["spot_cutoff_cos"]
            if cutoff > -1.0:
                spot_dot = -dot(vp, light["spot_direction"])
                if spot_dot >= cutoff:
                    factor *= max(spot_dot, 0.0) ** light["spot_exponent"]
                else:
                    factor = 0.0
        n_dot_vp = dot(normal, vp)
        diffuse = max(0.0, n_dot_vp)
        specular = 0.0
        if n_dot_vp > 0:
            half = normalize([vp[0], vp[1], vp[2] + 1.0])
            specular = max(0.0, dot(normal, half)) ** shininess
        for k in range(3):
            colour[k] += factor * (
                material["ambient"][k] * light["ambient"][k]
                + diffuse * material["diffuse"][k] * light["diffuse"][k]
                + specular * material["specular"][k] * light["specular"][k]
            )
    return [clamp01(value) for value in colour]


def vertex(state, v):
    """Clip coordinates, clip code, window coordinates and colours of one vertex.

    state: modelview, projection (16 floats each), viewport, lighting,
    two_sided, lights (list of dicts or None), material, scene_ambient.
    v: position (4), normal (3), colour (4).
    """
    eye = mat_vec(state["modelview"], v["position"])
    clip = mat_vec(state["projection"], eye)
    sx, ox, sy, oy, sz, oz = state["viewport"]
    w = clip[3]
    window = None
    if w != 0:
        window = [sx * clip[0] / w + ox, sy * clip[1] / w + oy, sz * clip[2] / w + oz]
    result = {"clip": clip, "clip_code": clip_code(clip), "window": window, "back": None}
    if not state["lighting"]:
        result["front"] = [clamp01(value) for value in v["colour"]]
        return result
    inverse = upper_inverse_transpose(state["modelview"])
    normal = normalize([dot(inverse[r], v["normal"]) for r in range(3)])
    alpha = clamp01(state["material"]["diffuse"][3])
    eye3 = [value / eye[3] for value in eye[:3]] if eye[3] else eye[:3]
    result["front"] = light_colour(state, normal, eye3) + [alpha]
    if state["two_sided"]:
        result["back"] = light_colour(state, [-x for x in normal], eye3) + [alpha]
    return result
