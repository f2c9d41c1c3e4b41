Solver arithmetic
=================

The solver turns one channel estimate and the noise variance into a
coefficient set: 512 feedforward coefficients, eight feedback taps, the
unique-word share of the first eight symbols and the LLR scale. Every step is
integer arithmetic that the reference model (``fde_model.solver``) defines bit
for bit, and ``fde_solver`` reproduces it exactly. In this chapter rhe(x / 2^s)
is x divided by 2^s and rounded half to even, and sat_w clamps a value to w
signed bits. Wherever a value is narrowed, it is rounded half to even and then
saturated. Products and sums are otherwise exact.

Formats
-------

===================  =========================  ==============================================
Quantity             Width                      Scale
===================  =========================  ==============================================
H[k]                 16-bit I/Q                 Q1.15
noise variance V     32 bits unsigned           Q2.30, the same scale as abs(H)^2
R[k] word            16 bits                    [11:0] mantissa m, [15:12] exponent e
aligned R            20 bits unsigned           common scale of the pass
twiddle c, s         17 bits signed             1.0 = 32768
lag sums r_l         46 bits signed             exact
rho_l                24 bits signed             rho_0 between 2^22 and 2^23
recursion taps b_l   24 bits signed             Q4.19
reflection k         24 bits signed             Q1.22
prediction error E   44 bits unsigned           rho units times 2^19
final taps b_l       18 bits signed             Q3.14
D[k] = 1 + B[k]      18-bit I/Q                 Q4.14
gain G[k]            18-bit I/Q                 shifted per bin, see below
taps T_l, share S_n  16-bit I/Q                 a unit symbol is 4096
C[k]                 14-bit I/Q                 Q3.11
LLR scale            16 bits unsigned           LLR = rhe(u x scale / 2^16)
===================  =========================  ==============================================

Reciprocal unit
---------------

One unit serves the reciprocal pass, the divisions of the recursion and the
LLR scale. For an input x (48 bits) with n = floor(log2 x), it forms a 16-bit
mantissa m = rhe(x / 2^(n-15)), exact for n below 15. If m rounds up to 2^16,
m becomes 2^15 and n grows by one. The quotient is q = rhe(2^28 / m), and if q
is 8192 it becomes 4096 and n drops by one. The result is the pair (q, e) with
e = n + 1, so that 1 / x is close to q x 2^-(e+12), with q between 4096 and 8191.
A zero input gives the largest code, q = 8191 and e = 0.

The unit normalizes in two stages, divides by restoring subtraction at one
quotient bit a stage over fourteen stages, and rounds in two last stages, the
comparison of the remainder first and the increment of the quotient second. A
result leaves 19 cycles after its input, and a new input can enter every
cycle.

Reciprocal pass
---------------

For every bin the power P = Hr^2 + Hi^2 + max(V, 2^18) is formed exactly (33
bits). The floor 2^18 (-36 dB against a unit channel) bounds the spread of R
to 2^13, which keeps the recursion well conditioned and keeps 1/P finite for
an all-zero channel. With (q, e) from the reciprocal unit, R[k] = 2^30 / P is
stored as the mantissa q - 4096 and the exponent e - 18, which always lies
between 0 and 15, so that R[k] = q x 2^-(e-18). Word w of ``u_reciprocal``
holds R[2w] in [15:0] and R[2w+1] in [31:16]. The smallest stored exponent of
the pass, e_min, is the common scale of the lag sums.

Lag sums
--------

Each R[k] is aligned to the common scale as a[k] = rhe(q x 2^7 / 2^(e - e_min)),
with e its stored exponent, a 20-bit unsigned value. The twiddle W^t = exp(-j 2 pi t / 512) is
(c_t - j s_t) / 32768. It comes from a quarter-wave table of 128 sines,
sin_i = round(32768 sin(2 pi i / 512)) for i = 0 to 127, with the cosine of
offset 0 taken as 32768 and the other values found by quadrant symmetry. The
lags are

* r_0 = 2^15 x (sum over k of a[k]),
* r_l = sum over k of a[k] x (c_t - j s_t), with t = k l mod 512, for l = 1 to 8,

