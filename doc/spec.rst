Jeromite-FDE specification
==========================

The equalizer ``fde`` is the frequency-domain decision-feedback equalizer for
one polarization of the 60 GHz backhaul modem. It is hardened as one flat ASAP7
block with eight SRAM macros and about 68,000 placed cells, and its datapath
runs at 1.125 GHz (889 ps). The ports, the register map and the outcome of
every collision seen at the ports are specified in the chapter
*Jeromite-FDE interface*. The solver's arithmetic is specified bit-exactly in
the chapter *Solver arithmetic*.

Function
--------

The line carries blocks of 512 symbols at 1.76 Gsymbol/s. Symbols 0 to 447 of
a block are data and symbols 448 to 511 are a 64-symbol unique word. The
unique word of block b-1 is the cyclic prefix of block b, so every block is
circular and is equalized in the frequency domain without a separate cyclic
prefix. Only the 448 data symbols reach the decoder.

The data symbols are pi/2-BPSK or pi/2-QPSK, as set by the ``CONTROL``
register and carried by the coefficient set. The unique word is pi/2-BPSK in
both modulations. It is the Golay sequence Ga64 of IEEE Std 802.11ad-2012 and
is held as a constant. After
derotation, unique-word symbol i (0 to 63) is -1 where bit i of
``64'hE414_E4EB_1BEB_E4EB`` is 1 and +1 where it is 0.

The FFT/IFFT engine lies outside the equalizer. For each block it sends the
512 frequency bins, two a cycle. The equalizer multiplies each bin by its
feedforward coefficient and returns the products, two a cycle. The engine
transforms them and returns 512 time samples in bit-reversed order, two a
cycle. The equalizer reorders the samples, subtracts an eight-tap feedback over
past decisions, decides each data symbol and sends two symbols a cycle to the
LDPC decoder as 8-bit log-likelihood ratios.

The channel estimator sends a new estimate of the 512 channel bins about every
16 us. From it and the noise-variance register the solver computes a new
coefficient set, which contains a feedforward coefficient for every bin, eight
feedback taps, the unique word's share of the feedback and an LLR scale. The
new set replaces the old one at a block boundary.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - unit
     - module
     - function
     - timing
   * - register port
     - ``fde_registers``
     - four-phase register access, settings and status, both crossings
     - ``clk_reg``, crossing on both clocks
   * - feedforward path
     - ``fde_feedforward``
     - two complex multipliers, rounding and saturation to 14 bits, output skid buffer
     - bin transfer to product valid in at most 7 cycles
   * - coefficient banks
     - ``fde_coefficient_banks``
     - two 256x64 banks, set control, write guard, one stage of the tap-set bus
     - one-cycle read
   * - sample buffer
     - ``fde_sample_buffer``
     - four 256x32 macros in two slots, bit-reversed write, natural read, tag queue
     - 256 write cycles and 224 read cycles a block
   * - feedback filter
     - ``fde_feedback``
     - derotation, eight-tap feedback, decisions, LLR scaling, output skid buffer
     - decision loop in one cycle
   * - solver
     - ``fde_solver``
     - estimator input, reciprocals, lags, Levinson recursion, unique-word share, coefficient write
     - 700 + 8,700/N cycles

Feedforward path
~~~~~~~~~~~~~~~~

Each pair of bins (bins 2m and 2m+1 of a block) is registered at the pins. In
the cycle in which the pair is registered, word m of the active bank is
addressed, so the coefficients arrive with the first multiplier stage. Two
complex multipliers form the exact products, which are rounded and saturated
to 14 bits. A two-entry skid buffer feeds the output registers. From the
transfer of a bin to its product's valid at the pin takes at most 7 cycles
while ``eng_prod_ready`` is high, and the workload run reports it as
``FIGURE ff_latency_cycles``.

Coefficient banks
~~~~~~~~~~~~~~~~~

Bank ``u_bank_a`` belongs to set 0 and ``u_bank_b`` to set 1. Word w of a
bank holds C[2w] and C[2w+1].

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [13:0]
     - C[2w] real
   * - [27:14]
     - C[2w] imaginary
   * - [41:28]
     - C[2w+1] real
   * - [55:42]
     - C[2w+1] imaginary
   * - [63:56]
     - zero

The unit also holds the set control described under
`Coefficient sets, tags and swaps`_. For a set that has never been written it
returns the unit coefficient in place of the bank's contents.

Sample buffer
~~~~~~~~~~~~~

The buffer holds two blocks in two slots. Slot b consists of macros
``u_sample_(2b)`` and ``u_sample_(2b+1)``, and each word holds one sample as
{Q, I}. A sample with natural index n (0 to 511) is stored in macro
2b + (n[8] XOR n[0]) of its slot, at address n[8:1]. The engine returns
samples rev9(2m) and rev9(2m) + 256 together, which differ in bit 8 only. The
filter reads samples 2j and 2j+1 together, which differ in bit 0 only. A write
pair and a read pair therefore each meet both macros of a slot exactly once.

A slot is written while the other is read, so no macro is read and written in
one cycle. A slot is read once all 256 of its pairs have been written. Only
read pairs 0 to 223 (the data symbols) are read. A slot is freed when the
filter's first stage has captured its pair 223, not when that read is issued.
The engine is held off while both slots hold unread pairs. The four-entry tag
queue is part of this unit.

Feedback filter
~~~~~~~~~~~~~~~

The filter derotates each sample by j^-n, so that decisions are plain BPSK or
QPSK points. The solver pre-rotates the taps to match. A tap times a decision
is then a sign change or an exchange of the real and imaginary parts, chosen
by the decision. Each cycle decides symbols 2k and 2k+1.

The feedback is split by the age of the decisions it uses. Taps over decisions
of cycles k-3 and k-4 are summed two stages ahead of the loop, together with
the derotation and the unique word's share, and kept in carry-save form. Taps
over the decisions of cycle k-2 are added one stage ahead. Inside the loop, the
two decisions of cycle k-1 select the terms of taps 1 and 2 for symbol 2k and
of taps 2 and 3 for symbol 2k+1. The term of tap 1 for symbol 2k+1 depends on
the decision of symbol 2k, which is made in the same cycle, so the loop forms
symbol 2k+1's sign for both possible decisions of 2k and lets the decision of
2k choose. A decision is the sign of the real and of the imaginary part of a
carry-save sum, taken by a carry-lookahead sign tree.

