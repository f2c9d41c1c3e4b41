Design review
=============

The plan was reviewed from the requirements and the plan alone by reviewers
who had no part in it. Every finding was worked through as a concrete case,
and the specification carries every fix. Rows R1 to R9 are that review's
findings. Rows S1 to S4 come from a second review of the plan, which found
its cases by reading and ran nothing. Rows R10 to R14 come from the review of
the plan for release 1.2, a new base with spare cells, which was also made by
reading only. Rows R15 to R19 come from the review of the plan for release 1.3,
a metal-only change on release 1.2, made by reading alone as well. Row R20 is
a fault of release 1.3 found after its hand-off, whose failing case was run on
its RTL. Tests are runs of the testbench, named by their ``+test=`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``dec_ready`` is low for one cycle. The gated address and capture registers hold, but the ungated sample macro reads the next address at the frozen edge, so one pair is lost and the next is captured twice, about 34 times a block at 15% ready low. The active bank does the same under ``eng_prod_ready``.
     - high
     - In a frozen cycle the read address presents the word in flight again, with the chip enable high. A sample slot is freed only when its last word has been captured.
     - ``+test=workload``, ``+test=product_stall``
   * - R2
     - Blocks with sets A and B arrive back to back. Switching the set at one instant mixes the sets on at least two symbols, which are decided on the wrong constellation if the modulation changed. A long ``dec_ready`` freeze also let the next solve overwrite set A under frozen pairs.
     - high
     - A set tag travels with every pair through every filter stage, and each stage reads its own pair's set. A solve writes a set only when no block with that tag remains in the equalizer.
     - ``+test=swap_in_flight``
   * - R3
     - ``rst_n`` is pulsed while the engine holds one block and 100 pairs of the next. Counting block starts leaves the feedforward and filter counts two apart, and every later swap lands two blocks early.
     - high
     - A one-bit tag per block in a four-entry queue, pushed with the first product and popped with the first time pair. The engine shares ``rst_n``. A time block that finds the queue empty is dropped, and a full queue holds ``eng_bin_ready`` low at the next first bin.
     - ``+test=compute_reset``
   * - R4
     - With toggle crossings, ``rst_n`` alone after an even number of writes leaves the solves on BPSK while ``CONTROL`` reads QPSK. Status toggles one ``clk`` cycle apart were caught by the register side only about one time in five.
     - high
     - Four-phase handshakes with held data in both directions. The compute side asks for the settings after ``rst_n``, the register side sends its reset values after ``rst_reg_n``, and status is held until acknowledged.
     - ``+test=compute_reset``, ``+test=register_reset``, ``+test=registers``
   * - R5
     - Noise variance 0 with a deep null (\|H\|^2 = 2 at one bin, 2^27 elsewhere). The first reflection coefficient exceeds one, the prediction error goes negative, and every coefficient is wrong until the next estimate. A fixed-point reciprocal underflows for the strong bins, and H = 0 with zero noise divides by zero.
     - high
     - The reciprocal has a mantissa and an exponent and saturates at a zero input. The noise variance is raised to a floor. The recursion stops at the last order with a prediction error above a floor and a reflection coefficient below one. The model defines all of it bit-exactly.
     - ``+test=limits``
   * - R6
     - Precomputed candidate tables, 80 complex values a set, needed 5,760 to 7,680 flops outside every budget line, and more wires than the about 2,100 horizontal tracks across the middle section.
     - high
     - No tables. The loop adds the three newest terms in carry-save form and decides from sign bits, planned at about 550 ps at SS and placed at 849 ps (trial 3). Older terms are summed a cycle or two ahead. The widest bus across the middle section is the tap set, 531 wires.
     - run records trial 2 (global route of the middle section, no overflow) and trial 3 (loop path -16.5 ps placed), floorplan check in CI
   * - R7
     - The core was sized from the placed cell count, while synthesis is expected to give about 38,000 cells. A 276 x 69 um core then starts at 44% utilization, not 52%, and the outline cannot move after RTL freeze.
     - medium
     - The core is sized from the first synthesis's area after the swap to scan flops, and the bands and sections follow from it.
     - run record trial 1 (first synthesis), floorplan check in CI (starting utilization 52.0% in trial 3)
   * - R8
     - The solver's 18,600 cells in 0 to 85 um start at 68% density, and at 85% on a correctly sized core. The placer would spill the solver east and stretch the twiddle and tap-set nets.
     - medium
     - The sections are split by cell area, at 0 to 115, 115 to 175 and 175 to 270 um in the first estimate, each near 44%.
     - run record trial 3 (layout picture by unit), floorplan check in CI (section density)
   * - R9
     - With blocks offered at exactly 1.76 Gsymbol/s, a fixed 20 us window holds 68 or 69 completions by phase, so a perfect design reads 1,740.8 Msymbol/s in a quarter of phases.
     - medium
     - The engine model offers blocks back to back, and the figure counts (n - 1) x 512 symbols over the time between the first and the last of n completions.
     - ``+test=workload`` (``FIGURE line_rate_msps`` at least 1,760)
   * - S1
     - ``rst_n`` is pulsed while ``dec_ready`` and ``eng_prod_ready`` are low. The stall gates stay closed, so the synchronous reset never reaches the frozen stages, and stale pairs leave after the reset.
     - high
     - Every stall-controlled clock gate is forced open while the compute reset is asserted.
     - ``+test=reset_stalled``
   * - S2
     - A second solve reaches its write before any first bin has taken the pending swap. The idle set that it overwrites is the set waiting to be swapped in, and a first bin during the write swaps to a half-written set.
     - high
     - The write grant cancels the pending swap, and the solve's end sets it again. A first bin in the grant cycle swaps first, and the solve then waits for the other set to drain.
     - ``+test=solve_before_swap``
   * - S3
     - The decoder raises ``dec_ready`` only after ``dec_valid``. The filter is frozen because its ready register is low, so no valid ever comes and the equalizer hangs. The engine's ``eng_prod_ready`` does the same to the feedforward path.
     - high
     - A pipeline advances while its output skid buffer is empty, so a ready that waits for valid is allowed.
     - ``+test=ready_after_valid``
   * - S4
     - ``rst_reg_n`` alone after some solves. ``STATUS`` reads 0 until the status next changes on the compute side, which may be never.
     - medium
     - The compute side sends its full status after every settings transfer that it receives, and after ``rst_n`` ends with a refresh request.
     - ``+test=register_reset``
   * - R10
     - Spare flops are plain flops outside the chains. A later fix that takes one into use leaves a working flop that no chain controls or observes, and it cannot be stitched in metal alone.
     - high
     - Spare flops are scan flops, stitched into the chains in the base with D tied. The stitcher balances all 16 chains under the 700-flop limit, so chain 15 takes ``clk`` flops ahead of the ``clk_reg`` flops.
     - scan flush check on release 1.2's hand-off netlist, spare flops counted in their chains
   * - R11
     - A one-cycle delay built from a spare flop on the free ``clk`` captures again in every frozen cycle of a stalled stage, and the mix has no mux to hold its value.
     - high
     - Some spare flops hang on the gated clocks behind the main stall gates of the filter, the sample buffer and the feedforward path, inside their units' areas, and the mix holds AO22 cells.
     - spare list of the hand-off (clock of each spare flop), integration notes
   * - R12
     - Synthesis does not repeat across checkouts, so the base that a metal-only change is drawn on cannot be rebuilt, and metal drawn on another base does not fit the fabricated layers.
     - high
     - The synthesized netlist is made canonical before placement reads it, the GDS is written without time stamps, and the release notes record the digest of the hand-off DEF and GDS, which the metal-only stage checks first.
     - two fresh clones in paths of different lengths compared stage by stage (``make stage-digests``), run record of release 1.2; a third clone built in one make of a later commit with the same stage inputs, and seven runs of the tree stage, whose database alone differs in the orientation of a few hold buffers that the next stage sets back, run record *Trial 18*
   * - R13
     - A metal-only route may find a spare's pins unreachable with every other wire held, as release 1.1's ECO had to release untouched nets.
     - high
     - The base keeps the spares' pins reachable, and a function-neutral rehearsal shows it before release.
     - metal-only rehearsal on release 1.2 with its own sign-off and a ``[frozen]`` table that keeps the base layers
   * - R14
     - Nothing states what the spares can carry. A spare gate with a long detour on a near-critical path, or one more load near the slew guard, fails setup or slew, and metal alone cannot resize base cells to recover.
     - medium
     - Two drive strengths in the mix, denser groups in the solver, filter and register port, and a capacity table per area from the rehearsal's measured cost.
     - the rehearsal's cost per spare, spare table of the integration notes
   * - R15
     - After a stall sets the flag, the master writes ``CONTROL`` (bit 2 at 1), ``NOISE_VARIANCE``, then ``CONTROL`` with bit 2 at 0 and at 1, one access every four ``clk_reg`` cycles. The 0 is merged away by the interface's rule, so a clear that crosses as a plain settings bit never reaches the compute side as a change and ``STATUS[3]`` keeps reading 1.
     - high
     - The clear is a sticky request on ``clk_reg``, set by a ``CONTROL`` write with bit 2 at 1 and taken by the next settings launch, and it crosses as settings bit 34. ``CONTROL[2]`` reads 0.
     - ``+test=stall_clear_merge`` on the RTL and in sign-off's gatesim on the release 1.3 netlist; it failed on a copy with the clear as a plain settings bit and on one that clears on a change of bit 2
   * - R16
     - With the flag set, ``rst_reg_n`` is pulsed with a ``CONTROL`` write held across it. The first transfer after the reset already carries the write's bit 2 at 0, and the compute side, which was not reset, keeps the flag.
     - medium
     - The register reset also sets the clear request, so the first transfer after it clears the flag whatever it carries.
     - ``+test=stall_clear_register_reset`` and ``+test=stall_resets``; both failed on a copy whose register reset leaves the request low
   * - R17
     - New flops for ``reg_rdata[2]`` and ``reg_rdata[3]`` fed by the ``CONTROL`` and ``STATUS`` decodes alone would drop ``NOISE_VARIANCE[3:2]`` and ``STATUS[2]`` (``swap_pending``) from the read data.
     - medium
     - ``reg_rdata[3]`` keeps its register and gains the ``STATUS`` term in its input cone, ``reg_rdata[2]`` is unchanged, and both are changed registers for equivalence.
     - ``+test=stall_status_bits``, which failed on a copy that reads ``NOISE_VARIANCE[3]`` from the flag; ``fde_eco2``'s equivalence against the patched RTL's synthesis
   * - R18
     - The count of the register port's spares left out the set term's gate, the strip's buffers and the inverters that the QN-only ``SDFHx1`` needs, and named no group outside the area.
     - medium
     - The change needs three ``clk_reg`` flops and two ``clk`` flops, and the stage counts every spare that it takes by kind and group against the hand-off spare list, naming each one outside the register port's area with its distance, before routing.
     - the allocation that ``eco/eco2/metal.tcl`` prints before routing, and the new paths' setup at SS and hold at FF from the route stage (*Release 1.3* in the release notes)
   * - R19
     - The ``dec_`` pins lie near x = 320 um and the register port's logic near x = 22 um, so the set term runs about 300 um. A set term from ``dec_ready_q`` is a cycle late and counts each block's first transfer as a stall for a decoder whose ready follows valid.
     - low
     - The set term is formed beside the decoder port from the same inputs as the output skid buffer's hold term: a spare NOR2 of the output valid register and the buffered ``dec_ready`` pin, tapped by one spare INVx4 beside it that takes the strip's load, and carried west by spare INVx4, seven in all, to the flag's gate by the register port. Tapping the hold term itself put its OR2 and inverter ahead of the strip and missed the margin (run record *Trial 19*).
     - ``+test=ready_equals_valid``, which failed on a copy with a registered ready; the route stage's timing of the set term at SS with the slew at each spare buffer's input
   * - R20
     - A ``CONTROL`` write starts a settings transfer about 12 ``clk_reg`` cycles before a solve ends, and the compute side answers with a status transfer (count 1, solve running). ``rst_reg_n`` falls one cycle after the write's ``reg_ack``, before that transfer is acknowledged, for 30 cycles, and the solve ends during the reset. The compute side keeps the transfer open, the register side takes it once the reset ends, and ``STATUS`` reads count 1 with the solve running some 26 cycles after it ended.
     - high
     - The register reset raises the status acknowledge and holds it until the request synchronizer has sampled the compute side twice, so the compute side drops the open transfer and starts the next one only once the acknowledge has fallen after the reset. Without the wait for the synchronizer, the fix held only while ``clk`` ran through the reset. In the netlist, release 1.3's AND2 before the acknowledge takes ``settled[1]`` through a spare inverter and feeds a spare NAND2 with the synchronizer's QN (release 1.4).
     - ``+test=register_reset_status`` and ``+test=register_reset_status_random``, which both fail on release 1.3's RTL (``make eco3-bench-bad``); the crossing's unit bench, which fails on release 1.3's receiver and, with ``clk`` stopped across the reset, on one without the wait for the synchronizer (``make crossing-unit-bad``); ``fde_eco3``'s equivalence against the patched RTL's synthesis