accumulated exactly in 46 bits. The lanes take the lags in turn, lane j of
sweep s taking lag 1 + sN + j, so ceil(8/N) sweeps of 512 bins are needed.
Lane 0 also forms abs(H)^2 during the reciprocal pass.

Lanes
-----

A lane multiplies a complex operand x by the conjugate twiddle c - j s and
accumulates the product. It uses three multipliers, for c (xr + xi),
xi (c - s) and xr (c + s), so that the real part is the first product less the
second and the imaginary part the first less the third. In the lag sweeps the
operand is a[k] with xi = 0, in the coefficient pass it is a final tap b_l,
and in the reciprocal pass lane 0 takes x = c = Hr and s = Hi, which gives
abs(H)^2 as the real part. The arithmetic is exact, so the split into three
products does not change any result.

The sums c + s and c - s are formed in the lane's input register. The sum
xr + xi is formed a stage earlier, with the tap select in the coefficient pass
and with the channel word in the reciprocal pass, and in the lag sweeps it is
a[k] itself. The twiddle table stage also holds the negated table values,
which are constants of the table index like the values themselves.

Every multiplier in the solver forms radix-4 Booth rows and reduces them with
a carry-save tree in its first stage. The lane multipliers stop there and hand
the two rows, extended to 46 bits, to the lane accumulator, which stays in
carry-save form. Each cycle it reduces the six rows of a product pair and of
its own state to two, and the plus ones of the two subtracted rows enter at
the free low bits of the carries. The two rows of the state are added in two
further stages. Every 16-bit chunk is added with and without a carry in the
first, and the second selects along the chunk carries.

Chunked additions of the same kind, with chunks of 14 to 17 bits, serve the
recursion multiplier, the coefficient multipliers at N = 1 and N = 2 and the
sum of r_0. The power of the reciprocal
pass and the response B[k] of the coefficient pass are added from the lane rows
directly, after the rows have been reduced and registered. The power is added
on 34 bits and the response on 42, which is exact because the power stays below
2^34 and the response below 2^38 in magnitude. A carry rippled over more than
about 16 bits does not fit one cycle at the slow corner, so the coefficient
multipliers at N = 3 and the recursion accumulator use prefix adders.

Levinson recursion
------------------

The lags are normalized by a shift s = bitlength(r_0) - 23, giving
rho_0 = rhe(r_0 / 2^s) and rho_l = sat_24(rhe(r_l / 2^s)). The recursion starts
with E = rho_0 x 2^19 and b = 0 and runs the orders p = 1 to 8. At order p:

#. acc = conj(rho_p) x 2^19 + sum over i = 1 to p-1 of b_i conj(rho_(p-i)),
   exact.
#. (q, e) = reciprocal of E, and n = e - 1.
#. E' = rhe(E / 2^(n-21)) and a = sat_24(rhe(acc / 2^(n-22))) for each of I
   and Q.
#. One Newton step refines the reciprocal: c = rhe((2^35 - E' q) / 2^12),
   y = rhe(q c / 2^13), so that 1 / E' is close to y x 2^-43.
#. k = sat_24(rhe(-a y / 2^22)) for I and Q.
#. If kr^2 + ki^2 is at least 2^44, the recursion stops.
#. f = rhe((2^44 - kr^2 - ki^2) / 2^22) and E_p = rhe(E' f / 2^(43-n)), which
   is E f / 2^22 formed from the normalized error. If E_p is at most 2^26,
   the recursion stops.
#. b_i = sat_24(rhe((b_i 2^22 + k conj(b_(p-i))) / 2^22)) for i = 1 to p-1,
   from the old values, and b_p = sat_24(rhe(k / 2^3)). E = E_p.

A stop keeps the taps and the error of order p - 1, and the taps above it are
zero. The hardware tests f <= 0 in place of the reflection test, which stops
at the same orders because a factor of zero gives E_p = 0. The final taps are b_l = sat_18(rhe(b_l / 2^5)), in Q3.14. With
``feedback_enable`` = 0 no order runs, so the taps, the share and B[k] are
zero and E stays E_0.

