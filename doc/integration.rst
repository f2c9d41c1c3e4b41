Integration notes
=================

The equalizer ``fde`` is a hard ASAP7 block for one polarization, and the
modem places two of them. It is a 4:1 strip between two neighbours, with the
FFT/IFFT engine along its south edge, the LDPC decoder along its north edge,
and the estimator and register master to the west. The ports and their
protocols are specified in the chapter *Jeromite-FDE interface*. This chapter
lists what the top level must provide or can rely on.

Outline and pins
----------------

The die is 326.592 x 86.4 um (28,218 um^2) around a 322.272 x 82.08 um core,
2.16 um inside each edge. It is fixed at RTL freeze. Every signal pin is on
the die edge, on M5 along the long edges and on M4 along the short ones, each
on its layer's track grid.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - ports
     - edge
     - layer
     - span
   * - ``eng_bin_*``, ``eng_prod_*``
     - south
     - M5
     - middle section, under the feedforward path
   * - ``eng_time_*``
     - south
     - M5
     - east section, under the sample buffer
   * - ``dec_*``
     - north
     - M5
     - east section
   * - ``clk``
     - north
     - M5
     - midpoint
   * - ``est_*``, ``rst_n``
     - west
     - M4
     - lower half
   * - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - west
     - M4
     - upper half
   * - ``scan_*``, ``test_mode``
     - east
     - M4
     - whole edge

The sections end at 115/270 and 175/270 of the core's width. The abstract
LEF obstructs every layer from M1 to M9 over the whole die, so the top routes
no signal across the block and joins it only at its pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - pin
     - edge
     - requirement
   * - ``clk``
     - north, midpoint
     - 1.125 GHz in ``func``, 100 MHz in ``shift``
   * - ``clk_reg``
     - west
     - 200 MHz in ``func``, 100 MHz in ``shift``, no phase relation to ``clk``
   * - ``rst_n``
     - west
     - asynchronous, active low, held for at least 16 ``clk`` cycles
   * - ``rst_reg_n``
     - west
     - asynchronous, active low, held for at least four ``clk_reg`` cycles

The clock enters at the north midpoint and the block's own tree balances
every register and SRAM against it. The top sees the insertion delay below,
from the clock pin to the port registers (midway between early and late, from
the hand-off database with its extracted parasitics, ``checks/clock_tree.py``).
The top balances its own flops that talk to the block against these figures.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - ``clk`` registers, least / mean / most
     - ``clk`` port registers, worst offset from the mean
     - ``clk_reg`` registers, least / mean / most
   * - SS
     - 300.7 / 312.2 / 327.6 ps
     - +10.9 ps
     - 84.0 / 89.2 / 93.3 ps
   * - TT
     - 217.9 / 229.4 / 244.3 ps
     - +12.3 ps
     - 60.6 / 65.7 / 69.5 ps
   * - FF
     - 170.3 / 182.6 / 200.3 ps
     - +14.4 ps
     - 47.3 / 52.5 / 56.1 ps

These are the figures of release 1.0 (trial 14, run record *Trials 13 and
14*). Every port register lies within the 44 ps that the specification
allows around the mean, and the registers of ``clk`` spread over 26.8 ps at
SS, within the 35 ps of the stage budget. Sign-off's own figures for the
same database are a clock skew of 30.0 ps and a port skew of 14.4 ps.

Both resets are synchronized inside the block. The engine shares ``rst_n``
and must be reset with it. The equalizer tags the products of every symbol
block as they leave and matches each tag to the time samples that come back.
A symbol block still held in the engine from before a reset would take the
tag of the first block sent after it.

Engine and decoder
------------------

The engine must send every block as exactly 256 pairs of bins, with
``eng_bin_first`` on pair 0, and must return every block's time samples, in
the order in which their products were sent, as 256 pairs with
``eng_time_first`` on pair 0. The equalizer admits at most four blocks
between a block's first bin and its first returned time pair. To keep the line
rate, the engine must therefore return a block's first time pair within about
1,000 ``clk`` cycles of sending the first bin of that block.

The equalizer's output valids never wait for ready, and its input readies
(``eng_bin_ready``, ``eng_time_ready``, ``est_ready``) never wait for valid,
so the engine and the estimator may wait for ready before they raise valid.
``dec_ready`` and ``eng_prod_ready`` may wait for valid. Each is registered
once at its pin, so it loads the top with one flop, and the equalizer holds
its valid and data for as long as ready stays low. Every engine and decoder
port is registered at its pin and faces its unit, so the top routes them
straight across the abutting edge within the budgets of the chapter
*Jeromite-FDE interface*.

