"""Synthetic tracks for the bench cases.

Lengths are in millimetres. A displaced vertex lies 0.5 to 5 mm off the beam
line and 2 to 20 mm downstream of the event's primary vertex (0, 0, zpv).
ipchi2 is the chi2 of the track's transverse distance from the beam line at
zpv.
"""

import math

import fp32


class Event:
    def __init__(self, rng):
        self.rng = rng
        self.vz = rng.uniform(-48.0, 48.0)
        self.zpv = self.vz - rng.uniform(2.0, 20.0)

    def displaced_vertex(self):
        radius = self.rng.uniform(0.5, 5.0)
        phi = self.rng.uniform(0.0, 2.0 * math.pi)
        vz = max(-50.0, min(50.0, self.zpv + self.rng.uniform(2.0, 20.0)))
        return (radius * math.cos(phi), radius * math.sin(phi), vz)

    def primary_vertex(self):
        return (0.0, 0.0, self.zpv)

    def track(self, origin):
        return make_track(self.rng, origin, self.zpv)


def make_track(rng, origin, zpv, slope=0.5):
    ox, oy, oz = origin
    words = [0.0] * 12
    tx = rng.uniform(-slope, slope)
    ty = rng.uniform(-slope, slope)
    zref = oz + rng.uniform(2.0, 30.0)

    # covariance of (x, tx) and (y, ty) at zref
    cov = []
    for _ in range(2):
        sp = rng.uniform(0.010, 0.050)
        ss = math.exp(rng.uniform(math.log(1e-4), math.log(1e-3)))
        rho = rng.uniform(-0.8, 0.8)
        cov.append((sp * sp, rho * sp * ss, ss * ss, sp, ss, rho))

    # smear by the covariance
    state = []
    for (cpp, cps, css, sp, ss, rho), pos0, t in ((cov[0], ox, tx), (cov[1], oy, ty)):
        n1 = rng.gauss(0.0, 1.0)
        n2 = rng.gauss(0.0, 1.0)
        pos = pos0 + t * (zref - oz) + sp * n1
        slope_meas = t + ss * (rho * n1 + math.sqrt(1.0 - rho * rho) * n2)
        state.append((pos, slope_meas))

    words[0], words[2] = state[0]
    words[1], words[3] = state[1]
    words[4] = zref
    words[5], words[6], words[7] = cov[0][:3]
    words[8], words[9], words[10] = cov[1][:3]
    words[11] = ipchi2(words, zpv)
    return [fp32.from_float(w) for w in words]


def ipchi2(words, zpv):
    dz = zpv - words[4]
    x = words[0] + words[2] * dz
    y = words[1] + words[3] * dz
    sxx = words[5] + 2.0 * dz * words[6] + dz * dz * words[7]
    syy = words[8] + 2.0 * dz * words[9] + dz * dz * words[10]
    return x * x / sxx + y * y / syy


def reference_fit(track_a, track_b, iterations=4):
    """The same fit in double precision with exact reciprocals."""
    ta = [fp32.to_float(w) for w in track_a]
    tb = [fp32.to_float(w) for w in track_b]
    dz_ab = ta[4] - tb[4]
    dx0 = ta[0] - tb[0] - tb[2] * dz_ab
    dy0 = ta[1] - tb[1] - tb[3] * dz_ab
    dtx = ta[2] - tb[2]
    dty = ta[3] - tb[3]
    vz = ta[4] - (dx0 * dtx + dy0 * dty) / (dtx * dtx + dty * dty)

    def state(t, vz):
        dz = vz - t[4]
        sxx = t[5] + 2 * dz * t[6] + dz * dz * t[7]
        syy = t[8] + 2 * dz * t[9] + dz * dz * t[10]
        return t[0] + t[2] * dz, t[1] + t[3] * dz, 1 / sxx, 1 / syy

    vx = vy = 0.0
    for _ in range(iterations):
        sa = state(ta, vz)
        sb = state(tb, vz)
        na = sa[2] + sb[2]
        nb = sa[3] + sb[3]
        nc = sa[2] * ta[2] + sb[2] * tb[2]
        nd = sa[3] * ta[3] + sb[3] * tb[3]
        ne = sa[2] * ta[2] ** 2 + sb[2] * tb[2] ** 2 + sa[3] * ta[3] ** 2 + sb[3] * tb[3] ** 2
        gx = sa[2] * sa[0] + sb[2] * sb[0]
        gy = sa[3] * sa[1] + sb[3] * sb[1]
        gq = (sa[2] * ta[2] * sa[0] + sb[2] * tb[2] * sb[0]
              + sa[3] * ta[3] * sa[1] + sb[3] * tb[3] * sb[1])
        c11 = nb * ne - nd * nd
        c22 = na * ne - nc * nc
        c33 = na * nb
        c12 = nc * nd
        c13 = -nb * nc
        c23 = -na * nd
        det = nc * c13 + nd * c23 + ne * c33
        vx = (c11 * gx + c12 * gy + c13 * gq) / det
        vy = (c12 * gx + c22 * gy + c23 * gq) / det
        vz = vz - (c13 * gx + c23 * gy + c33 * gq) / det

    chi2 = 0.0
    for t in (ta, tb):
        px, py, wx, wy = state(t, vz)
        chi2 += wx * (px - vx) ** 2 + wy * (py - vy) ** 2
    return vx, vy, vz, chi2