Recursion unit
--------------

``fde_levinson`` runs the recursion, the tap set and the LLR scale on one
sequential datapath. Every step is a product, a sum of products or a load,
followed by one rounding. The sequencer issues a step with its operands named
by source and register index, and the operands are selected in the next cycle
from one multiplexer for a and one for b. A product a b with a of 24 bits and
b of 24 bits passes a 24 by 13 multiplier twice, once with the low 12 bits of
b (unsigned) and once with the high 12 bits (signed), and the second partial
product enters the accumulator shifted by 12 bits. A pass whose half of b is zero is skipped,
so a product by 1, by 2^19 or by 2^22 takes one pass. The accumulator is 52
bits wide, which holds every sum above exactly. It can also be loaded with E,
with a lag, with 2^35 or with 2^44.

The rounding unit takes the accumulator in the cycle after the last pass of a
step and writes the result four cycles later. Its first stage shifts by a
multiple of eight, and its second stage by the rest and extracts the guard and
sticky bits. The third stage forms the carries of the rounding increment
within each byte and checks the range of the quotient, and the fourth joins
the bytes, rounds half to even and saturates to 24, 18 or 16 signed bits or to
16 unsigned bits. The increment is split at the byte boundary because a carry
through all 52 bits does not fit one cycle. A dependent step waits until the
unit has written its operand. The tap update of order p copies the old pair
b_i, b_(p-i) before it issues the twelve products of that pair, so that no
write can overtake a read, and the pairs follow each other without a pause.

The multiplier takes three cycles, because its sum is formed in two chunked
stages, and the load value of the accumulator is chosen a stage ahead of the
sum. The lags are taken straight from the solver's lag registers six and seven
cycles after ``lag_write``, so the solver sends one lag every eight cycles.

Tap set
-------

The filter derotates sample n by j^-n, so the tap as the filter uses it is
x_l = b_l j^-l: (bi, -br), (-br, -bi), (-bi, br), (br, bi) for l mod 4 = 1, 2,
3, 0. A unit symbol is 4096 at the filter input, which gives the BPSK tap
T_l = sat_16(rhe(x_l / 2^2)) for I and Q. For QPSK the tap also carries the
decision point (1 + j) / sqrt(2):
T_l = (sat_16(rhe((xr - xi) 23170 / 2^17)), sat_16(rhe((xr + xi) 23170 / 2^17))).

The share is S_n = sat_16(sum over l = n+1 to 8 of u(64 + n - l) T_l(BPSK))
for n = 0 to 7, where u(i) is unique-word symbol i (+1 or -1) and T_l(BPSK) is
the BPSK tap in either modulation, because the unique word is pi/2-BPSK.

LLR scale
---------

The mean-square error of the equalizer output is
sigma_e^2 = sigma^2 E_real / 512, with sigma^2 = max(V, 2^18) / 2^30 and E_real
the final prediction error in units of R. For the biased MMSE output the bit
LLR is 4 A Re(y) / sigma_e^2, where A is the component amplitude of a decision
point (1 for BPSK, 1/sqrt(2) for QPSK). One LLR step is a quarter of a
natural-log unit (two fraction bits), and the filter computes
rhe(u x scale / 2^16) from samples in which a unit symbol is 4096, so
scale = 256 A / sigma_e^2. The default scale of
256 is therefore BPSK at sigma_e^2 = 1. It is computed as

* (qE, eE) = reciprocal of E and (qV, eV) = reciprocal of max(V, 2^18),
* u = rhe(qE qV / 2^3),
* scale = sat_u16(rhe(u A16 / 2^(eE + eV + s - e_min - 52))),

with A16 = 32768 for BPSK and 23170 for QPSK, and sat_u16 a clamp to 0 to
65535. A negative shift saturates the scale to 65535, which happens from sigma_e^2 below 2^-8 for BPSK.

Coefficients
------------

For every bin B[k] = sum over l = 1 to 8 of b_l (c_t - j s_t), t = k l mod 512,
is formed exactly from the final taps, and