Estimator and register port
---------------------------

The estimator sends an estimate as 256 words with ``est_first`` on word 0.
``est_ready`` is low during a solve, which takes 10,453 cycles (9.3 us) at
one solver lane in the workload run, inside the 16 us update interval. A solve takes longer
if its write must wait for the decoder to drain the blocks of the idle set,
so the estimator must hold its words while ``est_ready`` is low.

The register master uses the four-phase port on ``clk_reg``. A register write
applies to the next solve that starts after it has crossed to ``clk``.

Power
-----

The supply pins (VDD and VSS) are the block's M9 straps, 1.6 um wide at a
25.2 um pitch, with M8 straps of 1.6 um at 12.96 um below them. The top owns
M8 and M9 over the block only for its supply: its M9 straps must land on the
block's and carry on at the same pitch, and it places no signal wire on M8 or
M9 over the block. Signals use M2 to M7 only.

The top's bumps stand 50 um apart on each rail, in two rows across the strip.
Sign-off feeds each M9 strap under a bump at three points 7 um apart under
the 16 um pad (``[power]`` in the sign-off configuration): VDD at x = 35.36 +
50.4 k um (k = 0 to 5) and VSS at x = 8.16 + 50.4 k um (k = 0 to 6), at y = 11.2, 18.2 and 25.2 um and
at y = 61.2, 68.2 and 75.2 um.

The requirement limits the static IR drop to 3% of the supply on each rail.
The drops of the block and of the top add, so the limit is shared between
them. The block's own share is the drop from those feed points to its cells
and macros at the power of the workload run: in release 1.0's sign-off run (trial 14) 2.78% (19.5 mV) on VDD and 1.97% (13.8 mV) on VSS at 78.9 mW (trial 4: 2.53% and 1.85% at 78.8 mW).
That power holds the SRAMs twice over. Their Liberty views give each one about
3.2 mW on the workload, and the 3 mW and 2 mW that the requirement counts for
each 256x64 and 256x32 (19 mW in all) come on top. Trial 4's figures show it:
internal, switching and leakage power add up to 59.8 mW of the 78.8, and the
IR analysis draws 6.16 mW at each 256x64 and 5.17 mW at each 256x32. The
drop is therefore pessimistic, and it rests on the SRAMs' abstract models, so
it is an estimate. The rest of the 3% is left for the top's grid and bumps
down to the block's pins.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. The
chains are stitched by placement and hold at most 700 flops each. Chain 15
holds ``clk`` flops and then the ``clk_reg`` flops, and every other chain holds
``clk`` flops alone. ``clk`` and ``clk_reg`` must be driven in phase in shift
mode. The scan flops (``SDFH``) have only an inverting output, so a chain with
an odd number of flops delivers its data inverted. ``scan_en`` selects shift
and opens every clock gate, and ``test_mode`` holds the internal resets
inactive. Both are constant in each mode. Every ``scan_in`` is timed against
the 10 ns shift clock on ``clk``, ``scan_out[15]`` against the one on
``clk_reg`` and the other scan outputs against ``clk``.

Timing at the boundary
----------------------

Every engine and decoder port is registered at its pin, and every output
leaves a register with no logic after it. The block was closed against the
port budgets of the chapter *Jeromite-FDE interface*: 360 ps outside the
block for the engine and decoder, 440 ps for the estimator and 2.5 ns of the
5 ns register clock for the register port, each taken from the mean clock
arrival at the block's port registers. The hand-off SDC of each mode states
those budgets with the latencies of the routed tree resolved.

The Liberty models are written from the routed database with its extracted
parasitics, one corner a session, so that the fast model never takes the slow
corner's clock-to-output. Their inputs are driven with zero resistance in
place of the SDC's driving cell, so that the top's own drivers are counted
once. The models hold no clock uncertainty and no OCV derate, because
``write_timing_model`` sets both aside, so the top applies its own.

The reset inputs are bounded in the SDC by a maximum delay of 889 ps from the
pin with the clock latency ignored, which Liberty cannot state. The models
give ``rst_n`` and ``rst_reg_n`` ordinary setup arcs that count the clock
insertion at the first synchronizer stage, so they are looser than the
block's own bound by that insertion. The top must keep each reset's path to
the pin within the SDC's bound itself.