The loop registers do not hold raw decisions. Each holds a one-hot term select
(straight, exchanged, or negated in the real or the imaginary part), already
masked for the first pair of a block, so a tap times a decision costs one
and-or level. Every group of consumers (the loop, the taps of cycles k-2, k-3
and k-4, and the soft-value stage) has its own registered copy of the selects,
so that no decision bit drives more than a few tens of loads. The loop from the
select registers back to themselves is one term level, two carry-save levels
and one sign tree.

The full soft value is formed one stage after the decision and scaled to two
8-bit LLRs for each symbol over two stages (a radix-4 Booth product kept modulo
2^26 with an exact overflow flag, then the final add, rounding and saturation).
A two-entry skid buffer feeds the output registers. From the read address of a
pair to ``dec_valid`` is eight cycles with ``dec_ready`` high.

Solver
~~~~~~

The solver owns the estimator port, the channel memory ``u_channel`` and the
reciprocal memory ``u_reciprocal``. An estimate is 256 words, and word w holds
H[2w] and H[2w+1]. The estimator is held off while a solve reads the channel
memory.

A solve starts once the last word of an estimate has been written and a
settings transfer has been received since the compute reset. It captures the
settings (modulation, feedback enable and noise variance) at its start, and
the set that it produces carries them. The steps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - step
     - result
     - cycles
   * - reciprocals
     - R[k] = 1 / (\|H[k]\|^2 + max(noise variance, floor)) into ``u_reciprocal``
     - 256
   * - lags
     - r_l = sum over k of R[k] W^(kl), for l = 0 to 8
     - 4,608 / N
   * - Levinson recursion
     - order-8 feedback taps, divisions through the reciprocal unit
     - about 300
   * - unique-word share
     - S_0 to S_7
     - part of the fixed 700
   * - write guard
     - grant for the idle set
     - 0 in steady state
   * - coefficient write
     - C[k] = conj(H[k]) R[k] (1 + B[k]) into the idle bank, then the tap set
     - 4,096 / N

B[k] is the frequency response of the feedback taps. N complex MAC lanes
(the top parameter ``SOLVER_LANES``, 1 to 3, planned at 2 and set to 1) share one twiddle
generator, which is a quarter-wave table of 128 entries. When feedback is
disabled the taps and the share are zero and B[k] = 0.

The arithmetic has a defined result at its limits. The reciprocal is stored
with a mantissa and an exponent, so that bins far below the strongest keep
their precision, and a zero input saturates it. The noise variance is raised
to a fixed floor. The recursion stops at the last order whose prediction error
is above a floor and whose reflection coefficient is below one in magnitude,
and the remaining taps are zero. The order reached is read back as
``solve_order`` in ``STATUS``. The chapter *Solver arithmetic* defines
all of it bit-exactly.

The tap set travels to the filter on the tap-set bus, 531 wires that carry a
valid, the target tag, eight taps, eight share terms, the LLR scale and the
modulation.
It passes one register stage in the solver, one in the coefficient banks
halfway along the strip and one in the filter, and is then loaded into the
filter's tap-set register of that tag.

Register port
~~~~~~~~~~~~~

The register port holds ``CONTROL``, ``NOISE_VARIANCE`` and the register
side's copy of ``STATUS``, and contains both crossings with their
synchronizers. From release 1.3 it also holds the clear request of the
decoder stall flag on the register side and the flag ``decoder_stalled`` on
the compute side. Its protocol and map, and the cycle rule of the flag, are
given in the chapter *Jeromite-FDE interface*.

Number formats and rounding
---------------------------

Wherever a result is rounded, it is rounded half to even and then saturated.
For an exact rational x, rhe(x) is the nearest integer, and a tie goes to the
even integer. sat_w(v) clamps v to [-2^(w-1), 2^(w-1) - 1]. Complex values are
packed with the real part in the low half.

.. list-table::
   :header-rows: 1
   :widths: 26 16 34 24

   * - quantity
     - bits (each of I, Q)
     - format
     - where
   * - bin X[k]
     - 12
     - signed integer
     - ``eng_bin_data``
   * - coefficient C[k]
     - 14
     - signed Q3.11 (2048 is 1.0)
     - coefficient banks
   * - product P[k]
     - 14
     - signed integer
     - ``eng_prod_data``
   * - time sample y[n]
     - 16
     - signed integer, a unit symbol is 4096
     - ``eng_time_data``, sample macros
   * - derotated sample z[n]
     - 17
     - exact
     - filter
   * - tap T_l, share S_n
     - 16
     - signed, scale of y
     - tap set
   * - soft value u[n]
     - 21
     - exact
     - filter
   * - LLR scale
     - 16
     - unsigned integer
     - tap set
   * - LLR L0, L1
     - 8
     - signed integer
     - ``dec_llr``
   * - channel bin H[k]
     - 16
     - signed Q1.15
     - ``est_data``, ``u_channel``
   * - noise variance
     - 32 (real)
     - unsigned Q2.30, the scale of \|H\|^2
     - ``NOISE_VARIANCE``
   * - reciprocal R[k]
     - 16 (real)
     - mantissa and exponent
     - ``u_reciprocal``

The feedforward product is exact before its one rounding:

.. math::

   p_r = X_r C_r - X_i C_i, \qquad p_i = X_r C_i + X_i C_r

   P_r = \mathrm{sat}_{14}(\mathrm{rhe}(p_r / 2^{11})), \qquad
   P_i = \mathrm{sat}_{14}(\mathrm{rhe}(p_i / 2^{11}))

The feedback filter works on the data symbols n = 0 to 447 of a block with the
set s that the block carries. Everything up to the LLR is exact, with no
rounding or saturation:

.. math::

   z[n] = y[n] \, j^{-n}

   u[n] = z[n] - [n < 8] \, S_n - \sum_{l=1}^{\min(8, n)} t(T_l, d[n-l])

The derotation is exact, so z[n] is (y_r, y_i), (y_i, -y_r), (-y_r, -y_i) or
(-y_i, y_r) for n mod 4 equal to 0, 1, 2 or 3. The decision is
d[n] = (s_r, s_i) with s_r = [Re u[n] < 0]. For QPSK, s_i = [Im u[n] < 0], and
for BPSK, s_i = s_r. A tap's term is chosen by the decision as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - decision (s_r, s_i)
     - t(T, d)
     - as (real, imaginary)
   * - (0, 0)
     - T
     - (T_r, T_i)
   * - (1, 0)
     - jT
     - (-T_i, T_r)
   * - (1, 1)
     - -T
     - (-T_r, -T_i)
   * - (0, 1)
     - -jT
     - (T_i, -T_r)

