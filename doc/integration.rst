Integration notes
=================

The equalizer ``fde`` is a hard ASAP7 block for one polarization, and the
modem places two of them. It is a 4:1 strip between two neighbours, with the
FFT/IFFT engine along its south edge, the LDPC decoder along its north edge,
and the estimator and register master to the west. The ports and their
protocols are specified in the chapter *Jeromite-FDE interface*. This chapter
lists what the top level must provide or can rely on.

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

``dec_ready`` and ``eng_prod_ready`` may wait for valid. Each is registered
once at its pin, so it loads the top with one flop, and the equalizer holds
its valid and data for as long as ready stays low. Every engine and decoder
port is registered at its pin and faces its unit, so the top routes them
straight across the abutting edge within the budgets of the chapter
*Jeromite-FDE interface*.

Estimator and register port
---------------------------

The estimator sends an estimate as 256 words with ``est_first`` on word 0.
``est_ready`` is low during a solve, which takes about 4.5 us at the planned
two solver lanes, well inside the 16 us update interval. A solve takes longer
if its write must wait for the decoder to drain the blocks of the idle set,
so the estimator must hold its words while ``est_ready`` is low.

The register master uses the four-phase port on ``clk_reg``. A register write
applies to the next solve that starts after it has crossed to ``clk``.

Power
-----

The supply pins (VDD and VSS) are the block's M9 straps. The block carries
M8 and M9 straps at the top's pitch, and the top's M9 straps must land on
them. Signals use M2 to M7 only, and M8 and M9 carry only power over the
block.

The requirement limits the static IR drop to 3% of the supply on each rail.
The drops of the block and of the top add, so the limit is shared between
them. The block's own share is the drop from its M9 pins to its cells and
macros, which the IR run on the block measures and holds within 3% by
itself. The rest of the 3%, after the figure in the block's IR report, is
left for the top's grid down to the block's pins.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. The
chains are stitched by placement and hold at most 700 flops each, and no
chain mixes ``clk`` and ``clk_reg`` flops. The scan flops (``SDFH``) have only
an inverting output, so a chain with an odd number of flops delivers its data
inverted. ``scan_en`` selects shift and opens every clock gate, and
``test_mode`` holds the internal resets inactive. Both are constant in each
mode. ``scan_in`` and ``scan_out`` are timed against the 10 ns shift clock of
their chain.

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

The Makefile builds every view from the routed database.

The SRAM macros have a typical Liberty model only (0.7 V, 25 C). Their paths
carry a 10% derate at every corner, and every timing or power figure that
rests on them, inside the block or in its Liberty models, is an estimate.