* D = (sat_18(rhe((2^29 + Br) / 2^15)), sat_18(rhe(Bi / 2^15))), 1 + B[k] in
  Q4.14,
* h = (e + 12) / 2 rounded down, with e the stored exponent of R[k],
* G = (sat_18(rhe(Hr q / 2^h)), sat_18(rhe(-Hi q / 2^h))), with q = 4096 + m,
* C = sat_14(rhe((G D) / 2^(18 + e - h))) for I and Q, where G D is the exact
  complex product.

The shift h follows the size of conj(H) R, so G keeps about 17 significant bits
for strong and weak bins alike. The final shift 18 + e - h lies between 12
and 20. The hardware takes the part above 12 first, keeps the bits shifted out
as one sticky bit, and rounds by 2^12 in the next stage. The coefficients are
written two to a word, [13:0] C[2w] I, [27:14] C[2w] Q, [41:28] C[2w+1] I,
[55:42] C[2w+1] Q, with [63:56] zero. The lanes take the taps of one bin in
turn, lane j taking taps j + 1, j + 1 + N and so on, so a bin takes ceil(8/N)
cycles.

Two multipliers serve every bin. They form the two gain products in the cycle
that the bin arrives and the four products of G and D in two later cycles,
five cycles later for N = 1 and N = 2 and four for N = 3. Bins arrive every
ceil(8/N) cycles, so these slots never meet the gain products of a later bin.
At N = 3 every multiplier cycle is taken, so the multipliers add their rows in
one stage there, because a third stage would let the gain of the next bin
overwrite G before its second cross product.

Sequence and cycle counts
-------------------------

A solve starts when the last estimate word has been stored and
``settings_valid`` is set, and captures the modulation, the feedback enable
and the noise variance at that moment. It runs the reciprocal pass, the lag
sweeps, the recursion with the tap set and the LLR scale, and then raises
``write_request``. After ``write_grant`` it runs the coefficient pass, writing
the 256 words of the granted bank in order, sends the tap set for one cycle,
pulses ``set_done`` in the next cycle and raises ``est_ready`` in the cycle
after that.

==========================  ==================  ======  ======  ======
Step                        Cycles              N = 1   N = 2   N = 3
==========================  ==================  ======  ======  ======
reciprocal pass             539                 539     539     539
lag sweeps                  see below           4,240   2,156   1,643
recursion, taps, scale      1,476 BPSK,         1,540   1,540   1,536
                            1,540 QPSK
grant                       4 in this case      4       4       4
coefficient pass            512 ceil(8/N) + 22  4,118   2,070   1,556
start and end               5                   5       5       5
solve (estimate to ready)                       10,446  6,314   5,283
==========================  ==================  ======  ======  ======

A lag sweep takes 521 cycles for its 512 bins and the pipeline, and the
recursion's intake takes 8 cycles for each of its 1 + N ceil(8/N) lag slots.
The figures are the QPSK case ``multipath_qpsk`` of the solver unit testbench
(``tests/unit/solver/run.sh``), in which the grant came 4 cycles after the
request. The coefficient pass is two cycles shorter at N = 3, where the
coefficient multipliers add in one stage and the cross products start a cycle
earlier. BPSK solves are 64 cycles shorter, and a solve
with the feedback disabled skips the orders of the recursion (5,059 cycles
at N = 2).

Limits
------

The arithmetic has a defined result for every input. The floor on the noise
variance bounds R, so a zero channel with zero noise variance gives R = 4096
in every bin, zero lags beyond r_0, zero taps and zero coefficients. The
largest noise variance gives a nearly flat R, taps near zero and an LLR scale
near 256 A. A deep null (abs(H)^2 = 2 in one bin and 2^27 elsewhere, zero
noise variance) keeps every order of the recursion, with reflection
coefficients of magnitude 1/2, 1/3 and so on down to 1/9. The stop rules are reached only when rounding makes the
normalized lags indefinite, which the floor makes unlikely. The model checks
cover them with constructed lags, but no channel in the unit testbench reaches
them, so the RTL path of a stop is checked only by inspection.