For l > n the decision d[n-l] would be unique-word symbol 64 + n - l of the
previous block. Those terms are known in advance, and the solver folds them
into S_n. The LLRs are

.. math::

   L_0 = \mathrm{sat}_8(\mathrm{rhe}(\mathrm{Re}\,u[n] \cdot \mathrm{scale} / 2^{16})), \qquad
   L_1 = \mathrm{sat}_8(\mathrm{rhe}(\mathrm{Im}\,u[n] \cdot \mathrm{scale} / 2^{16}))

and L_1 is 0 for BPSK. The solver's reciprocal, lags, recursion, share and
scale are defined in the chapter *Solver arithmetic*.

Coefficient sets, tags and swaps
--------------------------------

A coefficient set is one bank with one tap set. Set 0 is ``u_bank_a`` with
tap set 0, and set 1 is ``u_bank_b`` with tap set 1. A set also carries the
share, the LLR scale and the modulation captured by the solve that wrote it.
After a compute reset set 0 is active, neither set has been written and no
swap is pending. A set that has never been written reads as the default set
in the table below, so the equalizer works with a unit coefficient and no
feedback until the first solve ends.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - field
     - default
   * - C[k], every k
     - (2048, 0)
   * - T_1 to T_8, S_0 to S_7
     - 0
   * - LLR scale
     - 256
   * - modulation
     - pi/2-BPSK, whatever ``CONTROL`` holds

The feedforward path takes the active set's tag when it admits a block's first
bin. If a swap is pending at that moment, the swap happens first (the other
set becomes active and the swap is no longer pending), and the block uses the
new set. Every bin of a block uses the tag taken at its first bin.

When a block's first product is transferred to the engine, its tag is pushed
into the four-entry tag queue. When a returned time block's first pair
arrives, the sample buffer pops a tag, and every pair of that block carries it
through every filter stage. Each stage reads the taps, share, scale and
modulation of its own pair's set, so a block is decided wholly with its own
set, even while the next block, with the other set, is in the stages behind
it. A time block that arrives with the tag queue empty was sent before a
compute reset, and is dropped.

A block is reserved from the admission of its first bin until its tag is
popped. A first bin is admitted only while fewer than four blocks are
reserved, so the queue cannot overflow.

Each set has an in-flight count of its blocks. It is raised when a block's
first bin is admitted, and lowered when the block's pair 223 leaves the LLR
stage or when the sample buffer drops a popped block.

The solver writes a set only under the write guard. After the Levinson and
share steps it asks to write. The grant targets the set that is not active,
and is given only in a cycle in which no swap happens at the feedforward input
and only when the target's in-flight count is zero. The grant cancels a
pending swap, because the pending set is the target that is about to be
overwritten. The solver then writes the 256 bank words and sends the tap set.
Only after both is the target marked as written and the swap set pending, and
the solve ends. A block therefore only ever uses a complete set.

If a first bin with a pending swap arrives in the cycle in which the grant
would be given, the swap happens first and no grant is given. The newly idle
set then holds blocks in flight, and the solve waits until they have left the
filter. In steady state the blocks of the idle set have drained long before
the next solve asks to write, and the grant comes at once.

Stall and back-pressure
-----------------------

Each output has its own stall. The decoder's ``dec_ready`` is registered once
at the north edge. That register (``dec_ready_q``) stalls the sample-buffer
read and every filter stage, and takes effect in the next cycle. The engine's
``eng_prod_ready`` is registered the same way and stalls the feedforward path.
A pipeline advances in a cycle in which its ready register is high, its output
skid buffer is empty, or the compute reset is asserted. Otherwise every stage
of it holds.

The ready pin itself also reaches the output skid buffer, and only it. A
transfer happens in the cycle in which valid and ready are both high at the
pins, so the skid buffer must know in that cycle whether its head word has
left, to present the next one or to keep the word that the pipeline delivers.
Its pop and load logic therefore takes the ready pin directly, a few gates
deep. Every other use, the stall included, takes the registered ready.

The stall drives the enables of a few clock gates, one for each group of
stages, and the address select of the macros that the pipeline reads. It does
not drive the enable of every flop, so the stall net has a fanout of tens.
The fanout, buffer depth and worst slack of the stall net are read from the
routed database in the routing run.

A macro's clock is never gated. In a frozen cycle the read address presents
again the word in flight, with the chip enable high, so the macro reads that
word again. Dropping the chip enable instead would make the macro model drive
X. This holds for the active bank under ``eng_prod_ready`` and for the two
reading sample macros under ``dec_ready``.

The two-entry skid buffer at each output holds what the pipeline produced in
the cycle before the freeze took effect. Because a pipeline advances while its
skid buffer is empty, it produces a valid without waiting for ready, and an
engine or decoder whose ready waits for valid cannot deadlock it. The input
readies (``eng_bin_ready``, ``eng_time_ready``, ``est_ready``) are registers.
``eng_time_ready`` follows the slots of the sample buffer and does not follow
``dec_ready`` directly.

The decoder stall flag of release 1.3 (``STATUS[3]``) is the one use of the
ready pin outside the skid buffer. It must see the stall in the cycle in which
it happens, because a registered ready is a cycle late and would count the
first transfer of a decoder whose ready follows valid as a stall. The stall
term is therefore formed beside the decoder port from the output valid
register and the ready pin, the skid buffer's own hold term, and is carried
along the north edge to the flag in the register port. That path lies within
the 360 ps input budget of the decoder port and is timed like every other
input path.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 889 ps (1.125 GHz)
     - 10 ns
     - every datapath, memory and the solver
   * - ``clk_reg``
     - 5 ns (200 MHz)
     - 10 ns
     - register port and its half of each crossing

The two clocks are asynchronous. The setup uncertainty is 27 ps and the hold
uncertainty 8 ps on both, and hold is checked at the SS and FF corners.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 100 MHz on both clocks

