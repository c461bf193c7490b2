"""Solver in float21: amplitude LDL^H solve, projected curvature, gradient and angle step.

Operation order (every operation rounds once; sums run left to right in ascending p):

Amplitude solve, i = 0..K-1 ascending
    Dg[i] = G[i][i].re;  for p < i: Dg[i] = sub(Dg[i], mul(Dg[p], norm(L[i][p])))
    flag when Dg[i] <= mul2k(G[i][i].re, -8)
    Dinv[i] = recip(Dg[i])
    for r in i+1..K-1: t = conj(G[i][r]); for p < i: t = csub(t, cscale(Dg[p], cmul(L[r][p], conj(L[i][p]))))
                       L[r][i] = cscale(Dinv[i], t)
    y[i] = bx[i];  for p < i: y[i] = csub(y[i], cmul(L[i][p], y[p]))
    z[i] = cscale(Dinv[i], y[i])
    s[i], i descending: s[i] = z[i]; for p > i ascending: s[i] = csub(s[i], cmul(conj(L[p][i]), s[p]))

Curvature and gradient
    W[i][j] = conj(E[j][i]);  for p < i: W[i][j] = csub(W[i][j], cmul(L[i][p], W[p][j]))
    M[j][k], j <= k = sum over i ascending of cmul(conj(W[i][j]), cscale(Dinv[i], W[i][k]))
    H[j][k] = re(cmul(cmul(conj(s[j]), s[k]), csub(F[j][k], M[j][k])))
    q[k] = dx[k];  for j ascending: q[k] = csub(q[k], cmul(E[k][j], s[j]))
    g[k] = re(cmul(conj(s[k]), q[k]))

Step
    K = 1: flag when H00 <= 0;  du0 = mul(g0, recip(H00))
    K = 2: det = sub(mul(H00, H11), mul(H01, H01));  flag when det <= 0;  inv = recip(det)
           du0 = mul(sub(mul(H11, g0), mul(H01, g1)), inv);  du1 = mul(sub(mul(H00, g1), mul(H01, g0)), inv)
    K = 3: C00 = sub(mul(H11, H22), mul(H12, H12))   C01 = sub(mul(H02, H12), mul(H01, H22))
           C02 = sub(mul(H01, H12), mul(H02, H11))   C11 = sub(mul(H00, H22), mul(H02, H02))
           C12 = sub(mul(H01, H02), mul(H00, H12))   C22 = sub(mul(H00, H11), mul(H01, H01))
           det = add(add(mul(H00, C00), mul(H01, C01)), mul(H02, C02));  flag when det <= 0;  inv = recip(det)
           du_k = mul(add(add(mul(Ck0, g0), mul(Ck1, g1)), mul(Ck2, g2)), inv), Ckj = Cjk
"""

from . import float21 as f
from .float21 import add, cmul, conj, cscale, csub, mul, norm, recip, sub


class AmplitudeSolve:
    def __init__(self, order, flagged, amplitudes, lower, pivots, inverse_pivots):
        self.order = order
        self.flagged = flagged
        self.amplitudes = amplitudes
        self.lower = lower
        self.pivots = pivots
        self.inverse_pivots = inverse_pivots


def solve_amplitudes(order, bx, gram):
    # bx[k] = a_k^H x, gram[(j, k)] = a_j^H a_k for j <= k, complex float21 pairs
    lower = {}
    pivots = [f.ZERO] * order
    inverse_pivots = [f.ZERO] * order
    forward = [f.CZERO] * order
    scaled = [f.CZERO] * order
    flagged = False

    for i in range(order):
        pivot = gram[(i, i)][0]
        for p in range(i):
            pivot = sub(pivot, mul(pivots[p], norm(lower[(i, p)])))
        if f.le(pivot, f.mul2k(gram[(i, i)][0], -8)):
            flagged = True
        pivots[i] = pivot
        inverse_pivots[i] = recip(pivot)
        for r in range(i + 1, order):
            term = conj(gram[(i, r)])
            for p in range(i):
                term = csub(term, cscale(pivots[p], cmul(lower[(r, p)], conj(lower[(i, p)]))))
            lower[(r, i)] = cscale(inverse_pivots[i], term)
        value = bx[i]
        for p in range(i):
            value = csub(value, cmul(lower[(i, p)], forward[p]))
        forward[i] = value
        scaled[i] = cscale(inverse_pivots[i], value)

    amplitudes = [f.CZERO] * order
    for i in reversed(range(order)):
        value = scaled[i]
        for p in range(i + 1, order):
            value = csub(value, cmul(conj(lower[(p, i)]), amplitudes[p]))
        amplitudes[i] = value

    return AmplitudeSolve(order, flagged, amplitudes, lower, pivots, inverse_pivots)


