========================================
Angle-of-arrival estimator specification
========================================

The estimator (top module ``aoa_estimator``) sits in the imaging-radar SoC between
the range-Doppler detector and the point-cloud tracker. For each detection it
receives one snapshot of the 192-channel virtual array with up to three coarse
angle bins from the upstream angle FFT. It fits one, two and three targets to the
snapshot by Gauss-Newton refinement and sends the angles, amplitudes, residuals
and iteration counts of the order that a residual-ratio test accepts. The block
is built in ASAP7 for 1.2 GHz at the slow corner and holds 36 SRAMs. The
steering lane is hardened once as a level of its own and placed six times.

Six steering lanes do the heavy work. Each lane owns 32 channels, forms the
calibrated steering element and its derivative for one target per channel cycle,
and accumulates one inner product per pass in fixed point. A reduction adds the
six lane sums and converts them to a 21-bit float. The solver turns a full set of
products into amplitudes and an angle step, and the angle update broadcasts the
new angles back to the lanes. A sequencer keeps two detections in flight so that
the lanes stay busy while one detection waits for its solve.

The port-level behaviour (packets, registers, ordering and resets as seen from
outside) is given in the interface specification. This document covers what is
inside.


Fitting a detection
===================

Signal model
------------

We model the snapshot as ``x = A(θ) s + noise``. Column k of A is the calibrated
steering vector of target k, with element n (0 to 191)

    a_n(θ) = g_n(θ) · exp(jφ_n),   φ_n = π (n − 95.5) sin θ

The gain g is interpolated linearly between two calibration grid angles, on 32
intervals of 3.75° over ±60°. We keep angles in grid units,
``u = (θ + 60°) / 3.75°``, so that the interval index i is the integer part of u
and the interpolation weight f is its fraction::

    g = g0 + f · (g1 − g0)      (g0, g1 at the grid angles i and i + 1)

The derivative of the element with respect to u is

    d_n = ((g1 − g0) + jκ_n g) · exp(jφ_n),   κ_n = (π²/96) (2n − 191) cos θ

where π²/96 is π times the grid step of π/48 rad, halved because the array index
enters as 2n − 191.

Products
--------

One iteration at order K needs all the inner products that the amplitude solve and
the angle step use, evaluated at the current angles.

=====================  ===================  ========
product                count at order K     at K = 3
=====================  ===================  ========
a_k^H x, d_k^H x       2K                   6
a_j^H a_k, j ≤ k       K(K + 1)/2           6
d_j^H a_k, all j, k    K²                   9
d_j^H d_k, j ≤ k       K(K + 1)/2           6
=====================  ===================  ========

That is 2K² + 3K products, or 5, 14 and 27 for orders 1 to 3. A lane computes one
product per channel pass, so each product costs one pass of 32 cycles.

Amplitude solve
---------------

The amplitudes are the solution of ``G s = b`` with ``G = A^H A`` and
``b = A^H x``. We factor
the K×K Hermitian matrix G as ``L Δ L^H``, with L unit lower triangular and Δ
real diagonal, which needs one reciprocal per pivot and no square root. Forward
substitution, scaling by the reciprocal pivots and back substitution then give s.

A pivot is rejected when ``δ_i ≤ G_ii / 256``. This happens when two steering
vectors are nearly parallel (two targets on the same angle, or a start angle
repeated), and then the amplitudes have no meaning. The order is flagged, ends at
once and cannot be kept.

Angle step
----------

Because the amplitudes are solved again in each iteration, the residual is a
function of the angles alone. Its Gauss-Newton curvature uses only the part of
each derivative that the steering vectors cannot explain. With D the matrix of
derivative columns d_k,

    C = D^H D − D^H A (A^H A)^-1 A^H D

    H_jk = Re(s_j* s_k C_jk)

    g_k = Re(s_k* d_k^H r),   r = x − A s

The gradient comes from the products as ``d_k^H x − Σ_j s_j d_k^H a_j``. The
correction term reuses the factor of G, so all of it comes from products
that the lanes already deliver. The step is ``Δu = H^-1 g``, solved by cofactors
for K = 3 and directly for K = 1 and 2. A curvature that is not positive
(``H_00 ≤ 0`` at K = 1, a determinant ``≤ 0`` otherwise) flags the order in the
same way as a small pivot.

The projection matters for close targets. Take two equal targets one coarse bin
apart (1/128 in sin θ), 90° apart in phase at the array centre, with flat gain.
With unit steering vectors and the aperture scaled to 1, each derivative has an
energy of 0.083, but only 0.033 of it lies outside the span of the two steering
vectors. The gradient sees 0.033. A curvature built from the whole derivative
would therefore shorten each step to 40% of the Gauss-Newton step, so 60% of
the angle error would remain after each iteration and 13% after the cap of four.
With the projected curvature the step is the full Gauss-Newton step and the error
falls quadratically near the solution.

Step, clamp and stopping rule
-----------------------------

The step is turned into u units of 2^-11 grid unit, rounded half to even, and
clamped to one grid unit (±2048). The new angle is clamped to the grid,
``0 ≤ u ≤ 65535``. The step is always applied. The order then stops iterating
when every ``|Δu_k|`` is below STEP_TOL or when the number of updates reaches
ITER_CAP (1 to 4).

These are two of the three stopping tests of "Accelerating Gauss-Newton Filters
on FPGAs", section 2.2: the difference between successive estimates against a
threshold, and a maximum number of iterations. We leave out the third, the
residual limit, because the order test below compares residuals between orders
instead. With a tolerance of 0 no order converges early, which gives the worst
case that
the throughput is measured on.

Residual
--------

After the last update an evaluation phase computes a_k^H x and a_j^H a_k once
more at the final angles, and the amplitude solve gives the reported amplitudes.

We do not take the residual as ``||x||² − Re(s^H A^H x)``, because with a 12-bit
fraction that difference cancels at high SNR and can come out negative. The
lanes instead build ``r = x − A s`` in fixed point, one target per pass, in the
spare quarter of the steering store, and a last pass accumulates
``R_K = ||r||²``. The solver sends each amplitude to the lanes with a 14-bit
significand and a shift, and a lane shifts its product back before the
subtraction. This lets a weak target (amplitude near 2^-10) and a strong one
(near 2) share the same path.

Order test
----------

Orders run from 1 up to the number of coarse bins. Order 1 starts from the angle
of bin 0. Order K + 1 starts from the final angles of order K plus the angle of
bin K. If order K was flagged, order K + 1 starts from the angles that order K
started with, plus the angle of bin K, so the angles that a flagged order
reached are not used.

Orders are tested in turn against the order kept so far. A valid order K is kept
when nothing is kept yet, or when ``R_K < ρ · R_kept`` (ρ is ORDER_RATIO).
Testing goes on after an order is rejected or flagged. For example, take three
equal, well separated targets of power P with ρ = 0.4. Then R1 ≈ 2P, R2 ≈ P and
R3 is the noise. Order 2 is rejected (P is not below 0.8P) and order 1 stays
kept, but order 3 is then compared with order 1 and kept, so three targets are
reported. If all orders are flagged, no order is kept and the result says so.

Start angles
------------

The coarse bins are signed 8-bit bins of a 256-point FFT (``sin θ = bin/128``),
uniform in sin θ, while u is uniform in θ. A linear map would start a bin of 64
(30°) at u = 25.24 instead of 24.00, which a one-unit clamp and a cap of 1 cannot
recover. The sequencer therefore looks the start angle up in a 256-entry table,

    u0(b) = clamp(round_half_even((asin(b/128) in degrees + 60) / 3.75 · 2048), 0, 65535)

with ``|b/128| > sin 60°`` giving 0 or 65535. The table is generated by
``model/gen_bin_table.py`` into ``rtl/bin_to_u_rom.sv``.

==========  =======  ======================
bin         u0       angle
==========  =======  ======================
0           32768    0°
64          49152    30°
−64         16384    −30°
110         65124    59.2°
111 to 127  65535    edge of the grid, 60°
−111, −128  0        edge of the grid, −60°
==========  =======  ======================


Number formats
==============

Lane fixed point
----------------

Lane l (0 to 5) owns the channels ``n = 6m + l``, with local channel m from 0 to
31. The lane arithmetic is all integer, and ``>>>`` below is an arithmetic shift
right (floor). ``sat16`` clamps to [−32768, 32767].

==================  ==========================  =======================================
quantity            format                      note
==================  ==========================  =======================================
sample x            16-bit I and Q, integer     scale 1
gain g0, g1         16-bit I and Q, Q1.14       magnitude below 2
interval, fraction  i[4:0], f[10:0]             ``u = {i, f}``, unsigned 5.11
S                   17-bit signed               ``round(sin θ · 2^16)``
C                   16-bit unsigned             ``round(π²/96 · cos θ · 2^16)``, ≤ 6738
phase P             18 bits, turns · 2^18
cos, sin            16-bit signed, Q1.14
element e           16-bit I and Q, Q1.14       saturated
derivative d        16-bit I and Q, Q6.9        saturated
residual r          16-bit I and Q, integer     saturated
lane amplitude      mr, mi 14-bit signed,       amplitude ``(mr + j·mi) · 2^(14 − sh)``
                    sh 6-bit unsigned
accumulator         40-bit signed, I and Q      closes in one cycle
reduction sum       43-bit signed, I and Q      exact sum of six lanes
==================  ==========================  =======================================

Forming target k at channel n, from the calibration word of its interval and the
target parameters:

1. ``D = g1 − g0`` (17 bits) and ``g = g0 + ((f · D) >>> 11)``. The result lies
   between g0 and g1, so it fits 16 bits.
2. ``P = ((2n − 191) · S) mod 2^18``. A lane may instead add ``12 · S`` per local
   channel, because its channels are 6 apart, and gets the same value.