Each clock has its own active-low reset, ``rst_n`` for ``clk`` and
``rst_reg_n`` for ``clk_reg``. Each passes a two-stage synchronizer of its own
clock and is then applied synchronously, because ASAP7 has no scan flop with
an asynchronous reset. Only control registers (valid bits, counters, state
machines and flags) are reset. When ``test_mode`` is 1 the synchronized resets
are held inactive. The shortest reset that each pin must give is stated in
the chapter *Jeromite-FDE interface*.

Full scan uses the ASAP7 ``SDFH`` flops. They have only a QN output, so every
flop inverts the chain data that passes through it. The chains are stitched by
location after global placement into 16 chains of nearly equal length and at
most 700 flops, spare flops included. Chains 0 to 14 hold ``clk`` flops.
Chain 15 holds the westmost ``clk`` flops, ending with ``spare_flop_junction``,
and then every ``clk_reg`` flop. In shift mode both clocks are driven in phase,
so the one change of clock goes from the later ``clk`` tree to the earlier
``clk_reg`` tree, where hold cannot fail. Clock gating uses ``ICGx*`` cells with the
test enable tied to ``scan_en``. Clock gates, synchronizers and SRAMs are
instantiated only through their wrappers (``fde_clock_gate``, ``fde_sync``,
``fde_sram_256x32`` and ``fde_sram_256x64``).

Reset of one domain
~~~~~~~~~~~~~~~~~~~

While the compute reset is asserted, every unit on ``clk`` is cleared to
empty. That covers both pipelines, both skid buffers, the slots of the sample
buffer, the tag queue, the reservations and in-flight counts, a solve in
progress and a partly received estimate. The set control returns to set 0
active, with neither set written and no swap pending, and the status and
the decoder stall flag to zero.
The compute side of both crossings is reset and the copy of the settings is
marked as not received. Every stall-controlled clock gate is forced open
(enable is advance or reset), so every stage is cleared even while the engine
or decoder holds its ready low. Every valid and ready output on ``clk`` is
low. The macros keep their contents, which are unused until rewritten. The
register domain carries on, and ``CONTROL`` and ``NOISE_VARIANCE`` keep their
values. A clear request of the stall flag stays raised and goes with the
settings that the compute side fetches after the reset.

While the register reset is asserted, ``CONTROL``, ``NOISE_VARIANCE`` and the
register side's ``STATUS`` take their reset values, ``reg_ack`` is low and
requests are ignored. The register side of both crossings is reset, and the
clear request of the stall flag is raised, so the reset values cross with a
clear. The compute domain carries on with the settings it holds, and a solve
in progress keeps the settings it captured. The stall flag is kept until that
clear is taken.

Settings and status crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The settings (``CONTROL`` and ``NOISE_VARIANCE``, 34 bits) cross from
``clk_reg`` to ``clk`` as held data under a four-phase handshake, and the
request and acknowledge each pass a two-stage synchronizer. The status
(active set, solve running, swap pending and the 16-bit solve count, 19 bits,
with one refresh flag) crosses back the same way. It also carries the 4-bit
order of the last solve, which changes in the same cycle as
the solve count, so 23 bits cross. From release 1.3 the settings carry the
clear request of the decoder stall flag as a 35th bit and the status carries
the flag as a 24th, and a change of the flag raises a status transfer like a
change of any other field. No other signal crosses between the domains.

The clear request is not register contents but a request: a write of
``CONTROL`` with bit 2 set raises it, the register reset raises it, and only
the start of a settings transfer takes it into the held data and drops it. A
request raised in the cycle in which a transfer starts stays raised for the
next transfer. The compute side clears the flag in the cycle in which it takes
a transfer whose clear bit is set, unless a stall reaches the flag in that
cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - side
     - sends a transfer
   * - register
     - after a write to ``CONTROL`` or ``NOISE_VARIANCE``, after ``rst_reg_n`` ends (its reset values, as if written), and when a status transfer arrives with the refresh flag set
   * - compute
     - when the status changes, after ``rst_n`` ends (with the refresh flag set, which asks for a fresh copy of the settings), and after every settings transfer it receives (with the refresh flag clear)

Data is held from the request until the handshake has completed. A change
that occurs during a handshake is sent in one further transfer, with the
values at the time that transfer starts, so intermediate values may be
skipped but the latest always crosses. A reset of either domain ends a
handshake in progress from that side. After its own reset, a side starts its
first transfer only once the other side's acknowledge, sampled through its
synchronizer after the reset, is low. Without this a stale acknowledge left
from before the reset would complete the new transfer at once.

A solve does not start until the compute side has received a settings
transfer since its reset. These rules make the settings in use and the
settings read back agree after a reset of either domain alone, and make the
status read back correct after a reset of the register domain alone.

Memories
--------

Every macro is single-port with no write mask and a one-cycle read. The
Liberty models are typical only, with an access time of 218 ps and a setup
and hold of 50 ps. Their paths carry a 10% derate, and every figure that rests
on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 26 12 12

   * - instance
     - macro
     - size (um)
     - contents
     - writer
     - reader
   * - ``u_channel``
     - ``fakeram_256x64``
     - 16.72 x 42
     - H[2w], H[2w+1]
     - estimator
     - solver
   * - ``u_reciprocal``
     - ``fakeram7_256x32``
     - 8.36 x 42
     - R[2w], R[2w+1]
     - solver
     - solver
   * - ``u_bank_a``, ``u_bank_b``
     - ``fakeram_256x64``
     - 16.72 x 42
     - C[2w], C[2w+1]
     - solver
     - feedforward path
   * - ``u_sample_0`` to ``u_sample_3``
     - ``fakeram7_256x32``
     - 8.36 x 42
     - one time sample
     - engine samples
     - feedback filter

Floorplan
---------

The block is a 4:1 strip between two neighbours. The engine lies along the
south long edge and the decoder along the north edge, and the estimator and
register port enter on the west edge. The core is sized from the first
synthesis, as derived under `Outline`_, and is fixed at RTL freeze.

The macros are 42 um tall in a core of about 67 um, so every macro stands
flush against the north or the south core edge with a halo of about 2 um, and
leaves a band of about 23 um for logic beside it. Macro pins are on one side
edge (M4), so the macros stand in facing pairs, MY beside R0, around a shared
pin channel that holds their address, data and hold buffers. The macros
alternate between the edges so that the logic forms one connected region, and
every unit sits against the edge that it talks to.