def curvature_gradient(solve, da, dx, dd):
    # da[(j, k)] = d_j^H a_k for all j, k; dx[k] = d_k^H x; dd[(j, k)] = d_j^H d_k for j <= k
    order = solve.order
    s = solve.amplitudes
    lower = solve.lower

    whitened = {}
    for i in range(order):
        for j in range(order):
            value = conj(da[(j, i)])
            for p in range(i):
                value = csub(value, cmul(lower[(i, p)], whitened[(p, j)]))
            whitened[(i, j)] = value

    curvature = {}
    for j in range(order):
        for k in range(j, order):
            projection = None
            for i in range(order):
                term = cmul(conj(whitened[(i, j)]), cscale(solve.inverse_pivots[i], whitened[(i, k)]))
                projection = term if projection is None else f.cadd(projection, term)
            coupling = csub(dd[(j, k)], projection)
            curvature[(j, k)] = cmul(cmul(conj(s[j]), s[k]), coupling)[0]
            curvature[(k, j)] = curvature[(j, k)]

    gradient = []
    for k in range(order):
        value = dx[k]
        for j in range(order):
            value = csub(value, cmul(da[(k, j)], s[j]))
        gradient.append(cmul(conj(s[k]), value)[0])
    return curvature, gradient


def positive(value):
    return f.compare(value, f.ZERO) > 0


def angle_step(order, h, g):
    # Returns (flagged, [du_k])
    if order == 1:
        if not positive(h[(0, 0)]):
            return True, [f.ZERO]
        return False, [mul(g[0], recip(h[(0, 0)]))]

    if order == 2:
        det = sub(mul(h[(0, 0)], h[(1, 1)]), mul(h[(0, 1)], h[(0, 1)]))
        if not positive(det):
            return True, [f.ZERO, f.ZERO]
        inverse = recip(det)
        du0 = mul(sub(mul(h[(1, 1)], g[0]), mul(h[(0, 1)], g[1])), inverse)
        du1 = mul(sub(mul(h[(0, 0)], g[1]), mul(h[(0, 1)], g[0])), inverse)
        return False, [du0, du1]

    cof = {}
    cof[(0, 0)] = sub(mul(h[(1, 1)], h[(2, 2)]), mul(h[(1, 2)], h[(1, 2)]))
    cof[(0, 1)] = sub(mul(h[(0, 2)], h[(1, 2)]), mul(h[(0, 1)], h[(2, 2)]))
    cof[(0, 2)] = sub(mul(h[(0, 1)], h[(1, 2)]), mul(h[(0, 2)], h[(1, 1)]))
    cof[(1, 1)] = sub(mul(h[(0, 0)], h[(2, 2)]), mul(h[(0, 2)], h[(0, 2)]))
    cof[(1, 2)] = sub(mul(h[(0, 1)], h[(0, 2)]), mul(h[(0, 0)], h[(1, 2)]))
    cof[(2, 2)] = sub(mul(h[(0, 0)], h[(1, 1)]), mul(h[(0, 1)], h[(0, 1)]))
    for j, k in ((0, 1), (0, 2), (1, 2)):
        cof[(k, j)] = cof[(j, k)]
    det = add(add(mul(h[(0, 0)], cof[(0, 0)]), mul(h[(0, 1)], cof[(0, 1)])), mul(h[(0, 2)], cof[(0, 2)]))
    if not positive(det):
        return True, [f.ZERO] * 3
    inverse = recip(det)
    steps = []
    for k in range(3):
        total = add(add(mul(cof[(k, 0)], g[0]), mul(cof[(k, 1)], g[1])), mul(cof[(k, 2)], g[2]))
        steps.append(mul(total, inverse))
    return False, steps