Hold inside the block reads 4 to 6 ps worse in flat timing at the chip than in
the block alone. The block must therefore leave at least 6 ps of hold
slack of its own. Every hold repair keeps 8 ps, and the ECO slows the
launching register of each hold path under 8 ps by one threshold flavor
where its setup allows. In release 1.0's sign-off run (trial 14) the worst
hold was +8.0 ps at SS, +9.2 ps at TT and +8.0 ps at FF over both modes, so
the 6 ps is kept at every corner. Trial 10 had kept only 1.2 to 1.7 ps at FF
on three scan paths from a register's ``QN`` straight to the next register's
``SI``; the launch swaps closed them.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - layout of the routed block, with the SRAM macros referenced by name, because the kit has no layout for them
   * - LEF
     - outline, pins, M9 supply pins and routing obstructions
   * - Liberty
     - timing models of the ports at SS (0.63 V, 100 C) and at FF
   * - netlist
     - Verilog after scan insertion and routing
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - constraints for ``func`` and for ``shift``
   * - IR report
     - static drop on VDD and VSS at the workload's power
   * - spare list
     - every spare cell with its cell, kind, group, clock, centre and area (CSV)

The Makefile builds every view from the routed database.

The SRAM macros have a typical Liberty model only (0.7 V, 25 C). Their paths
carry a 10% derate at every corner, and every timing or power figure that
rests on them, inside the block or in its Liberty models, is an estimate.

Spare cells
-----------

From release 1.2 the base layers hold spare gates and spare flops, so that a
small functional change after tape-out can be made in the metal layers alone.
The mix follows the fixes that a block of this kind usually needs: a missed
term in a condition, an inverted or swapped enable, one more register bit, or a
one-cycle delay with its hold fix. Every spare's instance name begins with
``spare_``, and the hand-off's spare list gives each spare's cell, clock and
place.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - kind
     - cells (LVT)
     - use
   * - inverter
     - ``INVx1``, ``INVx4``
     - polarity, a select for AO22, a pair in place of a buffer
   * - buffer
     - ``BUFx2``, ``BUFx4``
     - delay for a hold fix, a stronger driver for one more load
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - a missed or extra term in a condition
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1``
     - a two-term condition in one cell
   * - AO22
     - ``AO22x1``
     - a 2:1 mux with a spare inverter on its select, to hold a register's value, since the kit has no mux cell
       that the flow may use
   * - XOR2, XNOR2
     - ``XOR2x1``, ``XNOR2x1``
     - an inverted enable under a setting, a parity or count bit
   * - scan flop
     - ``SDFHx1``
     - a register bit or a one-cycle delay, with D tied low and stitched into a scan chain

The gates stand in groups on a grid. The core is cut into 12 by 3 cells of
26.9 by 27.4 um, whose diagonal half is under 20 um, and each cell's group
stands at its centre. A centre inside a macro, its halo or the pin channel of a
macro pair moves to the keep-out's edge if that point stays in the same cell,
and otherwise the cell has no group. A group holds one copy of every gate kind
for each 690 logic cells in its cell, at least one, so that groups are denser
in the solver, the feedback filter and the feedforward path, and an extra group
of two copies stands among the ``clk_reg`` registers of the register port. Every
input of a group's gates is tied low by the group's own ``TIELO`` cell, the
outputs are open, and the gates and tie cells are ``dont_touch``, so that
repair leaves them as placed.

Spare flops are the flow's own scan flops and are stitched into the chains like
any other, so that a flop taken into use stays under full scan. They are sinks
of the clock tree and are not ``dont_touch``, because the tree builder stops at
a ``dont_touch`` flop. Most hang on the free ``clk`` tree, spread over the
groups in proportion to their logic. Twelve hang on each of the gated clocks
that freeze a stage under ``dec_ready`` or ``eng_prod_ready``
(``u_feedback.u_gate_presum``, ``u_sample_buffer.u_gate_read`` and
``u_feedforward.u_multiply_gate``), placed among that gate's own registers, so
that a frozen stage can gain a bit that freezes with it. Eight hang on
``clk_reg`` beside the register port. ``spare_flop_junction`` is the ``clk``
flop at which chain 15 passes to the ``clk_reg`` flops.