.. list-table::
   :header-rows: 1
   :widths: 12 16 30 42

   * - section
     - x (first estimate)
     - macros
     - logic
   * - west
     - 0 to 115 um
     - ``u_channel`` and ``u_reciprocal``, a pair on the south edge
     - register port and crossing at the west edge, estimator input, solver in the north band and around the pair
   * - middle
     - 115 to 175 um
     - ``u_bank_a`` and ``u_bank_b``, a pair on the north edge
     - feedforward path in the south band, under its engine pins
   * - east
     - 175 to 270 um
     - ``u_sample_0`` to ``u_sample_3``, two pairs on the south edge
     - sample-buffer control in the pair channels, feedback filter in the north band under the decoder pins

The sections are split by the cell area of their units, so that each starts
near the same density. The solver holds about half of the logic and takes the
widest section. The x ranges are rescaled with the core width once the first
synthesis gives the area.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - pins
     - edge
     - place
   * - ``eng_bin_*``, ``eng_prod_*``
     - south
     - under the feedforward path, middle section
   * - ``eng_time_*``
     - south
     - under the sample buffer, east section, routed over the macros on M5 to M7
   * - ``dec_*``
     - north
     - over the feedback filter, east section
   * - ``est_*``, ``reg_*``, ``clk_reg``, ``rst_n``, ``rst_reg_n``
     - west
     - beside the register port and the estimator input
   * - ``clk``
     - north
     - midpoint of the edge
   * - ``scan_*``, ``test_mode``
     - east
     -

The stall register stands at the decoder pins, so the stall net stays within
the east section. The widest bus across the middle section is the tap-set bus
from the solver to the filter, about 150 um over the coefficient banks. It has
a register stage at each end and one halfway, and needs no timing exception. The
twiddles stay inside the west section.

Signals route on M2 to M7. The power grid has M1 and M2 rails, M5, M6 and M7
straps, and M8 and M9 straps at the top's pitch. The M9 straps are the block's
supply pins and the feed points for the static IR-drop check. Macros join the
grid from their M4 stripes through M5 straps over them.

``clk`` enters at the middle of the north edge, and its trunk runs east and
west along the centre line. The macros' clock pins hang on the register tree
rather than on a tree of their own.

Sizes and margins
-----------------

The figures below are derived from the targets. Measured figures come from
the runs named with them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - figure
   * - period at SS, 0.63 V, 100 C
     - 889 ps
   * - setup and hold uncertainty
     - 27 ps and 8 ps, hold also at FF
   * - OCV derate
     - 5% early and late on cells and nets, 10% on the SRAMs
   * - logic per stage
     - about 700 ps
   * - port registers
     - within 44 ps of the mean clock arrival
   * - line rate
     - at least 1,760 Msymbol/s, about 2,180 expected
   * - solve
     - 700 + 8,700/N cycles, at most 18,000
   * - feedforward latency
     - at most 7 cycles
   * - cells as placed
     - about 68,000 (first estimate 50,000, corrected after trial synthesis)
   * - SLVT
     - at most 35% of cells, LVT free
   * - starting utilization
     - 52%
   * - static IR drop
     - 3% of the supply on each rail

Line rate
~~~~~~~~~

At 1.76 Gsymbol/s a 512-symbol block arrives every 290.9 ns, which is one
block every 327.3 ``clk`` cycles. The equalizer needs 256 cycles for the bins
of a block (512 bins, two a cycle), 256 for its products and 256 for its time
samples, and 224 for its LLRs (448 symbols, two a cycle). At full rate the
line therefore uses 256 / 327.3 = 78% of the capacity.

With ``dec_ready`` low on a random 15% of cycles, a block's 224 output cycles
stretch to 224 / 0.85 = 263.5 cycles, and the output side sets the pace. The
workload run (``FIGURE line_rate_msps``) counts (n - 1) x 512 symbols over the
time between the first and the last of n block completions, with the engine
model offering blocks back to back, so it should read about
512 / 263.5 x 1,125 = 2,180 Msymbol/s against the 1,760 required.

Solve time
~~~~~~~~~~

The variable part of a solve is the 4,608 complex MACs of the lags and the
4,096 of the coefficient write, about 8,700 in all, spread over N lanes. The
fixed part holds the reciprocal pass (256 cycles), the Levinson recursion
(about 300 cycles) and about 150 cycles for the share, the pipeline fill and
the tap-set transfer. The estimator's update interval of 16 us is 18,000
cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - N
     - cycles
     - time
     - share of 18,000
   * - 1
     - 9,400
     - 8.4 us
     - 52%
   * - 2
     - 5,050
     - 4.5 us
     - 28%
   * - 3
     - 3,600
     - 3.2 us
     - 20%

N is set between 1 and 3 after the first synthesis, to bring the placed design
nearest 50,000 cells. The first synthesis came out far above the plan at every
N (run record *Trial 1*), so N is 1. The table gives the plan's cycle counts.
The built solver takes more, because its recursion and divider are pipelined
deeper; the chapter *Solver arithmetic* gives its counts. The workload run
gives ``FIGURE solve_cycles``, counted from the transfer of the last estimate
word to ``est_ready`` high.

Stage budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period at SS
     - 889
   * - setup uncertainty
     - -27
   * - clock-to-QN of ``SDFHx1`` at SS, RVT
     - about -100
   * - setup of ``SDFHx1`` through its scan mux
     - about -30
   * - 5% late derate on the launch path
     - about -30
   * - clock skew, at most
     - -35
   * - logic and wire per stage
     - about 665

The skew line is the spread of the compute clock's register arrivals at SS
on the routed extraction, gated branches included. It is the most that the
worst stages can give up: at global route in trial 9 the worst paths kept 5 to
7 ps with launch and capture 38 ps apart after reconvergence credit. The
clock tree check holds the tree to it (``checks/clock_tree.py``). Trial 4's
tree spread over 82.4 ps.

A stage that starts at a macro output loses the access time with its 10%
derate (240 ps) instead of a clock-to-Q, and keeps about 570 ps. That is why
macro outputs are registered before much logic is done on them.

The decision loop is one term level, two carry-save levels and one
carry-lookahead sign tree, with the choice between the two candidate signs of
symbol 2k+1 after it. Its delay is reported from the trial-netlist run in
runs/.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - outside delay
     - left inside the block
   * - engine and decoder
     - 360 ps
     - 529 ps, about 470 ps to an input register and 400 ps from an output register
   * - estimator
     - 440 ps
     - 449 ps, about 390 ps to an input register
   * - register port
     - 2.5 ns of 5 ns
     - about 2.4 ns

