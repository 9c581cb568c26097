"""Two-track vertex fit as a dataflow list of tile operations.

The linearized problem is linear in (vx, vy), so each Gauss-Newton iteration
solves for the absolute vx, vy and a z step. The third unknown is the negated
z step, so every normal matrix term is a plain weighted sum. Only the last iteration needs the x and y
rows of the solution, and results nobody reads are pruned from the list.
"""

from collections import namedtuple

import fp32

# operand addresses
TRACK_A = 64
TRACK_B = 76
ZERO = 88
ONE = 89
TWO = 90
HALF = 91
VTX_CHI2_CUT = 92
MIN_R2_CUT = 93

# track words
W_X, W_Y, W_TX, W_TY, W_Z = 0, 1, 2, 3, 4
W_CXX, W_CXTX, W_CTXTX, W_CYY, W_CYTY, W_CTYTY, W_IPCHI2 = 5, 6, 7, 8, 9, 10, 11

ITERATIONS = 4

# operation kinds (vtx_pkg::op_t)
NOP, FMA, RCP, CMPLE, OUT, END = 0, 1, 2, 3, 4, 5
KIND_NAMES = {NOP: "nop", FMA: "fma", RCP: "rcp", CMPLE: "cmple", OUT: "out", END: "end"}

# dst is a value name (FMA, RCP), the result word select (OUT) or None;
# a, b, c are value names, operand addresses (int) or None
Op = namedtuple("Op", "kind dst a b c neg_prod neg_addend")

FitResult = namedtuple("FitResult", "x y z chi2 passed")


class Builder:
    def __init__(self):
        self.ops = []
        self.count = 0

    def new(self, stem):
        self.count += 1
        return "%s_%d" % (stem, self.count)

    def fma(self, stem, a, b, c, neg_prod=False, neg_addend=False):
        name = self.new(stem)
        self.ops.append(Op(FMA, name, a, b, c, neg_prod, neg_addend))
        return name

    def mul(self, stem, a, b, negate=False):
        return self.fma(stem, a, b, ZERO, neg_prod=negate)

    def add(self, stem, a, b):
        return self.fma(stem, a, ONE, b)

    def sub(self, stem, a, b):
        return self.fma(stem, a, ONE, b, neg_addend=True)

    def reciprocal(self, stem, a):
        # seed, then two Newton steps y += y (1 - a y)
        y = self.new(stem + "_seed")
        self.ops.append(Op(RCP, y, a, ZERO, ZERO, False, False))
        for _ in range(2):
            e = self.fma(stem + "_err", a, y, ONE, neg_prod=True)
            y = self.fma(stem, y, e, y)
        return y

    def compare(self, a, b):
        self.ops.append(Op(CMPLE, None, a, b, ZERO, False, False))

    def output(self, select, a, b=ZERO, c=ZERO):
        self.ops.append(Op(OUT, select, a, b, c, False, False))

    def end(self):
        self.ops.append(Op(END, None, ZERO, ZERO, ZERO, False, False))


def track_word(track, word):
    return (TRACK_A if track == 0 else TRACK_B) + word


def propagate(p, vz, track, sfx):
    """Track position and weights at vz."""
    x = lambda w: track_word(track, w)
    dz = p.sub("dz" + sfx, vz, x(W_Z))
    px = p.fma("px" + sfx, x(W_TX), dz, x(W_X))
    py = p.fma("py" + sfx, x(W_TY), dz, x(W_Y))
    tx = p.fma("sxt" + sfx, dz, x(W_CTXTX), p.two_cxtx[track])
    sxx = p.fma("sxx" + sfx, dz, tx, x(W_CXX))
    ty = p.fma("syt" + sfx, dz, x(W_CTYTY), p.two_cyty[track])
    syy = p.fma("syy" + sfx, dz, ty, x(W_CYY))
    wx = p.reciprocal("wx" + sfx, sxx)
    wy = p.reciprocal("wy" + sfx, syy)
    return px, py, wx, wy