3. ``(c, s) = cossin18(P)`` by a 16-step CORDIC. With ``q = P[17:16]`` and
   ``z = {P[15:0], 2'b00}`` (21-bit signed, units of 2^-20 turn), start from
   ``x = 39797`` (0.60725293500888 · 2^16) and ``y = 0``, 19-bit signed with 16
   fraction bits. For i from 0 to 15, with ``d = +1`` if ``z ≥ 0`` and −1
   otherwise, ``(x, y, z) = (x − d·(y >>> i), y + d·(x >>> i), z − d·AT[i])``
   where ``AT[i] = round(atan(2^-i) / 2π · 2^20)``. The quadrant maps
   ``(cr, sr) = (x, y)`` to (cr, sr), (−sr, cr), (−cr, −sr) or (sr, −cr) for q = 0
   to 3. Then ``c = (cq + 2) >>> 2`` and ``s = (sq + 2) >>> 2``, each passed
   through sat16.
4. ``e.I = sat16((g.I·c − g.Q·s) >>> 14)`` and ``e.Q = sat16((g.I·s + g.Q·c) >>> 14)``.
5. ``rd.I = D.I·c − D.Q·s`` and ``rd.Q = D.I·s + D.Q·c`` (scale 2^28).
6. ``kap = (2n − 191) · C`` (scale 2^16), or ``12 · C`` added per local channel.
7. ``d.I = sat16((4·rd.I − kap·e.Q) >>> 21)`` and ``d.Q = sat16((4·rd.Q + kap·e.I) >>> 21)``.

A product is ``Σ conj(A) · B`` over the lane's 32 channels, with
``re = A.I·B.I + A.Q·B.Q`` and ``im = A.I·B.Q − A.Q·B.I``, accumulated exactly.
The operands and their scales depend on the pass type.

==============  =======================  ========  =========  ================  =========================================
pass            A (conjugated)           B         product    scale (2^-n)      side effect
==============  =======================  ========  =========  ================  =========================================
AX(k)           formed e                 x         a_k^H x    14                steering word k ← {d, e}
AA(j, k), j≤k   steering e of j [#f]_    formed e  a_j^H a_k  28
DA(j, k)        steering d of j [#f]_    formed e  d_j^H a_k  23
DX(k)           formed d                 x         d_k^H x    9
DD(j, k), j≤k   steering d of j [#f]_    formed d  d_j^H d_k  18
RES(k)          none                     none      none                         residual word ← sat16(base − p)
RR              residual word            residual  r^H r      0
==============  =======================  ========  =========  ================  =========================================

.. [#f] The formed value of target k is used when j = k.

In RES(k) the lane forms ``t.I = mr·e.I − mi·e.Q`` and ``t.Q = mr·e.Q + mi·e.I``
and subtracts ``p = t >>> sh`` per component from a base, which is the sample x
for k = 0 and the residual word otherwise. RES passes give no product.

The reduction adds the six 40-bit sums exactly into 43 bits and converts each of
re and im to the float, with value ``sum · 2^-scale``, rounded to nearest even.

Float format
------------

Everything after the reduction is in a 21-bit float until the angle step is
turned back into a u update.

=========  ========  =====================================
bits       field     rule
=========  ========  =====================================
[20]       sign
[19:12]    exponent  bias 127, 0 means zero
[11:0]     fraction  hidden one, 13 significant bits
=========  ========  =====================================

Each operation computes the exact result and rounds it once to 13 significant
bits, nearest even. An exponent above 255 then saturates to the largest
magnitude with the sign (exponent 255, fraction FFF, about 6.8·10^38), an
exponent below 1 flushes to +0, and an exact zero is +0 (``21'h0``). There are no
infinities or NaNs, and exponent 255 is an ordinary exponent. The operations are
add, sub, mul, recip (correctly rounded 1/a, with 1/0 giving the largest positive
value), neg (flips the sign of a nonzero value), compare by value, and
multiplication by 2^k (an exponent adjustment under the same rules). Examples:
1.0 is ``21'h07F000``, 0.5 is ``21'h07E000`` and the smallest positive value
2^-126 is ``21'h001000``.

The precision follows "Accelerating Gauss-Newton Filters on FPGAs", section 3.3.
That study found a knee in accuracy and in iterations to convergence at a
mantissa of 7 to 8 bits, added about 4 bits as an order-of-magnitude margin and
chose 12. It kept the full 8-bit exponent, because a 7-bit exponent overflowed
and the iteration diverged. The same study needed a fixed-point format of about
100 integer and 17 fraction bits to cover its whole range, which is why we leave
fixed point at the reduction. The lane products have a fixed, known scale, and
everything after them spans a wide dynamic range (a weak target's amplitude
squared against a strong target's derivative energy).

Solver arithmetic
-----------------

Products arrive as complex floats: ``bx[k] = a_k^H x``, ``G[j][k] = a_j^H a_k``
(j ≤ k), ``E[j][k] = d_j^H a_k``, ``dx[k] = d_k^H x``, ``F[j][k] = d_j^H d_k``
(j ≤ k) and ``rr``. The order of operations is fixed, because each float
operation rounds. Sums over p run left to right in ascending p from the first
term shown. With ``cmul``, ``conj``, ``norm`` (``|a|²``), ``cscale`` (real times
complex) and ``csub`` built from the float operations in the obvious way::

    amplitude solve, i = 0 .. K-1 ascending
      Dg[i] = G[i][i].re ; for p < i: Dg[i] = sub(Dg[i], mul(Dg[p], norm(L[i][p])))
      flag the order if Dg[i] <= mul2k(G[i][i].re, -8)
      Dinv[i] = recip(Dg[i])
      for r in i+1 .. K-1:
        t = conj(G[i][r]) ; for p < i: t = csub(t, cscale(Dg[p], cmul(L[r][p], conj(L[i][p]))))
        L[r][i] = cscale(Dinv[i], t)
      y[i] = bx[i] ; for p < i: y[i] = csub(y[i], cmul(L[i][p], y[p]))
      z[i] = cscale(Dinv[i], y[i])
    s[i], i descending: s[i] = z[i] ; for p > i ascending: s[i] = csub(s[i], cmul(conj(L[p][i]), s[p]))

    curvature and gradient (iteration phases only)
      W[i][j] = conj(E[j][i]) ; for p < i: W[i][j] = csub(W[i][j], cmul(L[i][p], W[p][j]))
      M[j][k] = sum over i ascending of cmul(conj(W[i][j]), cscale(Dinv[i], W[i][k]))   (j <= k)
      H[j][k] = re(cmul(cmul(conj(s[j]), s[k]), csub(F[j][k], M[j][k])))             (symmetric)
      q[k] = dx[k] ; for j ascending: q[k] = csub(q[k], cmul(E[k][j], s[j]))
      g[k] = re(cmul(conj(s[k]), q[k]))

    step
      K = 1: flag if H00 <= 0 ; du0 = mul(g0, recip(H00))
      K = 2: det = sub(mul(H00,H11), mul(H01,H01)) ; flag if det <= 0 ; inv = recip(det)
             du0 = mul(sub(mul(H11,g0), mul(H01,g1)), inv) ; du1 = mul(sub(mul(H00,g1), mul(H01,g0)), inv)
      K = 3: C00 = sub(mul(H11,H22), mul(H12,H12)) ; C01 = sub(mul(H02,H12), mul(H01,H22))
             C02 = sub(mul(H01,H12), mul(H02,H11)) ; C11 = sub(mul(H00,H22), mul(H02,H02))
             C12 = sub(mul(H01,H02), mul(H00,H12)) ; C22 = sub(mul(H00,H11), mul(H01,H01))
             det = add(add(mul(H00,C00), mul(H01,C01)), mul(H02,C02)) ; flag if det <= 0
             inv = recip(det) ; du_k = mul(add(add(mul(Ck0,g0), mul(Ck1,g1)), mul(Ck2,g2)), inv)

Here ``W = L^-1 A^H D`` and ``M = W^H Δ^-1 W`` is the correction term
``D^H A G^-1 A^H D``. The reference model (``model/solver.py``) is the
executable statement of this listing.

Angle update
------------

``du_fix = round_half_even(du · 2048)``, clamped to [−2048, 2048], and
``u = clamp(u + du_fix, 0, 65535)``. The order has converged when every
``|du_fix| < STEP_TOL``.

The lane parameters of u come from a 20-step CORDIC in grid units. Start from
``z = (u − 32768) << 8`` (units of 2^-19 grid unit), ``x = 2547011``
(0.60725293500888 · 2^22) and ``y = 0``, with 22 fraction bits. For i from 0 to
19, with d the sign of z as above,
``(x, y, z) = (x − d·(y >>> i), y + d·(x >>> i), z − d·AG[i])`` where
``AG[i] = round(atan(2^-i) · 48/π · 2^19)``. Then ``S = (y + 2^5) >>> 6`` and
``C = (x · 6738 + 2^21) >>> 22``.

S is then within 0.8 LSB of ``sin θ · 2^16`` and C within 0.9 LSB over the whole
grid. The precision matters because one u LSB moves S by about 2 LSB. A first
version with 16 steps and 17 fraction bits left S up to 5 LSB off, so S(u) was a
staircase that the fit could not follow, and at high SNR the residual kept a
floor above the noise that let the order test keep a false extra target.

The amplitude sent to the lanes for s = (sr, si) takes Er and Ei, the unbiased
exponents of the nonzero parts, and ``emax`` as the larger. The significands are
``Mr = ±(4096 + fraction)`` with value ``Mr · 2^(Er − 12)``. Then
``mr = Mr >>> (emax − Er)`` (a shift of 21 or more gives 0 or −1), and mi in the
same way, with ``sh = 26 − emax``. A shift above 63 becomes 63, and when both
parts are zero, ``mr = mi = 0`` and ``sh = 63``. A negative shift would need an
amplitude of 2^27 or more, which a 16-bit snapshot cannot produce. The shift is
then 0, and mr and mi become +8191, −8191 or 0 by the sign they have after the
shift.

Derived ranges
--------------

The widths above follow from the input ranges.

* A channel term of a product is at most 2 · 2^15 · 2^15 = 2^31 in magnitude, so
  a lane's 32 channels reach 2^36. The 40-bit accumulator holds ±2^39, which
  leaves three bits of margin, and the six-lane sum (below 6 · 2^36 < 2^39) fits
  the 43-bit adder with room to spare. Converted values span 2^-28 to 2^39, which
  is far inside the float's exponent range.
* ``|κ_n| ≤ π²/96 · 191 = 19.64`` per grid unit at broadside. As an integer,
  ``|kap| ≤ 191 · 6738 = 1,286,958``, below 2^21.
* ``|d| ≤ |g1 − g0| + |κ| · |g| < 4 + 19.64 · 2 = 43.3``, which fits Q6.9 (±64).
  The shift of 21 in step 7 brings both terms from scale 2^30 to 2^9.
* ``|e| = |g| < 2`` fits Q1.14. A gain of I = Q = 32767 has a magnitude of 2.83,
  and a 45° rotation puts all of it into one component, beyond 16 bits. That is
  why gains must stay below 2 in magnitude. Larger ones saturate.
* ``|S| ≤ sin 60° · 2^16 = 56,756`` fits 17 bits signed.
* The phase CORDIC gives cos and sin within 3.3 LSB of Q1.14.
* One u LSB is 3.75°/2048 = 0.0018°, and the reset STEP_TOL of 16 LSB is 0.029°.
* One float step is 2^-12 to 2^-13 of the value (1.2·10^-4 to 2.4·10^-4).


Pass schedule
=============

A detection runs its orders in turn. Each order has up to ITER_CAP iteration
phases, one evaluation phase and one residual phase, and each phase is a fixed
list of passes.

===========  ============================================================  ===========
phase        passes, in order                                              count
===========  ============================================================  ===========
iteration    AX(0..K−1), AA, DA(j, k) with j then k, DX(0..K−1), DD        2K² + 3K
evaluation   AX(0..K−1), AA                                                K(K + 3)/2
residual     RES(0..K−1), RR                                               K + 1
===========  ============================================================  ===========

AA and DD run in the order (0,0), (0,1), (1,1), (0,2), (1,2), (2,2), limited to
the targets of the order. The amplitude products come first, so the amplitude
solve overlaps the derivative passes. A flagged amplitude solve or step ends the
order at once, without its evaluation and residual phases.

In the worst case (three bins, a cap of 4 and a tolerance of 0) the pass counts
are:

=====  ==========  ==========  ========  =====
order  iteration   evaluation  residual  total
=====  ==========  ==========  ========  =====
1      4 · 5       2           2         24
2      4 · 14      5           3         64
3      4 · 27      9           4         121
all                                      209
=====  ==========  ==========  ========  =====

A pass takes 192/6 = 32 cycles, so 209 passes take 6,688 cycles. The budget is
one detection per 8,192 cycles, or 256 passes, which leaves 47 passes (1,504
cycles, 18%).

Two detections in flight
------------------------

The sequencer has two contexts, each holding one detection. The lanes switch
between contexts only at phase boundaries, and at each boundary they take the
other context if it is ready. While one context runs a phase, the other waits for
its solve, so the solve time is hidden as long as the other phase lasts longer.
A phase runs to its end once started, and each phase first writes the steering
words it reads, so the two contexts share the steering stores.

The sustained rate needs the second detection. A detection alone adds a solve gap
of up to 96 cycles after each of its 18 phases and can take 6,688 + 18 · 96 =
8,416 cycles. Two detections started together run their phases alternately and
finish close together. Their results leave in pairs, about 128 cycles apart (the
four-pass residual phase of the second), and the next pair follows about 13,300
cycles later. One interval between results therefore reads either 128 or 13,300
against 8,192. The throughput figure is the mean core-clock cycles between result
packets over at least eight intervals after the first pair, on worst-case
detections. It comes out a little above 6,688 cycles, because a phase shorter
than the other context's solve leaves the lanes idle for a few cycles.

Results leave in input order. A context that finishes first holds its result
until the earlier detection's result has left, and only then is it free for the
next detection.

The 96-cycle loop
-----------------

The time from a context's last accumulate of a phase to its first table read of
the next phase is at most 96 cycles when the lanes are free. An assertion in the
RTL checks it. Each derivative product is folded into H and g as it arrives, and
the projection term M is ready before the DD passes end, so only the last
product, the 3×3 solve and the broadcast remain on the loop.

==================================================================  ======
step                                                                cycles
==================================================================  ======
lane output register, spine pipeline, adder tree, fixed to float    8
fold the last product, 3×3 solve by cofactors, reciprocal, step     40
u update, clamp, stop test, sin and cos of three angles, κ          24
broadcast to the lanes, table address, first read                   8
margin                                                              16
total                                                               96
==================================================================  ======

As built, the reduction adds 6 cycles after the lanes' output registers, the
solver's step at K = 3 takes the full 40, the angle update writes the last lane
parameter 25 + K cycles after the step arrives (its broadcast registers
included), and the first table read comes 8 cycles after the sequencer issues a
command. That leaves about 12 cycles of margin instead of 16. A flagged step
changes no angle, so the angle update sends it back to the sequencer on the
next cycle, without a CORDIC pass, and the next order's start angles take that
pass instead. Such a switch took at most 79 cycles in the directed tests. The
assertion held in every testbench run.

The solver is a small microcoded engine. It runs one program per phase type and
order and issues one float operation per cycle, in program order, to the adder,
the multiplier or the reciprocal unit. ``model/gen_solver_program.py`` traces the
reference model's operation listing and schedules it into these programs, so
most of a program runs while the products of its phase arrive. A product of the
other context that arrives while a program is still running waits in a
two-entry queue, and an assertion checks that the queue does not overflow.

The projected curvature puts one complex subtraction and a real product between
the last DD product and H_22 (about 8 cycles with 3-stage adders and 2-stage
multipliers). The schedule forms the cofactors that do not involve H_22 (C02,
C12 and C22) before the last product arrives, so this fits the 40 cycles of the
solve row. The step programs take 24, 30 and 40 cycles from the last product to
the step for K = 1, 2 and 3, and the angle update then takes 16 + K cycles to
its last parameter write. The amplitude program that ends an evaluation phase
takes up to 50 cycles at K = 3, because its back substitution is a serial chain
after the reciprocals. The angle update then only converts the amplitudes, in
3 + K cycles instead of the 24 of the CORDIC row, so that loop stays within 96
cycles as well.


Units
=====

==========================  =========  =======================================================  ===========  ===============
unit                        clock      job                                                      plan         first synthesis
==========================  =========  =======================================================  ===========  ===============
ingress                     in_clk     stream parser, snapshot writes into the lanes,           2,500        2,534
                                       configuration
crossing                    both       stream FIFO (Gray pointers), slot status, reset          1,000        1,676
                                       handshake
sequencer                   core_clk   two contexts, slot ownership, bin table, pass            3,000        2,195
                                       schedule, orders, iteration counts, registers,
                                       configuration drain
lane (×6)                   core_clk   table read, interpolation, array phase, element and      9,500 each   23,065 to
                                       derivative, complex multiply-accumulate, residual                     23,651 each
                                       update
reduction                   core_clk   sum of the lane accumulators, fixed to float             2,500        4,545
solver                      core_clk   amplitude solve, H and g, step solve, stop test          9,000        13,720
angle update                core_clk   u update and clamp, sin and cos, interval, fraction,     2,500        8,543
                                       κ, broadcast of angles and amplitudes
order test and formatter    core_clk   residual-ratio test, result packet, output skid buffer   1,500        5,058
test and clocking           both       clock gates, reset synchronizers, spare cells            1,000        1,724
total                                                                                           80,000       180,021
==========================  =========  =======================================================  ===========  ===============

The placed design has 200,419 cells, 46,729 in the top and 25,615 in each of the
six lanes. The growth over synthesis is the clock trees, hold buffers, port
buffers and timing repair.

The plan column is the estimate the outline was first sized from. The first
synthesis, at six lanes with scan-ready flip-flops and the slow-corner LVT and
RVT libraries, came out 2.25 times larger. About 37,700 of its cells are
inverters, because the kit's scan flip-flops have only an inverted output and
most of the 25,249 flip-flops get an inverter behind them. The lanes' formation
and multiply-accumulate and the angle CORDIC account for most of the rest.

LANES is the sizing parameter and must divide 192, so 3, 4, 6 and 8 are the
legal values in the accepted range of 3 to 8. Only 6 meets both the rate and the
list of 36 memories. At 3 or 4 lanes a pass takes 64 or 48 cycles and 209 passes
take 13,376 or 10,032 cycles, and 4 or 8 lanes would need 40 memories. LANES
therefore stays at 6 (DR-01). A count far from the plan corrects the planned
size, and the RTL is reduced where it is larger than it needs to be. The count
at six lanes is above the roughly 110,000 cells that sign-off can take in one
level, so the design is built in two levels (see Hierarchy) rather than with
fewer lanes.


Memories
========

Each lane has six macros, all ASAP7 fakeram views of the platform used at their
full size.

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - per lane
     - clocks
     - word
     - address
   * - calibration
     - fakeram_256x64, single port
     - 4
     - core_clk
     - g0 and g1 of one channel on one interval, ``{g1.Q, g1.I, g0.Q, g0.I}``
     - macro m[4:3], word ``{m[2:0], i[4:0]}``
   * - snapshot
     - fakeregfile_64x64
     - 1
     - write in_clk, read core_clk
     - ``{32'b0, x.Q, x.I}``
     - ``{slot, m[4:0]}``
   * - steering
     - fakeregfile_128x64
     - 1
     - core_clk
     - ``{d.Q, d.I, e.Q, e.I}`` of target k, or the residual ``{32'b0, r.Q, r.I}`` as target 3
     - ``{k[1:0], m[4:0]}``

Channel n belongs to lane ``n mod 6`` as local channel ``m = n div 6``. We
interleave the channels this way because an ingress beat carries four
neighbouring channels, and four neighbours always fall in four different lanes.
Each snapshot macro then takes at most one write per beat, so a single write port
keeps up with the 1 GHz stream. With 32 neighbouring channels per lane, all four
channels of a beat would land in one macro. The interleave also sets the phase
step between a lane's channels to 12·S and the κ step to 12·C.

For example, calibration entry (channel 100, interval 7) has register address
100 · 32 + 7 = 0x0C87 and lives in lane 4 (100 mod 6), local channel 16, so in
macro 2 at address 7.

The snapshot word is 64 bits because that is the narrowest two-clock macro in
the set, and the upper half is written as zero. Each snapshot macro holds two
slots of 32 words, so that it can hold the two detections in flight. The core
owns the slots. The ingress claims the lowest free slot at a detection header
and treats it as busy until it has seen the core's busy bit for that slot
through its synchronizer, and the core clears the bit only when the detection's
result has been handed to the formatter. The core holds a busy bit high for at
least 8 cycles, so that even a malformed detection, which finishes at once, is
seen by the ingress. Two packets back to back therefore cannot share a slot, and
the two ports of the macro do not touch the same slot (DR-05).

The steering store holds one word per target and channel, and its fourth quarter
holds the residual during the residual phase. A steering word written in one
pass is read in the next, and the lane pipeline from channel issue to steering
write is shorter than a pass, so the write always lands first.

Reads are synchronous (data the cycle after the enable), and read data is
registered before any logic. The platform's behavioural model of the
single-port macro ORs a write into the old word, and the two-clock models have
the wrong ports, so the project writes its own models of all three with plain
write semantics. Synthesis treats the macros as black boxes from their Liberty
views. The calibration table has no reset value and keeps its contents through a
reset of either clock domain.


Clocks, resets and modes
========================

core_clk runs at 1.2 GHz (833 ps) and in_clk at 1.0 GHz. They are asynchronous.
The only crossings are the stream FIFO, the slot status bits, the reset
handshake and the snapshot macro. The snapshot data needs no synchronizer,
because a slot is read only after its descriptor has crossed through the FIFO,
which is written after the slot's last sample.

Each domain has an active-low reset, core_rst_n and in_rst_n, synchronized
inside. Every flip-flop is reset synchronously or not at all, because ASAP7's
scan flip-flops have no asynchronous reset. A unit's clock gate is held open
while its domain is in reset, and a reset must last at least 16 cycles of its
clock with the clock running, so that a unit whose gate would otherwise be closed
(the idle solver, say) still sees the reset (DR-08).

The detector shares in_rst_n and the tracker shares core_rst_n.

* A reset of in_clk alone clears the ingress and both ends of the stream FIFO.
  The packet being received and all FIFO entries that the core has not taken are
  dropped. Detections already taken finish and are reported, and the result port
  carries on. Slot ownership lives in the core and is kept (DR-07). The ingress
  copy of the slot status comes out of reset as busy and holds s_axis_tready low
  until a fresh status has crossed. Because the detector was reset too, the first
  beat after an in_clk reset is a header (DR-09).
* A reset of core_clk alone drops all detections in flight, any result packet
  being sent and all FIFO entries, frees both slots and returns the registers to
  their reset values. The ingress keeps its state, holds s_axis_tready low
  while the core is in reset, forgets its claims on slots, and afterwards drops
  the rest of a packet that the reset cut off.
* Only core_rst_n pulls m_axis_tvalid low. A result beat that the tracker is
  stalling stays valid through an in_clk reset (DR-06).

There are two modes. In func, scan_en is 0 and both clocks run at their
functional periods. In shift, scan_en is 1 and both clocks run at 100 MHz
(10 ns). The sign-off modes hold scan_en by case analysis. The flow's own
constraints leave scan_en free, because with the test enable of all clock gates
held at 1 the timer passes no clock edge through the gates, and the flow would
not repair shift hold behind them (DR-11).


Hierarchy
=========

The estimator is built in two levels. The lane (module ``lane``) is hardened once
as a level of its own and placed six times, as u_lane0 to u_lane5, in the top
``aoa_estimator``. The top holds the rest of the design in the spine between the
lanes.

We split the design because of its size. Synthesis at six lanes gives 172,220
cells, 35,084 in the top and 22,856 in each lane, which is above the roughly
110,000 cells that one sign-off run fits. The equivalence check of the flat
netlist also did not finish in its time budget. Each level is now well below
that cell count and is proved on its own. LANES stays at 6. The release after
1.0.1 synthesizes to 26,218 cells in the top and 21,268 in each lane (Power and
area recovery).

One hardened lane serves all six places, so nothing in it may depend on its
place. The lane takes its index as an input (lane_index[2:0], tied to 0 to 5 at
the top) instead of a parameter, and forms its channel offsets from it. It has
two scan chains of its own. The RTL ties the lane's scan_out to 0 and wires the
top's scan_in[2l + 1 + k] to scan_in[k] of lane l, and the layout stitches the
chains. The lane takes only the low 13 bits of the cosine broadcast, because the
angle update never sends a C above 6738.

=========================  ====  =========  ===================================================
lane ports                 bits  direction  use
=========================  ====  =========  ===================================================
clk                        1     in         core_clk, from the top's tree
in_clk                     1     in         ingress clock, for snapshot writes only
rst                        1     in         core reset from the top's synchronizer, active high
lane_index                 3     in         lane number, tied to 0 to 5
scan_en                    1     in         scan enable
scan_in, scan_out          2, 2  in, out    the lane's two scan chains
cmd_*                      15    in         channel commands from the sequencer
prm_*                      50    in         target parameters (u, S and the low 13 bits of C)
amp_*                      38    in         amplitudes for the residual passes
cal_*                      78    in         calibration writes, with the lane and macro addressed
snap_*                     39    in         snapshot writes from the ingress, on in_clk
acc_*                      81    out        product sums to the reduction
table_first, mac_last      2     out        first table read and last accumulate of a pass
=========================  ====  =========  ===================================================


Floorplan
=========

Outline
-------

The outline is a rectangle of 1.3:1, wider than tall, sized so that the
synthesized cells at scan size and the macros fill 56% of the core. The macros
take 19,944 µm²:

===================  =====  ===============  =========
macro                count  size (µm)        area (µm²)
===================  =====  ===============  =========
fakeram_256x64       24     16.72 × 42.00    16,854
fakeregfile_64x64    6      8.36 × 28.00     1,404
fakeregfile_128x64   6      8.36 × 33.60     1,685
total                36                      19,944
===================  =====  ===============  =========

The plan's first estimate of 10,500 µm² of cells gave a core of 266 × 205 µm.
At RTL freeze the synthesized cells took 25,930 µm² at scan size, with every
flip-flop counted as the scan flip-flop that replaces it. The core then needs
(25,930 + 19,944) / 0.56 = 81,918 µm², which at 1.3:1 is 326.33 × 251.03 µm.
Rounded to the site (0.054 µm) and the row (0.27 µm), the core is
326.322 × 251.100 µm (81,939 µm²). A margin of 2.16 µm (eight rows) on each side
makes the die 330.642 × 255.420 µm, or 84,452.6 µm². The outline is frozen from
here on and never grows. The last change before the freeze (the angle CORDIC's
ring written from one process) moved the cells to 25,949 µm² (5,549 µm² in the
top and 3,400 µm² in each lane), which fill the frozen core to 56.0%.

Lanes and spine
---------------

A lane's outline is a third of the core's width and half of what the spine
leaves of its height. We round the width down to a multiple of 0.432 µm, which is
eight sites and nine M5 tracks, so that lanes placed on the pin grid abut
exactly. The height is rounded down to the row. With a planned spine of 36 µm:

=====================  ===================================================  ===================
item                   derivation                                           size (µm)
=====================  ===================================================  ===================
lane width             326.322 / 3 = 108.774, rounded down to 0.432         108.432
lane height            (251.100 − 36) / 2 = 107.55, rounded down to 0.27    107.460
lane core              outline inset 1.08 on each side                      106.272 × 105.300
spine height           251.100 − 2 · 107.460                                36.18
strip at the east end  326.322 − 3 · 108.432                                1.026
=====================  ===================================================  ===================

Lanes 0 to 2 stand north of the spine from west to east, unrotated (R0). Lanes 3
to 5 stand south of it in the same order, mirrored about the x axis (MX), so that
their pins face the spine too. The lanes of each half abut each other and the
outer core edge, starting at the west edge. The strip of 1.026 µm left at the
east end of each half is narrower than the rows' halo around a lane and holds no
cells.

The spine runs through the middle of the core and holds all of the top's logic.
Two placement rules keep its routing inside the global router's capacity. The
solver's microprogram, about 2,600 gates of decode between the program counter and
the fetch register, needs far more wire than its cells take, so it is placed with
those two registers in a region of its own at the east end of the spine, where few
of the lanes' buses pass, sized so that its cells, padded by a site on each side,
fill 60% of it. During global placement a band 6.48 µm deep along each lane edge is
held to 40% density, because the lanes' buses run along it.
From west to east it holds the ingress, the sequencer, the reduction and solver
with the angle update beside them, and the formatter at the east end. The
accumulator outputs and the broadcast of angles and amplitudes cross only the
lane's own logic and no macro channel. The calibration write data reaches each
lane once and fans out to its four macros inside it.

Inside a lane
-------------

We draw the lane as it stands north of the spine, with its spine edge at the
bottom. South of the spine the same layout is mirrored. All pins of the three
macros sit on one edge, on M4, so the macros are placed R0 or MY only. An MY macro
has its pins on its east side and an R0 macro on its west side.

===============  ======================================  ===========
macro            place                                   orientation
===============  ======================================  ===========
u_cal0, u_cal2   calibration row, west of each channel   MY
u_cal1, u_cal3   calibration row, east of each channel   R0
u_steering       west end of the spine side              MY
u_snapshot       east end of the spine side              R0
===============  ======================================  ===========

The four calibration macros stand in a row against the lane's outer core edge,
starting at its west end, as two facing pairs that stand back to back. Each pair
faces across a pin channel, which is as wide as the lane allows up to 10 µm, on
the site grid. That makes it 9.99 µm. The row is then 4 · 16.72 + 2 · 9.99 =
86.86 µm wide and leaves a strip of 19.4 µm at the lane's east end. Rows under
14 µm next to a macro get no tap cells, so each pin channel is routing-only,
under a placement blockage of its full height. The east strip is wide enough for
tapped rows and takes cells. The read registers, write drivers and hold buffers
of each pair sit at the channel's mouth in the lane logic (DR-10). With the
narrowest channels of 8 µm the row would need 82.9 µm, and the flow stops if a
lane's core is narrower than that.

The steering store stands at the west end of the spine side with its pins facing
east, and the snapshot store at the east end with its pins facing west, so both
face the lane logic. The lane logic fills the band between the calibration row
and the spine edge, 105.30 − 42.00 = 63.3 µm tall, and its pipeline runs from the
tables toward the spine.

Pins and layers
---------------

============================  ==============================  ======  =====
pins                          place                           layer   count
============================  ==============================  ======  =====
s_axis_* (ingress)            west edge, beside the spine     M4      131
m_axis_* (results)            east edge, beside the spine     M4      67
core_clk, core_rst_n          south edge, middle              M5      2
in_clk, in_rst_n              south edge, under the ingress   M5      2
scan_en, scan_in, scan_out    south edge                      M5      33
============================  ==============================  ======  =====

All of a lane's signal pins are on its spine edge, placed between its two stores
and 2 µm clear of each. The scan stitch then moves each scan pin toward the end of
its chain, but never out of that window, and the top's pins stay 5 µm from the
corners in the same way. The floorplan check fails a pin outside its window. The
pin placer works from the netlist, so a new synthesis would move the pins. Both
levels therefore place them from tables. The lane's table is run r08's pin stage,
and its scan pins still move with their chains. The top's table is release
1.0.1's final top, scan pins included, and its scan pins no longer move, because
the block's LEF stays release 1.0.1's (run r19). The lane's supply pins are its
M6 straps.

====================  ====================================  ======  =====
lane pins             place                                 layer   count
====================  ====================================  ======  =====
signals               spine edge, between the two stores    M5      314
VDD, VSS              straps over the whole lane            M6      2
====================  ====================================  ======  =====

The lane routes signals on M2 to M6 and the top on M2 to M7. A lane's abstract
covers its layers up to M6, so the top's wires cross the lanes only on M7. M8 and
M9 belong to the SoC power grid.

Power grid
----------

Each level has a grid of its own, and the top's M7 straps join them.

=====  =======  ==================================================================
level  layers   straps
=====  =======  ==================================================================
lane   M1, M2   rails under the cells
lane   M5       straps on a 2.7 µm pitch
lane   M6       straps on a 5.4 µm pitch, which are the lane's supply pins
lane   M5       straps on a 2.4 µm pitch across each memory, to take up its M4 bars
top    M1, M2   rails under the spine's cells
top    M5       straps 0.216 µm wide on a 2.7 µm pitch in the spine
top    M6       straps on a 10.8 µm pitch in the spine
top    M7       straps 0.544 µm wide over the whole core, VDD and VSS alternating
                1.5 µm apart, which are the block's supply pins
=====  =======  ==================================================================

Each rail of the M7 straps repeats every 3 µm. The straps run on over the lanes
and connect down to each lane's M6 straps where they cross. The M5 straps are on
a 2.7 µm pitch in both levels, because in the lane the rails between straps
5.4 µm apart dropped just over its share of the IR limit. The M7 straps are set
close because they carry the lanes' current to the feed points, and the kit
allows no M7 wider than 0.64 µm. With each rail every 20 µm, the top's drop with
each lane at its measured power was 3.4%, most of it along M7. The straps take
about half of M7's tracks, which the top hardly uses for signals. The spine's M6
straps stand only every 10.8 µm, because the lanes' buses need the spine's
horizontal tracks (run r07), and its M5 straps are wider to carry the current
twice as far to them. The flow's own drop run, with each lane at its measured
power and the spine's cells at the timer's default activity, reads 1.45% on VDD
and 1.43% on VSS. Sign-off's drop on the workload is 1.24% on VDD and 1.39% on
VSS at the top, and 0.66% and 0.72% inside a lane (run r08).

The SoC grid crosses the block with one horizontal M8 strap of each rail every
20 µm, VDD and VSS half a pitch apart. The IR analysis feeds each rail where such
an M8 strap crosses the block's M7 straps of the same rail, which gives 12 or 13
rows of feed points per rail over the block's height, 1,416 points on VDD and
1,308 on VSS. The grid stage writes the
feed points, and they are committed in ``signoff/aoa_estimator.sources.toml``.
The limit is 3% per rail, with 1.5 mW for each calibration macro and 1.0 mW for
each two-clock macro at full rate (48 mW of macros in all). The drops of the two
levels add, so we share the limit out between them. A lane may drop 1% inside
itself, and the top 2% from its supply pins to the lanes' pins. Figures that
rest on the macros' abstract views are estimates.

Tap cells stand every 25 µm along the rows of both levels.

The floorplan check (``flow/check_floorplan.py``, run with ``--level lane`` or
``--level top``) holds each placed level and the flow's settings to this
floorplan.


Timing plan
===========

Setup is closed at SS (0.63 V, 100 °C) with 5% OCV, 25 ps of setup uncertainty
on core_clk and 30 ps on in_clk. Hold is closed at FF with 8 ps. Synthesis and
the layout use LVT and RVT cells only, which keeps well inside the limit of 25%
of the cells on SLVT. A late change on the routed top may also swap cells to SLVT
on its setup-critical paths: a swap keeps a cell's footprint, place and wires,
so it adds or moves no cell. The revision with both changes holds 274 SLVT cells,
0.1% of the block's.

The lanes split their multipliers over two stages, and each macro's read data is
registered before any logic. The macros have a typical timing view only, so
their delays are derated by 10% either way on top of the OCV. The
calibration macro's access time of 218 ps (240 ps derated) then leaves about
570 ps of the period, after the setup uncertainty, for the wire to the read
register and its setup. This figure rests on the abstract view and is an
estimate. Float adders take three stages and multipliers two.

The ingress has an input delay of 400 ps and the results an output delay of
420 ps. We apply the same figures to s_axis_tready and m_axis_tready. The budgets
inside the block are therefore 1000 − 400 − 30 = 570 ps on the ingress side and
833 − 420 − 25 = 388 ps on the result side. The registers of both streams sit at
their edges, and both tready paths go through skid buffers. The port budgets are
applied again after the clock tree.

The lane is timed on its own against budgets at its edge. The spine registers
every bus on both sides of the lanes, so an input delay covers the spine
register and its wire to the lane, and an output delay the wire back to the
spine register. Each budget counts from the mean clock arrival at the lane's
registers, and the time left inside the lane includes the setup uncertainty.
The snapshot writes are the exception. The lane has no in_clk register, so their
budget counts from the lane's pin at zero latency, and it is set to what the top
delivers. In one top layout the ingress's write address reached lane 5 568.5 ps
after the lane's in_clk edge, so the budget is 600 ps, and the flat timing run
checks these paths across both levels.

============================  ========  ==============  =======  ===========
lane ports                    clock     external delay  period   left inside
============================  ========  ==============  =======  ===========
inputs from the spine         core_clk  300 ps          833 ps   508 ps
outputs to the spine          core_clk  400 ps          833 ps   408 ps
snapshot writes (snap_*)      in_clk    600 ps          1000 ps  370 ps
all ports in shift mode       both      2.5 ns          10 ns
============================  ========  ==============  =======  ===========

Each level builds its own clock trees. The lane's tree has about 210 to 225 ps
of insertion delay, and the lane's timing views carry it. The top's tree
therefore drives each lane's clock pin early by that much, and the registers in
the lanes and in the spine see the clock at about the same time.

In shift mode both clocks run at 10 ns and all ports have 2.5 ns in and out.
The flow's constraints leave scan_en free (DR-11) and drop only its setup
check, because scan_en switches only while both clocks run at the shift period
and its tree of about 25,000 loads must not count against the functional period.
Its hold check stays.

The two clocks are asynchronous. Every path between them ends in a synchronizer
or is a FIFO word read behind a synchronized pointer, so each direction is
bounded to one core period (833 ps) without clock latency and has no hold check.
The two reset inputs also enter through synchronizers. They have no input delay,
only the bound of 833 ps from the pin, because a delay counted from the clock's
mean arrival would add the tree's latency that the bound leaves out. Each timing
exception in the constraints carries its reason.


Test and clock gating
=====================

All functional flip-flops and the spare flip-flops are scanned. Each lane has two
chains of 1,569 flip-flops (six spares in each), and the top has 16 chains. No
chain mixes clocks. The lane of release 1.0.1 had 160 more flip-flops and
chains of 1,649, followed by 93 spine flip-flops in chains 1 to 12 (1,742 a
chain). The spine keeps its 7,629 flip-flops and 42 spares, 6,345 of them on
core_clk.

=========  ========  ==============================================  ==============
chains     clock     flip-flops                                      per chain
=========  ========  ==============================================  ==============
0          in_clk    all in_clk flip-flops                           1,326
1 to 12    core_clk  one lane chain of 1,569, then 109 in the spine  1,678
13 to 15   core_clk  spine flip-flops alone                          1,679
=========  ========  ==============================================  ==============

Chain 2l + 1 + k enters lane l's chain k straight from its scan_in pin, and
after the lane it runs on through spine flip-flops. The spine's share is set
from the lane's chain length, so all 15 core_clk chains come out within 0.4% of
each other. Chains are stitched after global placement in each level. Within a
chain, the flip-flops of one clock gate follow each other in serpentine order by
location, and the gates follow in the order of their first flip-flop, because a
step between two gates' branches crosses the skew between them and needs hold
buffers in shift. No chain ends on the first stage of a synchronizer. The RTL ties scan_out
to 0 at both levels, and the layout flow stitches the chains.

Clock gates are ASAP7 ICG cells behind a wrapper, with scan_en on the test
enable, so scan shift opens every gate. Each lane, the solver, the reduction,
the angle update and the ingress datapath have a unit gate. Every register bank
that holds its value between loads has a gate of its own, whose enable is the
bank's load condition (see Power and area recovery), which makes 14 gates in a
lane and 121 at the top, 38 of them on a root clock. Synthesis infers no gates
of its own.
Standard-cell power with clocks running and no detections must be 15% of full
load or less, so the clock trunk above the gates is kept short. Measured on the
workload's idle and load windows with the gates of release 1.0.1, the whole
block's cells drew 9.2% (run r08). The lanes, each behind its gate, drew under
1% of their load power when idle, and the spine 61%, because the angle update,
order test, sequencer, formatter and crossing had no gate. With the bank gates
the estimate is about 3%, which the next layout's power run will measure.

A lane's gate is open in each cycle in which a command, a parameter or amplitude
write, or a calibration write for that lane arrives, and while its channel
pipeline holds a command. A command takes 22 edges of the lane's clock, from the
edge that takes it in to the one that empties the pipeline behind it, and it
touches the lane's stores on fixed edges:

=====  ==============================================  ======================================
edge   store access                                    passes
=====  ==============================================  ======================================
1      none (the command is taken in)                  all
8      calibration table read                          all but RR
15     snapshot read                                   AX, DX, RES of the first target
15     steering store read, target j's word            AA, DA and DD with j ≠ k
15     steering store read, residual quarter           RES of the later targets, RR
17     steering store write, target vectors            AX
22     steering store write, residual                  RES
=====  ==============================================  ======================================

A command therefore reads at most one of the snapshot and the steering store,
and only AX commands write target vectors. The lane's clock stops in the 23rd
cycle after its last command and stays stopped until something arrives again,
and the gate is open on the edge that takes a command in, so no command is lost.
A parameter or amplitude write clocks the lane for one edge, and the angle update
sends at most three of each in a row. A calibration write clocks the lane it
names for two edges, the arriving write and the registered one (ECO 2 also opens
the other lanes for the arriving write, see Late changes). With no detection
in flight and no configuration write, every lane's clock is stopped.

The testbench checks this in every run through the lanes' memory models, whose
clocks are the lane's gated clock. Parameter and amplitude writes reach no
memory, so the testbench allows a lane up to six edges in a row outside every
command's window and calibration write, and it wants no edge at all in the 600
cycles after the last result and in the workload's idle window.


RTL freeze
==========

The RTL is frozen from this point, together with the outline derived under
Floorplan. A later change to the RTL needs a reason from a report, a review or a
failing test, and the run record of that change names the reason. The two late
changes below are patches on the frozen design, whose RTL and scripts stay as
they are.


Late changes
============

Two functional changes follow closure of the base. Macros, pins, clock tree and
power grid stay frozen, and each change adds or moves at most 400 cells.

ECO 1 makes the solver halve a step once when an angle update raises the
residual, and re-evaluate, with the retry counted against the iteration cap. The
rise cannot be seen in the fitted energy ``E = Re(s^H A^H x)``. At high SNR let
the residual be 10^-5 of ``||x||²`` and let an update raise it to 5·10^-5. E
then falls by only 4·10^-5 of its value, while one float step is 1.2·10^-4 to
2.4·10^-4 of the value. E usually reads the same, or moves either way through
rounding in the amplitude solve, so it would miss real rises and cause false
retries. ECO 1 will therefore compare measured residuals. Each iteration phase
will end with K + 1 residual passes (RES and RR) at its starting angles, so that the
solver sees the residual left by the previous step. That adds 4 · (2 + 3 + 4) =
36 passes in the worst case, 245 passes or 7,840 cycles against the budget of
256 passes or 8,192 cycles. The step solve then runs during the residual passes,
and the loop ends with the RR product and a comparison.

This is planned for ECO 1 and is not built in the base. The base provides the
pieces it needs: the residual pass types and the amplitude broadcast to the lanes,
a pass schedule held as phase lists to which the passes can be appended, and a
registered angle update (the step is added to registered angles, so registers for
the previous step and residual, a comparison, a halved step and a flag are
enough).

ECO 2 adds an excluded-channel register (an 8-bit channel index and an enable)
at the reserved address 0x2003. It gates that channel's accumulate enable in
every lane, so a failed receive channel drops out of all products, the residual
included. Configuration writes go to registers by address, so the change needs
one register and a comparison in each lane. The lane that owns the channel is
``n mod 6`` at local channel ``n div 6``.

Both changes were written as patches on the frozen RTL before the base closed
(``eco/eco1.patch`` and ``eco/eco2.patch``, with the model's and the testbench's
changes), so that the base could be made ready for them. ECO 2's patch applies on
top of ECO 1's, because the delivered revision holds both. Synthesized on their
own, their new logic is:

======  =====  ==================================  =========  ==========
change  level  unit                                cells      flip-flops
======  =====  ==================================  =========  ==========
ECO 1   top    solver                              about 110  11
ECO 1   top    order test                          about 140  0
ECO 1   top    angle update                        43         6
ECO 1   top    sequencer                           17         0
ECO 2   lane   lane control and MAC operand gates  37 a lane  6 a lane
ECO 2   top    sequencer's register decode         about 40   0
======  =====  ==================================  =========  ==========

ECO 1 is about 310 cells and ECO 2 is 6 · 37 + 40 = about 260 cells, each inside
the bound of 400. These counts were taken on release 1.0.1. On the gated RTL the
order test's half-step writes select between two sources where they selected
between three (the hold path went), and ECO 2's decode stage trades its
flip-flop for a compare of the lane code, so neither should grow. The change's
own layout counts its cells against the bound (sign-off's goal of cells added
or moved). A whole new synthesis of either patch changes thousands of cells,
because synthesis maps the flat level anew, so a change must go in as an edit of
the routed database that keeps every cell that still serves. Before that edit the
change's netlist is spliced onto the base's (``flow/eco_splice.py``): a base gate
stays wherever it computes what the change needs, paired by structure or by a
function that is proved, or that random values show and a register-by-register
check of the splice against the change's netlist confirms, and only gates of new
functions come from the change's netlist. ECO 1 keeps its half
steps in the order test's candidate words, which are free while a context
iterates. A first form with 72 new flip-flops for them came close to the bound.

ECO 2 needs a path that the base lacks, a configuration write that reaches every
lane while its clock gate is closed. The change adds it itself, inside its own
cells. The sequencer sends the write as a calibration write with the unused lane
code 7, and each lane's clock-gate enable gains one term for that code, so the
base's RTL keeps its freeze.

Spare cells are placed after global placement, before the scan stitch. A group
holds two scan flip-flops, two NAND2, two NOR2, two inverters, two AO22 and two
XNOR2, with a tie cell that holds their inputs low. The counts follow from the
table above with about a factor of two for margin:

===============================  =======  =================================
unit                             groups   for
===============================  =======  =================================
lane, multiply-accumulate unit   6        ECO 2's six flip-flops and compares
top, solver                      8        ECO 1's eleven flip-flops
top, angle update                4        ECO 1's six flip-flops
top, order test                  6        ECO 1's gates
top, sequencer's configuration   3        both changes' decode
===============================  =======  =================================

The spare flip-flops hang on the clock that most of their unit's flip-flops use
before the tree is built, so the tree's leaves there keep room for them. They
shift with scan_en and sit in the scan chains from the start. A late change then
only connects their D and Q and leaves every chain and its routing as it is,
where a new flip-flop in a chain would cut a chain net and move a scan pin's
timing. The price is two to three flip-flops in each chain that capture nothing
useful until a change uses them. A new flip-flop that no spare serves is
stitched in beside the chain flip-flop nearest to it.

A trial of the change stage on the earlier base (``runs/eco_stage_trial.rst``)
put ECO 1's netlist into the routed top with 487 new cells before repair,
because the layout tool added inverters and tie cells of its own, and missed
setup in the order test. Mapping the change onto the spare gates and shared tie
cells is left to the change itself.


Revision with late changes
==========================

The revision with late changes is the frozen design with ``eco/eco1.patch`` and
then ``eco/eco2.patch`` applied, each to the RTL, the reference model and the
testbench together. Its memories, ports, pins, clocks and supplies are the base's.
The section above gives the plan as it stood before the changes were written.
What follows is what the patches do.

Step halving (ECO 1)
--------------------

Every iteration phase now ends with the residual passes at its own angles. The
RES passes use the amplitudes that the phase's own amplitude solve gives, so the
RR product is R at the angles the previous update left. The other phases do not
change.

=========  ===========================================================  ============  ==========
phase      passes, in order                                             count         K = 1 to 3
=========  ===========================================================  ============  ==========
iteration  AX(0..K−1), AA, DA(j, k), DX(0..K−1), DD, RES(0..K−1), RR    2K² + 4K + 1  7, 17, 31
=========  ===========================================================  ============  ==========

The worst case then takes 4 · 7 + 2 + 2 = 32, 4 · 17 + 5 + 3 = 76 and
4 · 31 + 9 + 4 = 137 passes for orders 1 to 3, 245 in all or 7,840 cycles, and the
sustained workload measures 7,866 cycles per detection against 8,192. The step
solve overlaps the residual passes, and the loop to the next phase now runs from
the RR product through a compare and the angle update.

Let R_i be the residual measured in iteration i of an order and d_{i−1} the
update applied before it, in u LSBs after the clamp to ±2048. Iteration i applies

* a retry, ``d_i = −sign(d_{i−1}) · (|d_{i−1}| >> 1)`` for each target, when
  d_{i−1} was a Gauss-Newton step and ``R_{i−1} < R_i`` in the float compare,
* the Gauss-Newton step of its own products otherwise.

The first update of an order has no R_{i−1} and is always a step, and the update
after a retry is always a step, whatever its residual shows. The new angle is
clamped to the grid as before. A retry counts as an update for ITER_CAP and the
iteration count, and the stop test reads its half steps against STEP_TOL. The
step and its flags are still solved in a retry iteration, so a small pivot or a
curvature that is not positive flags the order there too. For example, with two
equal targets one coarse bin apart, order 2 can overshoot on its first step. Its
second iteration measures a higher residual and goes back halfway, and its third
and fourth take steps again.

===============  ============================================================================
unit             change
===============  ============================================================================
sequencer        The pass walker appends RES(0..K−1) and RR to every iteration phase, and the
                 tag of that RR carries a fourth phase code (check). An iteration's amplitudes
                 end in the same signal as an evaluation's, which now moves a context on only
                 in the evaluation phase.
solver           An iteration program sends its amplitudes to the lanes as it writes them, at
                 the 2K results that a new column of the program ROM marks. The check runs the
                 residual program, which gains two words: a compare of R_i with the context's
                 own register and a copy of R_i into it. Programs name that register as 62,
                 and the fetch register makes it 62 or 63 by the context. The compare goes to
                 the angle update as the rise flag.
angle update     A step waits for the check of its own phase. It is then applied, or on a rise
                 after a step the stored half of the previous step is applied instead. The half
                 of every applied update (sign and 11 bits a target) goes to the order test. A
                 retry is allowed only after a step of the same order.
order test       The half steps are kept in the context's candidate words, which hold
                 amplitudes only from the end of an evaluation to its residual. An iteration's
                 amplitudes are not taken as candidates.
===============  ============================================================================

The reference model states the rule in ``run_order`` of ``model/detection.py``,
with the half step in ``model/angle.py``. The testbench's retry run holds close
pairs with a rise, a retry whose residual stays above the one before the rise,
retries on the last update at caps of 4 and 2, and two detections without a rise,
whose results equal those of the base.

Excluded channel (ECO 2)
------------------------

EXCLUDED_CHANNEL at 0x2003 holds an enable [8] and a channel index [7:0], and its
enable resets to 0 with the core. While it is set, channel n (below 192) adds
nothing to any product, so every product, the residual included, is the sum over
the other 191 channels. The result equals the fit with that channel's sample and
calibration entries set to zero, which is how the model states it. The write
travels as a configuration write, so it takes effect between detections like the
other registers.

===============  ============================================================================
unit             change
===============  ============================================================================
sequencer        The decode stage takes 0x2003 and forms the local channel ``n div 6``. The
configuration    calibration stage forms the lane ``n − 6 · (n div 6)`` and sends the write to
                 every lane as a calibration write with the lane code 7, which no lane has,
                 and the data {enable, lane, local channel} in [8:0]. An index of 192 or more
                 is sent with lane 7 and so excludes nothing. This division is separate from
                 the table writes' own, which is the longest path at that point.
lane control     On a code-7 write every lane loads the local channel, and sets its enable only
                 when the enable is set and the lane field equals its lane_index. It does so a
                 cycle after the write, from the registered copy of the calibration bus and a
                 flip-flop that marks the write, so that no logic stands between the lane's
                 pins and the register. Because an idle lane's gate is closed, the lane's
                 clock gate opens on every calibration write, whichever lane it names, and in
                 the cycle after a code-7 write; no lane compare stands before the gate. The
                 register is six flip-flops, with a seventh that marks channel 31 of this lane,
                 and they reset with the core.
                 The local channel is compared with the channel of each command at the MAC
                 input. On a match the command enters the MAC as a bubble, so it adds nothing
                 to any sum and writes no residual, and the pass starts on channel 1 or ends
                 on channel 30 when the excluded channel is its first or last. A pass that ends
                 on channel 30 has its sum a cycle early, so the lane holds the sum's valid
                 back by one flip-flop, because the reduction takes all six sums on lane 0's
                 valid. The MAC itself is unchanged, and the nine new flip-flops take nine
                 of the lane's twelve spare ones.
===============  ============================================================================

For example, channel 77 belongs to lane 5 (77 mod 6) as local channel 12. The
write of 0x14D reaches all six lanes, lane 5 sets its enable, and from then on
its MAC skips local channel 12 in every pass. The calibration case
of the testbench excludes channels 77, 0, 31, 32, 100, 129, 191 and 186 in turn, each
with an interferer on it, and the model holds each fit equal to the fit with that
channel removed. The case also covers index 192, a clear enable and a write that
reaches the core while two detections are in flight. The core reset run excludes
channel 100 just before its reset, and the detections after the reset must show
no exclusion.


Power and area recovery
=======================

The next release keeps the function, ports, outline and pins of release 1.0.1
and recovers power and area in the RTL of both levels. Two reports give the
reason. The workload's idle window (clocks running, no detections, layouts of
run r08) shows the top's cells drawing 10.64 mW against 17.31 mW at full load,
which puts the whole block at 9.16% of its full-load cell power. Almost all of
it is clock power of flip-flops that hold their value:

=========================  ===========  ================  ==============
top unit                   idle (mW)    full load (mW)    flip-flops
=========================  ===========  ================  ==============
clock tree                 2.56         4.23
angle update, flip-flops   1.77         1.68              914
angle update, logic        1.01         0.94
order test                 1.54         1.49              1,063
crossing                   0.85         0.83              698
sequencer                  0.81         0.80              559
formatter                  0.67         0.64              458
ingress                    0.35         0.66              647 (359 gated)
unattributed logic         1.03         1.70
solver, reduction          about 0      (gated)           3,284
=========================  ===========  ================  ==============

The release has these targets: the top's own idle cell power at most half of
10.64 mW (5.32 mW), the block's idle share at most 5% of full load, at least
15% fewer placed cells than release 1.0.1 (201,832, so at most 171,557), at
least 10% less full-load cell power than its 126.4 mW (at most 113.8 mW), and
timing margins of at least +15 ps of setup at SS and +5 ps of hold at FF.

The angle update's logic burns its share because the theta CORDIC's ring turns
over on every edge whether it holds angles or not. The second report is the
synthesized netlist. About 37,500 of the block's 172,000 cells are inverters,
and most of them sit right behind a flip-flop, because the kit's flip-flops
(DFFHQN and the scan flip-flop SDFH) have only an inverted output and synthesis
keeps each register's name and stored polarity.

Clock gates
-----------

Every gate is the ``clock_gate`` wrapper on the kit's ICG, with scan_en on its
test enable, so scan shift opens every gate and every flip-flop takes every
shift edge. A register bank that loads on one condition gets a gate whose enable
is exactly that condition, and its hold multiplexer goes. A gate inside a unit
that already has a unit gate takes the unit's gated clock (unit, lane or
datapath in the last column), so that in idle only the unit gate sees the
clock. Banks that reset have their reset in the enable.

===============  ======================  ==========================================================  =========
unit             bank (gates)            enable                                                      clock
===============  ======================  ==========================================================  =========
angle update     unit gate (1)           rst, ctx_start, order_start, step_valid, amp_out_valid, or  core_clk
                                         any of step_pending, load_pending, job_active,
                                         launch_valid, convert_valid, cordic_start, a valid ring
                                         slot or result_valid of the CORDIC, prm_valid,
                                         params_ready, step_done, amp_pending, amp_launch_valid,
                                         amp_valid, eval_done
angle update     ``angle[c][t]`` (6)     rst, or convert_valid with the write bit, context c and     unit
                                         target t
angle update     ``start_first[c]`` (2)  convert_valid of a load (not a step), target 0, context c   unit
angle update     ``coarse_bins[c]`` (2)  ctx_start for context c                                     unit
angle update     step_held (2)           places 0 and 1: step_valid or a launched step; place 2,     unit
                                         context and flag: step_valid
angle update     amp_held (2)            places 0 and 1: amp_out_valid or amp_launch_valid;          unit
                                         place 2, context and flag: amp_out_valid
order test       candidate (8)           amp_out_valid, not flagged, context c: one gate for bits    core_clk
                                         [41:12] of a context, one for bits [11:0] of each target
order test       ``kept_target_n`` (2)   test_valid and accept, context c                            core_clk
order test       limit (2)               sum_valid and sum_accept, context c                         core_clk
order test       detection fields (2)    detect_done, context c                                      core_clk
order test       limit product (1)       resid_valid, test_valid, product_valid or low_valid         core_clk
formatter        result buffer (1)       res_valid and res_ready                                     core_clk
formatter        output register (1)     rst, or output_free with skid_valid or send_valid           core_clk
formatter        skid data (1)           not output_free, send_valid and send_ready                  core_clk
sequencer        write (1)               apply_write                                                 core_clk
sequencer        angle load request (1)  a start grant                                               core_clk
sequencer        report (1)              a report grant                                              core_clk
sequencer        descriptor (2)          take, for that context                                      core_clk
sequencer        commands (1)            the walker's run bit                                        core_clk
sequencer        calibration (2)         decode stage: write_valid of a table write; lane stage:     core_clk
                                         decode_valid
crossing         FIFO entry (8)          a write accepted into entry e                               in_clk
ingress          entry and lane writes   a consumed beat that pushes an entry; a consumed body beat  datapath
                 (2)
reduction        capture, rows, total    acc_valid[0], stage_valid[0], stage_valid[1]                unit
                 (3)
solver           register r (64)         a write to register r                                       unit
lane             parameters and          prm_valid or amp_valid for context c and target t           lane
                 amplitudes (12)
lane             sums (1)                the accumulate of a pass's last channel                     lane
===============  ======================  ==========================================================  =========

The control flip-flops of the order test, the formatter, the sequencer and the
crossing stay on the ungated clocks. The order test's per-order residuals
(``residual[c][k]``, 126 of its 143 such flip-flops) are among them, because
they reset and clear at ctx_start as well as load on a test. In the synthesized
top, 626 of the 7,629 flip-flops sit on a root clock:

===================  ========  ======  ===============================================
unit                 core_clk  in_clk  flip-flops
===================  ========  ======  ===============================================
order test           143               residuals, order and kept fields, valid bits
sequencer            130               contexts, pass walker, settings, valid bits
crossing             22        28      pointers and their synchronizers
formatter            9                 output valid, skid and buffer control
ingress                        288     control ahead of its datapath gate
reset synchronizers  3         3
total                307       319
===================  ========  ======  ===============================================

The top has 121 gates, 38 of them on a root clock (29 on core_clk and 9 on
in_clk: the ingress datapath and the eight FIFO entries) and 83 behind a unit
gate.

Registers that are loaded on every edge and read only with a valid bit (the
angle update's launch, conversion and CORDIC stages, the order test's product
stages and its copy of ORDER_RATIO) now load only while their gate is open.
Their value differs from release 1.0.1 only while no valid entry holds them,
where nothing reads them. The CORDIC's ring stops with its gate. The order
test's copy of ORDER_RATIO is loaded in the cycle that a residual enters, and
ORDER_RATIO only changes while no detection is in flight.

Every term of the angle update's unit gate is either a one-cycle pulse or a
flag that the unit's own work clears, so the gate closes once no arrival has
come for a while:

=====================================  ======  ==============================================
term                                   kind    cleared by
=====================================  ======  ==============================================
rst                                    input   (low outside a reset)
ctx_start, order_start, step_valid,    pulse   (inputs, one cycle each)
amp_out_valid
step_pending                           flag    the job that takes the step
load_pending (per context)             flag    the job that takes the load
job_active                             flag    the launch of the job's last target
launch_valid, convert_valid,           pulse   (one cycle per launched target)
cordic_start
CORDIC slot valid, result_valid        flag    the sixth lap of the slot's angle
prm_valid, params_ready, step_done     pulse   (one cycle after a result)
amp_pending                            flag    the launch of the held amplitudes
amp_launch_valid                       flag    the launch of the order's last target
amp_valid, eval_done                   pulse   (one cycle after a launch)
check_valid (ECO 1)                    pulse   (input)
check_pending (ECO 1)                  flag    the job that applies the checked step
=====================================  ======  ==============================================

Every flag is cleared by the unit's own progress, which needs no further
input: a job waits only for a CORDIC slot, and every slot empties after its
sixth lap. With ECO 1 a step also waits for its check, which the solver sends
after the step in every iteration phase. The longest drain is a step and both
contexts' start angles queued together, nine angles through the three CORDIC
slots, which a bound of 48 cycles does not cover. A proof that the unit gate is
closed 128 cycles after the last arrival did not finish in 45 minutes, so the
drain rests on the RTL until a layout's idle power run measures it, and it is
not part of ``make proofs``.

The cases that a gate must survive:

* Scan shift. scan_en opens every gate, so the chains shift as before. In
  functional mode scan_en is 0 and does not enter any enable.
* A reset of core_clk alone. The angle update's unit gate and every gate of a
  bank that resets (the angles, the formatter's output register) have rst in the
  enable. The order test's, sequencer's and formatter's control flip-flops stay
  on the ungated clock, so they see the reset as before. The gated banks that
  do not reset hold data that is read only behind a flag that the reset clears.
* A reset of in_clk alone. The FIFO entries have no reset. No entry is written
  while the write end is in reset, because the write is accepted only outside it.
* A configuration packet while idle. The write opens the sequencer's write gate,
  then the decode and lane stage gates of a table write, and each lane's gate as
  before. STEP_TOL, ITER_CAP and ORDER_RATIO stay on the ungated clock. The angle
  update reads STEP_TOL directly, and the order test copies ORDER_RATIO when a
  residual arrives.
* The second detection in flight. Every bank that is held per context has one
  gate per context whose enable names that context, so the other context's
  words hold. The unit gates are open while either context has work.
* ECO 1 (step-halving retry). Its new angle update flip-flops (check_pending,
  check_held_rise, retry_allowed and the retry bits of the job and launch
  stages) sit on the unit's gated clock, and the patch adds check_valid and
  check_pending to the unit gate's enable. The iteration amplitudes reach the
  angle update on the OR of the solver's amp_out_valid and its new
  amp_iteration_valid, so the amplitude gates cover them. The order test keeps
  the solver's amp_out_valid alone, which is set only at the end of an
  evaluation program, so an iteration's amplitudes never open its candidate
  gates, and the half steps that the low bits hold while the context iterates
  stay until the next update reads them. The evaluation of an order overwrites
  them only after its last update, and the first update of the next order is
  always a step, so no retry reads them after that. The patch adds the
  half-step write of target t to the enable of that target's low candidate
  gate, and the low bits take the half step unless amplitudes arrive in the
  same cycle. The high bits keep their gate, so they hold through a half-step
  write. The solver's own registers 62 and 63 are
  written through the register file's write port and have their own gates.
  The walker's check tag is formed in the command stage, whose gate is the run
  bit.
* ECO 2 (excluded channel). The patch sets the decode stage's valid bit for a
  write of 0x2003 too and adds that write to the decode stage gate's enable, so
  the lane stage gate (decode_valid) opens for it as for a table write. The
  decode stage marks the write with lane code 7, which no table write has, and
  the lane stage then puts {enable, lane, local channel} into the low bits of
  ``cal_data_n``, inverted like the rest of that register. The stages' other
  bits take the values of the decode, which no lane reads, because lane code 7
  matches no lane's table. The patch adds no flip-flop at the top. In the lane
  the patch adds its terms to the lane gate as before, the excluded-channel
  register sits on the lane's gated clock, and the command that it turns into a
  bubble is read from the true value of the stage (``channel[16]``), whichever
  polarity the stage holds. When local channel 31 is excluded (channel 186 in
  lane 0, 191 in lane 5), the patch marks channel 30 as the pass's last channel
  at the MAC's input, so the sums gate, whose enable is the MAC's own
  last-accumulate strobe, loads on channel 30, and the sum holds until the
  delayed valid a cycle later.

Each new flip-flop of a late change takes a spare flip-flop, which the layout
hangs on the clock net that most of its unit's flip-flops use. With the gates,
that net is a gated one, so each change's flip-flops must sit on exactly that
net to behave as in the RTL. Counted on the synthesized top and lane:

======================  ==============================  ================================  =========================
unit of the spares      net most flip-flops use         new flip-flops                    clock they need
======================  ==============================  ================================  =========================
lane, MAC               lane's gated clock (573 of      ECO 2's nine (excluded channel,   lane's gated clock
                        653)                            write mark, last-channel flag,
                                                        delayed valid)
top, solver             solver's unit clock (921 of     ECO 1's eleven                    solver's unit clock
                        2,265)
top, angle update       unit clock (545 of 914)         ECO 1's six                       unit clock
top, order test         limit product stages (200)      none                              (spare gates only)
top, configuration      decode or lane stage gate (77   none                              (spare gates only)
                        each)
======================  ==============================  ================================  =========================

Each of these gates also opens on the edges that the change's own flip-flops
change on, because the patches add their terms to the gates' enables (the
lane gate, the solver's outputs_pulsing and the angle update's unit gate). A
first form of ECO 2 added a valid flip-flop to the configuration's decode
stage on the ungated clock. Its spare would have hung on a stage gate and
missed the edge after an excluded write, so the write now travels on the
decode stage's own valid bit instead.

Register polarity
-----------------

A register that may hold its complement gives its readers the true value from
the flip-flop's inverted output. Such a register is declared with a name that
ends in ``_n``, its reset value is inverted, and scan data follows it. A
pipeline register that copies another register takes the opposite polarity of
its source, so neither side needs an inverter. We decide from the netlist, bank
by bank, and keep a change only where synthesis shows fewer cells.

=============================  =========================  ============================================
register of release 1.0.1      now                        reason
=============================  =========================  ============================================
solver ``registers``           ``registers_n``            every read wanted the true value (1,334
                                                          inverters), the write data feeds all 64
lane ``stage[n]``, n even      ``stage_n[n]``             each stage copies the one before (233)
lane parameter banks           ``angle_n`` and            every lookup wanted the true value (640);
                               ``*_bank_n``               entries of target 3 were never written and
                                                          are dropped
order test ``kept_target``     ``kept_target_n``          copied from the candidate and angle
                                                          flip-flops, read as true
reduction ``partial_re/im``    ``partial_re_n/im_n``      the rows are formed from the lane registers'
                                                          inverted outputs (see below)
formatter ``m_axis_tdata``     ``tdata_n``                drives the port
sequencer ``write_data``       ``write_data_n``           copied from the FIFO entry
configuration ``cal_data``     ``cal_data_n``             drives the lanes' pins
ingress ``write_data``,        ``write_data_n``,          drive the lanes' snapshot pins, taken from
``write_addr``                 ``write_addr_n``           the port register's inverted outputs
ingress ``fifo_wr_entry``      ``fifo_wr_entry_n``        copied into the FIFO's storage
angle update ``step_held``,    ``step_held_n``,           copied from the solver's output registers,
``amp_held_re/im``             ``amp_held_re_n/im_n``     read as true by the converters
angle update ``prm_u``,        ``prm_u_n``, ``amp_re_n``  drive the lanes' pins
``amp_re/im/shift``            and so on
CORDIC ``sine``, ``cosine``    ``sine_n``, ``cosine_n``   drive the lanes' pins, ``sine_n`` copies
                                                          ``sine_next``
sequencer ``ctx_start_bins``,  ``*_n``                    copied from the contexts, and copied again
``detect_done_range/doppler``                             into the angle update and the order test
order test ``rho``             ``rho_n``                  copied from ORDER_RATIO
lane ``delta_re_b/im_b``       ``delta_re_b_n/im_b_n``    middle of a three-stage copy
MAC ``base_h_re/im``,          ``base_h_re_n/im_n``,      middle of a four-stage copy
``shift_h``                    ``shift_h_n``
=============================  =========================  ============================================

The reduction keeps its lane registers as they are (their data comes from the
lanes' ports) and adds the complements. A full adder of inverted inputs gives
the inverted sum and carry, so the carry-save rows shift in a one where they
shifted in a zero, and the two rows come out as the exact complement of the
rows of release 1.0.1. A bank whose readers already take the inverted value, or
whose data input would need the inverter instead, keeps its polarity. Three
were tried and dropped for that reason: the lane's sums (``acc_re/im``), whose
data comes from the accumulator's adder, the order test's ``test_residual``,
whose readers in the limit product want the complement, and the formation's
Booth digits, which the partial products select with both polarities.

Figures
-------

Synthesis with the flow's settings (``make -f flow/flow.mk LEVEL=lane synth``
and ``LEVEL=top``, the top reading the lane views of release 1.0.1), on release
1.0.1 and on this release (run r17):

====================================  ===============  ===============
figure                                lane             top
====================================  ===============  ===============
cells                                 22,887 / 21,268  34,982 / 26,218
flip-flops                            3,286 / 3,126    7,629 / 7,629
inverters                             4,973 / 4,238    7,680 / 3,660
inverters right behind a flip-flop    2,416 / 1,507    5,194 / 1,620
buffers                               3 / 3            16 / 16
clock gates                           1 / 14           3 / 121
flip-flops on an ungated clock        0 / 0            3,986 / 626
area from synthesis (µm²)             6,420 / 6,253    4,987 / 4,244
synthesis estimate of the clock       met by 1 ps /    missed by 38 ps /
                                      met by 1 ps      missed by 31 ps
====================================  ===============  ===============

The area row is synthesis's own, with every flip-flop at its size before the
scan swap. The lane's figure holds its six macros (3,256 µm² in their timing
models), so its cells alone take about 3,163 and 2,996 µm². The top's figure
leaves out the six lanes, whose views synthesis counts at their own area. The
floorplan's 3,400 µm² a lane and 5,549 µm² at the top (Floorplan) count every
flip-flop at the scan flip-flop's size instead.

The block goes from 172,304 to 153,826 cells at synthesis (10.7% fewer), and
its inverters from 37,518 to 29,088. The lane loses 160 flip-flops, the
parameter entries of target 3 that were never written, so at the next layout
each of its two chains holds 1,569 flip-flops with its six spares, where it held
1,649. The remaining inverters are mostly inside the lane's formation, CORDIC
and multiply-accumulate and the solver's datapath, where readers want both
polarities. The synthesis estimate of the top misses the clock by about the
same amount before and after, on a path in the solver's multiplier that this
release does not change. Layout repairs such misses, and the r08 layout met
timing from the same estimate.

Idle power is an estimate until a layout and sign-off's power run measure it.
The flip-flops of the five ungated units drew 1.53 µW each in the idle window
(5.64 mW over 3,692 flip-flops). Of them 332 stay on a root clock (0.51 mW): the
626 of the table above less the ingress's 288, which had its gate before, and
the 6 of the reset synchronizers, which were never in those units. The 38 clock
gates on the root clocks load the root instead of them. The ingress stays at
0.35 mW. The clock tree drives about 670 sinks at idle instead of 4,000, which
we take as at most 1.0 mW of its 2.56 mW. The CORDIC's logic stops with its
clock. Leaving the unattributed 1.03 mW as it is, the top's cells come to about
3.0 mW idle against 5.32 mW (half of 10.64 mW), and the block to about 3.1% of
full load against 5% (six lanes at 0.155 mW).

Full load falls as well, since the banks now clock only when they load. We
estimate it from the same 1.53 µW a clocked flip-flop. Each lane drops 160
flip-flops and clocks its 480 parameter flip-flops once a phase and its 80 sum
flip-flops once a pass, which is about 720 flip-flops or 1.1 mW a lane and
6.6 mW for six. At the top the gated banks of the five units hold 3,360
flip-flops, which at full load load for well under a fifth of the cycles
(about 4.1 mW), the CORDIC's logic stops between jobs (about 0.7 mW of its
0.94 mW), and the solver's register file now clocks a register only when it is
written (0.7 to 1.5 mW, as the solver's unit gate is open for a quarter to a
half of the workload). With about 1 mW less in the clock tree the top gives
6.5 to 7.3 mW. The block then saves 13.1 to 13.9 mW, against the 12.64 mW that
the target needs, which is a margin of 0.5 to 1.3 mW and too thin to rest on an
estimate.
Only the layout's power run on the workload settles it.

Placed cells and timing can only be estimated from synthesis. Run r16's flow
changes (on the flow's own branch) cut the growth from synthesis to placement
on release 1.0.1's RTL to 2,267 cells a lane and 4,104 at the top. The same
growth on this release's synthesis gives 6 · (21,268 + 2,267) + 26,218 + 4,104
= 171,532 placed cells against at most 171,557, a margin of 25 cells. A first
full layout of both levels of this release with those flow changes (the flow's
own figures, not sign-off's) grew more than that:

==========================  =================  =================
figure                      lane               top
==========================  =================  =================
synthesized cells           21,262             26,314
placed cells                24,066             31,215
hold buffers                1,221
setup repair buffers        1,138
clock leaf buffers          140
setup at SS                 +19.8 ps           +20.5 ps
hold at FF                  +9.5 ps            +5.1 ps
global route overflow       4 tracks           2 tracks
==========================  =================  =================

The block came to 175,611 placed cells, 13.0% below 201,832, so the target of
15% (171,557) is missed by 4,054 cells, most of them in the lanes' hold and
setup repair. This release does not close that gap. The remaining candidates
are the inverters still right behind a flip-flop (1,507 a lane and 1,620 at
the top) and the lanes' hold buffers, which need a layout to judge. The target
stays missed until a change and its layout show otherwise.

The timing margins were met on that layout, by 4.8 ps of setup and 4.5 ps of
hold in the lane and 5.5 ps and 0.1 ps at the top, against +15 ps and +5 ps.
Synthesis cannot show them, because its estimate has no clock tree. The gate
enables are the paths that the tree changes most, since a gate's enable must
arrive before the clock at a gate that sits a subtree's latency closer to the
root than the flip-flops it feeds. The longest are the angle update's unit
enable (an OR of 20 terms, all from the unit's own flip-flops or the solver's
and sequencer's output registers), the candidate enables from the solver's
amp_out_valid, and the lanes' parameter and amplitude enables, which come
from the lane's pins within the lane's input budget of 508 ps. Any of them
that misses can take one more register stage, since the iteration loop has 12
cycles to spare (84 of 96). The top's hold margin of 0.1 ps is the one that
sign-off's own timing must confirm.

Verification
------------

The locked testbench passes on this RTL at both levels, with its lane gating
checks, and on the revision with both late changes at the top, the changed
lane and the ECO 1 top. ``make proofs`` checks every new gate
(``tests/formal/spine_gates.sby``). A harness per unit drives the unit from
free inputs and takes the unit's own interface assertions as assumptions. For
every bank whose hold multiplexer went, it asserts that the gate, with the unit
gate in front of it, is open exactly on the bank's load condition in the RTL
of release 1.0.1, so a gate that opens too late and one that opens too wide
both fail. The angle update's unit gate and the stages that loaded on every
edge before must be open on every arrival and whenever one of their flags is
set, and may open more. The angle update, the order test, the solver and the
sequencer are proved again from copies with ECO 1's patch applied, and the
sequencer from a copy with both patches, where the load conditions are those
of release 1.0.1 with the same patches. Two copies must fail: a CORDIC whose
busy term drops result_valid (a gate that closes a cycle early) and an order
test whose low candidate gates ignore the context (a gate that is too wide
where the hold multiplexer was removed, so a context's low bits take the other
context's amplitudes).

The same harnesses show that the gates close in idle. Once the unit's inputs
have been quiet for a few cycles after a reset, every gate of the order test
(after 4 cycles), the sequencer (4 cycles, with both contexts free and the pass
walker stopped) and the reduction (8 cycles) is closed. The angle update's unit
gate is the exception, as its drain was not proved (see above). The formatter's gates are closed while no result
is offered and its buffer and skid are empty, the ingress's while it holds no
beat, and each FIFO entry's while nothing is written. The solver's register
gates sit behind its unit gate, which is release 1.0.1's and drew about 0 in
the idle window. At the top the chain runs from the sequencer: with both
contexts free, no FIFO entry and the walker stopped, no command, start, report
or write leaves, so after each unit's drain no unit downstream has an arrival. The four-state reset
run passes on this RTL, and the equivalence checker proves each level's
synthesized netlist equal to the RTL. Sign-off's mutant draws pass their bars
at both levels. Its prover cannot model arrays whose elements are written under
several gates, so it proved no survivor equivalent this time (run r17).


Sizes and margins
=================

===============================  ================  =================  ====================
item                             design            limit              margin
===============================  ================  =================  ====================
passes per worst-case detection  209               256                47 passes
cycles per detection             6,688             8,192              1,504 cycles
passes with ECO 1                245               256                11 passes
iteration loop                   84 cycles         96 cycles          12 cycles
lane accumulator                 2^36              2^39               3 bits
derivative magnitude             43.3              64 (Q6.9)          1.48×
κ as an integer                  1,286,958         2^21               1.6×
cells in one sign-off level      26,218 (top)      about 110,000      about 84,000 cells
three lanes across the core      325.296 µm        326.322 µm         1.026 µm
calibration row in a lane        86.86 µm          106.272 µm (lane)  19.4 µm
spine height                     36.18 µm          36 µm (planned)    0.18 µm
utilization at start             56.0%             56%
IR drop, lane and top            1% and 2%         3% per rail
ingress port budget              570 ps            1000 ps period
result port budget               388 ps            833 ps period
lane input budget                508 ps            833 ps period
lane output budget               408 ps            833 ps period
lane snapshot write budget       470 ps            1000 ps period
stream FIFO                      8 entries
macro power at full rate         48 mW
===============================  ================  =================  ====================


Reference model
===============

The Python package ``model/`` is the bit-accurate statement of everything above:
the lane fixed point, the float operations, the solver's operation order, the
angle update, the pass schedule, the order test and the packet formats. The
testbench compares each result beat of the RTL with the model's.
``model/reference.py`` runs the same algorithm in
double precision without quantization, which is what the fixed-point results are
judged against.

``python3 -m model.gen_cases`` writes the testbench vectors into ``tests/cases``.
Each case has the ingress beats (``NAME.in.hex``), the expected result beats
(``NAME.out.hex``) and a readable listing of each detection with its targets,
per-order residuals, angles and the registers in effect (``NAME.txt``). Every
case starts with a full calibration table, and each detection in a case has a
distinct pair of range and Doppler bins, so results can be matched to detections.

=============  ==============================================================
case           content
=============  ==============================================================
workload       24 worst-case detections (three bins, cap 4, tolerance 0),
               each taking all 209 passes
mixed          one-, two- and three-bin detections with register and
               calibration writes in mid-stream
edges          coarse bins at 0, ±64, ±110, ±127 and −128, coincident targets,
               an all-zero snapshot, a strong and a weak target, gains at the
               16-bit bound, and two channels whose derivatives (Q part of
               one, I part of the other) lie close to a rounding point
malformed      bin count 0, truncated and too-long packets, an unknown packet
               type and an empty configuration between good detections
order          a three-bin detection followed by a one-bin detection that
               finishes first, three equal targets with ρ = 0.4, two equal
               targets one bin apart and 90° apart in phase, and an order 2
               that is flagged after one update, followed by a valid order 3
calibration    a detection, then calibration and STEP_TOL writes, then the same
               snapshot again, which must use the new table
reset          six detections of one to three bins for the reset runs
=============  ==============================================================