An engine or decoder port has room for a pin buffer and a short wire, but not
for logic and a route along the strip. Every engine and decoder input is
therefore registered at its pin, and every output leaves a register at its
pin with no logic after it. The one exception is the ready of each output
interface, which also drives its skid buffer's pop and load logic (see
*Stall and back-pressure*). From release 1.3 the decoder's ready also reaches
the stall flag by the register port, about 300 um away, through a chain of
buffers with no logic between the skid buffer's hold term and the flag's
register, so that the 529 ps hold the buffers and the wire. The port registers must lie within 44 ps (5% of
the period) of the mean clock arrival, at every corner. They sit at pins from
the estimator at the west edge to the decoder at the east end, so the clock
tree balances them around its entry at the north midpoint.

Outline
~~~~~~~

The core is sized from the measured area of the first synthesis after the
swap to scan flops (``SDFHx1`` is 0.365 um^2 against 0.292 um^2 for
``DFFHQNx1``). The eight macros take 3 x 702.2 + 5 x 351.1 = 3,862 um^2.

.. math::

   A_\mathrm{core} = (A_\mathrm{cells} + 3862\ \mathrm{um}^2) / 0.52,
   \qquad W = \sqrt{4 A_\mathrm{core}}, \qquad H = W / 4

The first estimate was about 5,600 um^2 of cells (37,000 to 38,000
synthesized cells with 9,000 flops), which gave a core of about 18,200 um^2.
The frozen RTL (commit 1a9944e) measures 9,894.6 um^2 of standard cells after
the scan swap, so the core is (9,894.6 + 3,862.3) / 0.52 = 26,455 um^2. Rounded
to eight-row steps in height and 0.432 um steps in width, the outline is fixed
at RTL freeze as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - figure
   * - die
     - 326.592 x 86.4 um, 28,218 um^2
   * - core
     - 322.272 x 82.08 um, 2.16 um inside each die edge
   * - starting utilization
     - 52.0% (measured on trial 4)

The outline is one of the specification's limits (``die_area_um2`` at most
28,218 um^2), and later runs take it as given instead of deriving it from
their own cell area. The floorplan check in CI holds the starting utilization
to 52% within a point.

Fill
~~~~

Every free site of the core rows is filled with the kit's filler cells
(``FILLER_ASAP7_75t_L`` and ``FILLERxp5_ASAP7_75t_L``) in the hand-off database
and the GDS, so that the wells and implants of each row are continuous, as a
placed block is expected to be. Decap cells are not used, because cells added
after routing can break spacing to the wires. Metal fill is left to the chip,
because the kit's deck has no density rule for a block and fill shapes inside
the block would only constrain the top's own fill and routing.

Cell budget
~~~~~~~~~~~

The first plan was 37,000 synthesized cells at N = 2 and about 50,000 placed.
Trial synthesis came out far above it at every N, and with N = 1, the nearest
that N allows, the frozen RTL synthesizes flat to 68,297 cells and places at
about 68,000 (67,745 in trial 3). The estimate is corrected to that measured
count. The locked cells ceiling of 140,000 is twice the corrected estimate.

Each unit's measured count comes from ``make unit-sizes``, a hierarchical
synthesis of the frozen RTL with the flow's settings. Kept boundaries stop
optimization across units, so its total (76,405) lies 12% above the flat
count.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - unit
     - plan (N = 2)
     - measured (N = 1)
     - reason for the difference
   * - solver
     - 18,000
     - 45,289
     - see the rows below
   * - of which Levinson recursion
     - 2,500
     - 15,747
     - a 24 x 13 multiplier, a 52-bit accumulator and the recursion's
       registers
   * - of which MAC lanes
     - 7,000 (two)
     - 8,821 (one)
     - a lane is about 8,800 cells, not 3,500, since the timing fixes of
       trial 1 gave it three multipliers and carry-save accumulation
   * - of which coefficient write
     - 4,000
     - 8,232
     - two multipliers and seven wide adders
   * - of which reciprocal
     - 3,000
     - 4,047
     - three wide adders in the divider
   * - of which twiddles, control and selects
     - 1,500
     - 8,442
     - registered operand selects and chunked wide sums, added for timing
       in trial 1
   * - feedback filter, both tap sets included
     - 10,000
     - 17,921
     - LLR scaling (6,317) has no line of its own in the plan, and the
       registered term selects and carry-save presum were added for timing
       in trial 1
   * - feedforward path
     - 6,000
     - 8,646
     - multiplier rows and four rounding adders
   * - sample buffer and tag queue
     - 1,400
     - 973
     -
   * - coefficient banks
     - 300
     - 2,582
     - the registers of the tap-set bus to the filter
   * - register port and crossings
     - 800
     - 994
     -
   * - total
     - about 37,000
     - 76,405 (68,297 flat)
     -

Placement adds buffers, the clock tree and hold cells. SLVT cells may make up
at most 35% of the placed cells, and LVT cells are not limited.

Static IR drop
~~~~~~~~~~~~~~

The static drop must stay within 3% of the supply on VDD and on VSS each,
measured from the M9 supply pins at the power of the workload run. The macros
are counted at 3 mW for each 256x64 and 2 mW for each 256x32, which is
3 x 3 + 5 x 2 = 19 mW in all. The rest of the power comes from the power run
on the workload's activity, and the IR run gives the drop.

Verification
------------