def build_dataflow(iterations=ITERATIONS):
    p = Builder()
    a = lambda w: track_word(0, w)
    b = lambda w: track_word(1, w)

    # per-track constants
    p.two_cxtx = [p.mul("two_cxtx", TWO, track_word(t, W_CXTX)) for t in (0, 1)]
    p.two_cyty = [p.mul("two_cyty", TWO, track_word(t, W_CYTY)) for t in (0, 1)]
    tx2 = [p.mul("tx2", track_word(t, W_TX), track_word(t, W_TX)) for t in (0, 1)]
    ty2 = [p.mul("ty2", track_word(t, W_TY), track_word(t, W_TY)) for t in (0, 1)]

    # seed from the closest approach in z
    dz_ab = p.sub("seed_dz", a(W_Z), b(W_Z))
    dx_ab = p.sub("seed_dx", a(W_X), b(W_X))
    dy_ab = p.sub("seed_dy", a(W_Y), b(W_Y))
    dx0 = p.fma("seed_dx0", b(W_TX), dz_ab, dx_ab, neg_prod=True)
    dy0 = p.fma("seed_dy0", b(W_TY), dz_ab, dy_ab, neg_prod=True)
    dtx = p.sub("seed_dtx", a(W_TX), b(W_TX))
    dty = p.sub("seed_dty", a(W_TY), b(W_TY))
    den = p.fma("seed_den", dtx, dtx, p.mul("seed_dty2", dty, dty))
    num = p.fma("seed_num", dx0, dtx, p.mul("seed_dyt", dy0, dty))
    vz = p.fma("vz", num, p.reciprocal("seed_rden", den), a(W_Z), neg_prod=True)

    vx = vy = None
    for it in range(iterations):
        last = it == iterations - 1
        sfx = "_i%d" % it
        pxa, pya, wxa, wya = propagate(p, vz, 0, "a" + sfx)
        pxb, pyb, wxb, wyb = propagate(p, vz, 1, "b" + sfx)

        # normal matrix [[A, 0, C], [0, B, D], [C, D, E]] and gradient (Px, Py, Q)
        wtxa = p.mul("wtxa" + sfx, wxa, a(W_TX))
        wtxb = p.mul("wtxb" + sfx, wxb, b(W_TX))
        wtya = p.mul("wtya" + sfx, wya, a(W_TY))
        wtyb = p.mul("wtyb" + sfx, wyb, b(W_TY))
        na = p.add("na" + sfx, wxa, wxb)
        nb = p.add("nb" + sfx, wya, wyb)
        nc = p.add("nc" + sfx, wtxa, wtxb)
        nd = p.add("nd" + sfx, wtya, wtyb)
        ex = p.fma("nex" + sfx, wxb, tx2[1], p.mul("nexa" + sfx, wxa, tx2[0]))
        ey = p.fma("ney" + sfx, wyb, ty2[1], p.mul("neya" + sfx, wya, ty2[0]))
        ne = p.add("ne" + sfx, ex, ey)
        gx = p.fma("gx" + sfx, wxb, pxb, p.mul("gxa" + sfx, wxa, pxa))
        gy = p.fma("gy" + sfx, wyb, pyb, p.mul("gya" + sfx, wya, pya))
        qx = p.fma("qx" + sfx, wtxb, pxb, p.mul("qxa" + sfx, wtxa, pxa))
        qy = p.fma("qy" + sfx, wtyb, pyb, p.mul("qya" + sfx, wtya, pya))
        gq = p.add("gq" + sfx, qx, qy)

        # cofactors of the z column and the determinant
        c13 = p.mul("c13" + sfx, nb, nc, negate=True)
        c23 = p.mul("c23" + sfx, na, nd, negate=True)
        c33 = p.mul("c33" + sfx, na, nb)
        det = p.fma("det" + sfx, ne, c33,
                    p.fma("detcd" + sfx, nd, c23, p.mul("detc" + sfx, nc, c13)))
        rdet = p.reciprocal("rdet" + sfx, det)

        # z step
        step = p.fma("stepz" + sfx, c33, gq,
                     p.fma("stepzy" + sfx, c23, gy, p.mul("stepzx" + sfx, c13, gx)))
        new_vz = p.fma("vz" + sfx, step, rdet, vz, neg_prod=True)

        if last:
            # remaining cofactors and the transverse position
            c11 = p.fma("c11" + sfx, nd, nd, p.mul("c11be" + sfx, nb, ne), neg_prod=True)
            c22 = p.fma("c22" + sfx, nc, nc, p.mul("c22ae" + sfx, na, ne), neg_prod=True)
            c12 = p.mul("c12" + sfx, nc, nd)
            numx = p.fma("numx" + sfx, c13, gq,
                         p.fma("numxy" + sfx, c12, gy, p.mul("numxx" + sfx, c11, gx)))
            numy = p.fma("numy" + sfx, c23, gq,
                         p.fma("numyy" + sfx, c22, gy, p.mul("numyx" + sfx, c12, gx)))
            vx = p.mul("vx", numx, rdet)
            vy = p.mul("vy", numy, rdet)
        vz = new_vz

    # chi2 at the vertex
    terms = []
    for track, t in ((0, "a"), (1, "b")):
        px, py, wx, wy = propagate(p, vz, track, t + "_f")
        rx = p.sub("rx" + t, px, vx)
        ry = p.sub("ry" + t, py, vy)
        terms.append((wx, p.mul("rx2" + t, rx, rx)))
        terms.append((wy, p.mul("ry2" + t, ry, ry)))
    chi2x = p.fma("chi2x", terms[2][0], terms[2][1], p.mul("chi2xa", terms[0][0], terms[0][1]))
    chi2y = p.fma("chi2y", terms[3][0], terms[3][1], p.mul("chi2ya", terms[1][0], terms[1][1]))
    chi2 = p.add("chi2", chi2x, chi2y)
    r2 = p.fma("r2", vx, vx, p.mul("r2y", vy, vy))

    # cuts and results
    p.compare(chi2, VTX_CHI2_CUT)
    p.compare(MIN_R2_CUT, r2)
    p.output(0, vx, vy, vz)
    p.output(1, chi2)
    p.end()
    return prune(p.ops)