The hand-off's spare list counts the spares of each area, the area being the
unit that owns most of the registers nearest each spare. The sample buffer's
spares count with the feedback filter, whose registers surround its pin
channels.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - area
     - gates (of each kind)
     - flops
     - largest change in metal alone
   * - solver
     - 572 (50 to 55)
     - 88 on ``clk``
     - a 16-bit register with a hold mux on each bit and a two-term enable, or up to 50 gates of one kind
   * - feedback filter and sample buffer
     - 322 (27 to 32)
     - 46 on ``clk``, 12 behind ``u_feedback.u_gate_presum``, 12 behind ``u_sample_buffer.u_gate_read``
     - a 12-bit register that freezes with its stage, or a 16-bit register with hold muxes on the free clock
   * - feedforward path
     - 152 (12 to 15)
     - 18 on ``clk``, 12 behind ``u_feedforward.u_multiply_gate``
     - a 12-bit register that freezes with its stage, with at most 12 AO22 for its other logic
   * - register port
     - 58 (4 to 6)
     - 8 on ``clk_reg``, 4 on ``clk``
     - a 4-bit settings field with its hold mux and decode, or an 8-bit field without one
   * - coefficient banks
     - 7 (one group by the bank channel)
     - 1 on ``clk``
     - a missed term or an inverted enable in one condition

The rehearsal on release 1.2 (run record *Trial 17*) replaced five buffers by
pairs of spare inverters up to 20 um from their group. Each pair cost between
14 and 44 ps of setup at SS on its worst path, and its nets' worst slew rose
by up to 32 ps. A change in metal alone therefore fits where its path keeps
about 45 ps of setup slack for every spare gate in series, beyond the 15 ps
margin, and where each net that it loads reads at least 35 ps under the
320 ps slew limit. A path that the change lengthens by more, or a register
bit needed beyond an area's flops, needs new base layers.

Release 1.3 takes 30 spares into use: five scan flops and 25 gates (the
spare list of its hand-off marks each one with its role). The register port's
area gives the three ``clk_reg`` flops and 12 gates. The two ``clk`` flops and
five gates stand in the part of group 5 that counts with the solver, 24 to 30 um
east of the register port's registers, beside the compute side of the
crossing. The set term is formed by a NOR2 of group 27 beside the output skid
buffer, from the valid register and the buffered ready pin, and carried west
by seven INVx4 of groups 27, 24, 21, 18, 12, 10 and 7 to an AOI22 by the
flag. A buffer chain tapped after the skid buffer's own hold gate missed the
15 ps setup margin by 135 ps in development (run record *Trial 19*), since the
hold gate's OR2 and inverter and six ``BUFx2`` hops took 450 ps of the 442 ps
that the decoder port leaves. After release 1.3 the register port's area keeps
46 spare gates (one AO22, and three to six of each other kind) and five ``clk_reg``
flops. Release 1.4 takes one INVx1 and one NAND2 of group 5 there, 1.1 um from
the status acknowledge, and rewires one base AND2, so 44 spare gates are left
in that area (spare list of its hand-off).

Known misses and thin margins
-----------------------------

Release 1.2 (trial 17) has no sign-off miss and no own check that fails.
What the top should know all the same:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure and cause
   * - setup margin
     - +15.2 ps at SS, inside the block, from ``u_feedback.partial_tap_2[25]`` to
       ``u_feedback.lag_3_select_b_inverted_q[0]``, in the feedback filter's carry-save sum.
   * - slew margin
     - worst input slew 298.2 ps at SS, 245.6 ps at TT and 250.6 ps at FF against the 320 ps limit,
       at the scan input of ``u_solver.u_levinson.u_multiplier.g_split.increment[36]``.
   * - hold for flat timing
     - +8.0 ps at SS and FF in the block alone, against the 4 to 6 ps that flat timing at the chip
       reads worse (*Timing at the boundary*).
   * - reset inputs
     - the SDC's 889 ps maximum delay on ``rst_n`` and ``rst_reg_n`` has no Liberty form; the models'
       setup arcs on them are looser by the clock insertion (306.4 ps at SS for ``rst_n``), so the top
       keeps each reset's path within the SDC's bound itself.
   * - SRAM views
     - typical only, so every path through an SRAM, the power and the IR drop are estimates.
   * - equivalence
     - compared with ``scan_en`` and ``test_mode`` at 0; scan is checked by the scan flush on the final
       netlist instead.
   * - spare cells
     - from release 1.2, 1,111 spare gates and 201 spare flops. Logic in the pin channels between macro pairs
       is up to 29.3 um from a group, since no group stands in a channel.