The self-checking testbench ``tb/fde_tb.sv`` drives the equalizer at its
ports only. The engine, the decoder, the estimator and the register master are
models inside it. Every product and LLR is checked bit-exactly against the
vectors that the reference model writes (``model/gen_cases.py``), under the
set that each block may use by `Coefficient sets, tags and swaps`_. In every
cycle the testbench also checks the first flags, that each output holds until
its transfer, that each ready is low only for a cause that the chapter
*Jeromite-FDE interface* lists, the outputs during and after each reset, and
the register port's acknowledge. A run is one ``+test=`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - case
   * - ``workload``, seeds 1 and 2
     - blocks back to back with ``dec_ready`` low on a random 15% of cycles, a BPSK and a QPSK solve, no lost or repeated symbol, and the line rate, solve time and feedforward latency
   * - ``product_stall``
     - ``eng_prod_ready`` low on 30% and ``dec_ready`` on 15% of cycles across a solve
   * - ``compute_reset``
     - ``rst_n`` alone during a solve and in plain traffic, with a stale time block and pairs without a first flag after it, shortest resets swept across the status handshake of a solve's end, and ``STATUS`` held through a compute reset
   * - ``register_reset``
     - ``rst_reg_n`` alone during a ``STATUS`` read, after one and after three writes, once with a write request held across it, then the read-back and a solve on the settings read back
   * - ``swap_in_flight``
     - ``dec_ready`` held low while a block of the set to be written is inside, and across a change from BPSK to QPSK
   * - ``limits``
     - the null channel with a noise variance of 0, the all-zero channel, the largest noise variance, the magnitude sweep, and the echo channel with the boundary blocks
   * - ``estimate_during_solve``
     - words before any ``est_first``, a restarted estimate, an estimate offered during a solve, a write during a solve, a whole estimate without ``est_first``, a write acknowledged 16 ``clk_reg`` cycles before an estimate's word 255, and one acknowledged just over a cycle after it
   * - ``solve_before_swap``
     - a second solve granted before any block has used the first solve's set, with first bins during its write
   * - ``ready_after_valid``
     - ``eng_prod_ready`` and ``dec_ready`` raised only after valid
   * - ``reset_stalled``
     - ``rst_n`` while both outputs are stalled and a solve writes its bank
   * - ``registers``
     - reset values, address decoding, write return values, ``STATUS`` through solves and swaps, and first bins from five cycles before to one cycle after ``est_ready`` rises