def sources(op):
    return [s for s in (op.a, op.b, op.c) if isinstance(s, str)]


def prune(ops):
    """Drop operations whose results are never read."""
    needed = set()
    kept = []
    for op in reversed(ops):
        if op.kind in (FMA, RCP) and op.dst not in needed:
            continue
        needed.update(sources(op))
        kept.append(op)
    kept.reverse()
    return kept


def constants(vtx_chi2_cut, min_r2_cut):
    """Fixed operands 88 to 127."""
    table = [0] * 40
    table[ONE - ZERO] = fp32.ONE
    table[TWO - ZERO] = fp32.TWO
    table[HALF - ZERO] = fp32.HALF
    table[VTX_CHI2_CUT - ZERO] = vtx_chi2_cut
    table[MIN_R2_CUT - ZERO] = min_r2_cut
    return table


def execute_op(op, read):
    """Value of an FMA or RCP operation given an operand reader."""
    if op.kind == FMA:
        return fp32.fma(read(op.a), read(op.b), read(op.c), op.neg_prod, op.neg_addend)
    if op.kind == RCP:
        return fp32.rcp_seed(read(op.a))
    raise ValueError(op)


def execute(ops, track_a, track_b, vtx_chi2_cut, min_r2_cut):
    """Run the dataflow list; returns FitResult of 32-bit encodings."""
    fixed = list(track_a) + list(track_b) + constants(vtx_chi2_cut, min_r2_cut)
    values = {}

    def read(src):
        if isinstance(src, str):
            return values[src]
        return fixed[src - TRACK_A]

    passed = True
    words = {}
    for op in ops:
        if op.kind in (FMA, RCP):
            values[op.dst] = execute_op(op, read)
        elif op.kind == CMPLE:
            passed = passed and fp32.cmple(read(op.a), read(op.b))
        elif op.kind == OUT:
            if op.dst == 0:
                words["x"], words["y"], words["z"] = read(op.a), read(op.b), read(op.c)
            else:
                words["chi2"] = read(op.a)
        elif op.kind == END:
            break
    return FitResult(words["x"], words["y"], words["z"], words["chi2"], passed)


def critical_path(ops):
    """Longest chain of dependent operations, END included, as a list of indices."""
    producer = {}
    depth = []
    back = []
    outputs = []
    for i, op in enumerate(ops):
        preds = [producer[s] for s in sources(op)]
        if op.kind == END:
            preds = list(outputs)
        best = max(preds, key=lambda j: depth[j], default=None)
        depth.append(1 + (depth[best] if best is not None else 0))
        back.append(best)
        if op.kind in (FMA, RCP):
            producer[op.dst] = i
        if op.kind in (CMPLE, OUT):
            outputs.append(i)
    i = max(range(len(ops)), key=lambda k: depth[k])
    chain = []
    while i is not None:
        chain.append(i)
        i = back[i]
    return chain[::-1]


if __name__ == "__main__":
    ops = build_dataflow()
    kinds = {}
    for op in ops:
        kinds[KIND_NAMES[op.kind]] = kinds.get(KIND_NAMES[op.kind], 0) + 1
    print("operations %d %s" % (len(ops), kinds))
    print("dependent chain %d operations" % len(critical_path(ops)))