From release 1.3 every ``STATUS`` read is also checked against the stall flag
under the bounds of *Decoder stall flag* in the interface chapter, and the
runs below are added. Release 1.3's bench keeps twelve runs, which is as many
as sign-off takes, so a run may chain tests by name, with both domains reset
between them (``+test=product_stall,stall_clear,stall_clear_merge``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - test
     - case
   * - ``workload_ready_high``
     - the workload with ``dec_ready`` high throughout, in which ``STATUS[3]`` never reads 1
   * - ``ready_equals_valid``
     - ``dec_ready`` equal to ``dec_valid`` in every cycle over about six blocks and a solve, with ``STATUS`` read back to back, in which ``STATUS[3]`` stays 0
   * - ``stall_clear``
     - stall, clear, stall and clear, with ``STATUS`` read back to back
   * - ``stall_clear_merge``
     - with the flag set and ``dec_ready`` high, ``CONTROL`` with bit 2 at 1, ``NOISE_VARIANCE``, then ``CONTROL`` with bit 2 at 0 and at 1, at four to seven ``clk_reg`` cycles an access, and a clear at each place of a train of six writes followed at once by ``CONTROL`` written back without it
   * - ``stall_clear_register_reset``
     - with the flag set, ``rst_reg_n`` pulsed with a ``CONTROL`` write (bit 2 at 0) held across it, or first seen at the fourth to seventh ``clk_reg`` edge after the pin rises
   * - ``stall_resets``
     - ``rst_n`` alone and ``rst_reg_n`` alone in traffic, each with an access in the first cycle after the reset ends
   * - ``stall_status_bits``
     - ``NOISE_VARIANCE`` read back with bits 2 and 3 set in every combination, and ``STATUS`` during a pending swap with the flag at 0 and at 1
   * - ``control_stall_clear``
     - ``CONTROL[2]`` reads 0 in the cycle after a write of it at 1, also while a clear is in flight

From release 1.4 the runs below are added, chained to ``register_reset`` and
``reset_stalled``. A read after a register reset must return 0 until a status
has arrived, and afterwards a status that the bench expected at some moment
since the domain entered reset and within the 16 ``clk_reg`` cycles before the
read was first seen. Each chained test restarts the watchdog.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - test
     - case
   * - ``register_reset_status``
     - a ``CONTROL`` write of the current value 12 ``clk_reg`` cycles before a solve ends, and ``rst_reg_n`` held low for 30 cycles from 0 to 4 cycles after the write's ``reg_ack``, so that a status transfer is open as the domain enters reset and the solve ends during it, in 11 episodes with ``STATUS`` read back to back after each, the first read held across the reset or first seen at the first edge after it
   * - ``register_reset_status_random``
     - register resets of 4 to 40 cycles at random moments around solve ends in sustained traffic, most after a ``CONTROL`` write, with the same checks, 13 to 20 resets a seed

The crossing alone is also run at unit level on release 1.4's RTL (``make
crossing-unit``). ``fde_registers`` with both reset synchronizers takes random
register accesses, compute-side status changes and stalls, and register and
compute resets alone, overlapping in either order and back to back, with
``clk`` stopped across the register reset in two of the six seeds. About
10,000 register resets are run. Every status that the register side takes
must have been captured after the last register reset ended, every ``STATUS``
read must be 0 or a status of the last 16 ``clk_reg`` cycles, the settings must
be a pair that the registers held at one moment, and ``STATUS[3]`` must follow
*Decoder stall flag*. The bench fails on release 1.3's status receiver and on
one that does not wait for the synchronizer, the latter only with ``clk``
stopped (``make crossing-unit-bad``).

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants``
runs the twelve runs, then coverage and the mutants check over them. On the
RTL and testbench of release 1.2 (release 1.1's function) the runs cover
98.5% of the lines (2,026 of 2,056) and 97.1% of the branches (826 of 851),
against 90% each.

The mutants check draws 30 mutants over all modules and 20 more in control
logic, and at least 26 and 14 of them must be caught. A mutant that its proof
shows to change no output, or that its rules set aside, is replaced by a new
draw. One of each draw was replaced in that run (a reset condition in the
filter was set aside, and a reset constant of a synchronizer was proved
equivalent), so 52 mutants were run and 50 count. The testbench catches 28 of
the first 30 and 17 of the 20 in control logic, 45 of the 50. Five survive,
two of the first draw and three of the second, and the check's proof decided
none of them.

Each survivor was applied by hand to a copy of the RTL and simulated beside
the unchanged RTL through the twelve runs, with every output of both compared
in every cycle of its clock. None changes an outcome that this specification
or the chapter *Jeromite-FDE interface* fixes, so no test can be written for
it without fixing what they leave free.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - mutant
     - change
     - seen at the ports
     - reason
   * - 12, all modules
     - ``noise_write`` inverted in the update of ``settings_dirty`` in ``fde_registers``
     - The settings are marked as pending in every ``clk_reg`` cycle but that of a ``NOISE_VARIANCE`` write, so the unchanged settings cross every 6 cycles and the compute side answers each transfer with its status. In ``register_reset`` one ``STATUS`` read after each ``rst_reg_n`` returned the current status where the unchanged RTL still returned 0. Nothing else differed.
     - A write still crosses in the next transfer, and both bounds of *Settings and status crossing* in the interface chapter hold. How many transfers cross is not seen at the ports, so the change costs power only.
   * - 25, all modules
     - test enable of the tap-set input gate ``u_gate_tapset_input`` in ``fde_feedback`` held at 1
     - The tap-set input register loads in every cycle instead of only after a valid tap-set word. No output differed.
     - The register is read only when a tap set is loaded, one cycle after a valid word, and the halfway stage of the tap-set bus holds that word until the next transfer. The same word is loaded either way, and only clock power changes.
   * - 93, control
     - load enable of the LLR scale in the halfway stage of the tap-set bus in ``fde_coefficient_banks`` inverted
     - The scale register loads in every cycle except that of a transfer. No output differed.
     - The Levinson recursion sets the scale before the solve asks to write and holds it through the grant and the 4,096-cycle coefficient write. The scale in the cycle before a transfer is therefore the scale of the transfer.
   * - 96, control
     - ``granted`` stuck at 0 in ``fde_coefficient_banks``
     - The write grant is given again in the cycle after it, while the solver's request is still high. No output differed.
     - The second grant reaches the solver after it has left its request state, where nothing reads the grant. The first grant has cancelled any pending swap, so the active set and the write target cannot change in between.
   * - 108, control
     - ``granted`` inverted in its hold term (``granted | grant``) in ``fde_coefficient_banks``
     - A waiting solve can be granted only in every other cycle, so a grant that waited for the idle set to drain or for a swap may come one cycle later, and the solve ends and ``est_ready`` rises one cycle later. No output differed in the twelve runs. In a copy of ``swap_in_flight`` with its decoder hold one or three cycles longer, ``est_ready`` rose one cycle later and every product and LLR was unchanged.
     - The solve time is bounded but not fixed to the cycle, and a block whose first bin comes in the four cycles before ``est_ready`` rises may use either set. After a cycle of waiting no swap is pending, so the later grant cannot change the set of any block.

The testbench holds the bounds of *Settings and status crossing* in the
interface chapter as they are stated. A ``STATUS`` read whose request is first
seen 16 ``clk_reg`` cycles or more after the status may last have changed must
return the current status. That moment is taken as the latest that the
interface chapter allows. It is four ``clk`` cycles after word 255 for the
start of a solve, the rise of ``est_ready`` for its end, the first bin of the
block for a swap, and the fourth rising edge after the pin rises for the end of
either reset, so after a reset the 16 cycles are counted from that edge and not
from the pin. The read that would cross the bound is held back, so that it is
performed at the first ``clk_reg`` edge at or after the bound.

In ``estimate_during_solve`` the estimator holds word 254 of an estimate and
then sends words 254 and 255 back to back, because a held word 255 would make
``est_ready`` drop in every other cycle. A write of ``NOISE_VARIANCE``, which
waits behind a transfer of ``CONTROL``, is acknowledged so that word 255
transfers at the first ``clk`` edge 16 ``clk_reg`` cycles or more later
(80.4 ns in the run). That solve must give the set of the new settings
bit-exactly. A second write is requested just after the first ``clk_reg`` edge
that follows word 255, so that it is acknowledged more than one cycle after
that word (5.7 ns in the run). That solve must give the set
of the old settings, and the next solve the set of the new ones. A write
acknowledged between these two limits may go either way by the interface
chapter, so no run checks which settings its solve uses. With these checks the
coverage and the mutant counts above are unchanged, and the five survivors
pass both.

Solve order
~~~~~~~~~~~

Each solve word of the vectors carries the order that the model's recursion
reaches for that case. A notch channel in ``limits``, full scale in every bin
but 17 zero bins, has a first reflection coefficient whose squared magnitude
is 0.989.

Every ``STATUS`` access is checked to pair the solve count with the order of
that same solve. The count and order from before a compute reset are accepted
until the zero status must have crossed after it, and a read first seen 16
``clk_reg`` cycles or more after the last change must show the current count
and order. Every run reads the order back after each solve that it makes,
once a block has taken the new set. ``STATUS`` is also read back to back
across the solve ends at which the order changes. In ``solve_before_swap`` it
falls to 0 with a solve without feedback and rises to 8 with the next. In
``compute_reset`` and ``reset_stalled`` the reads start in the first
``clk_reg`` cycle after ``rst_n`` ends and run to the end of the first solve,
and in ``register_reset`` they cover the solve after each ``rst_reg_n``. A
third register reset in ``register_reset`` holds a ``STATUS`` read across it,
which must return 0 or the current status, and the current status within the
bound.

The runs see the orders 0 and 8 only. No estimate can stop the recursion
short of order 8, because the floor on the noise variance bounds the spread of
the reciprocals to 2^13. The prediction error of every order then stays above
2^-13 of E_0, and every reflection coefficient below one, while the error
floor is at most 2^-15 of E_0. The orders 1 to 7 are therefore not seen at the
ports, and no limits case stops short there.

Every order is shown at unit level instead. ``make levinson-unit`` runs
``fde_levinson`` with ``fde_reciprocal``, wired as the solver wires them
during the recursion, on 13 lag sets built from chosen reflection
coefficients. A set is kept only when the model's recursion reaches the
intended order with the intended stop. The cases cover feedback disabled
(maximum order 0), a full order-8 solve, and stops at orders 0 to 7, by a
reflection coefficient of one or more (one of them exactly one) and by the
prediction-error floor. Each case compares ``reached``, the final and sent
taps, the unique-word share and the LLR scale with the model, and all 13
pass. Copies of the recursion with ``reached`` one too high, or with its
bit 2 stuck at 0, fail 13 and 5 cases (``make levinson-unit-bad``). The path
from ``reached`` through ``solve_order`` to ``STATUS`` is shown at the ports
for the orders 0 and 8 only, so bits 6 to 4 of the field are never seen at 1
there.
