Trial 2: one solver lane, reworked filter
=========================================

Commit d5923ba, ``SOLVER_LANES`` = 1, flow through detailed placement with the
setup repair bounded to 20 iterations.

Size and floorplan
------------------

::

    64145 1.23E+04 cells                       (synthesis)
    standard cells 9167.4 um2, macros 3862.3 um2
    core 313.632 x 79.920 um, utilization 52.0%
    Total cells:                   66782       (placed)

Sixteen scan chains of 131 to 621 flops were stitched after global placement.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
   * - global placement
     - -104.6
     - -19.9
     -
   * - repair
     - -120.4
     - -40.5
     - +10.5
   * - detailed placement
     - -116.4
     - -38.6
     - +10.6

Hold is against ideal clocks with a 10 ps margin. Worst setup path of each
unit at detailed placement:

.. list-table::
   :header-rows: 1

   * - unit
     - slack (ps)
     - path
   * - feedback filter
     - -116.4
     - ``u_loop.select_a_q`` to ``lag_3_select_b_q``, the decision loop
   * - solver
     - -104.3
     - lane product register to the lane sum
   * - feedforward
     - -88.5
     - multiplier rows to the rounding register
   * - sample buffer
     - +109.9
     -
   * - coefficient banks
     - +122.2
     -
   * - register port
     - +628.7
     -

The decision loop (design review R6) is the worst path of the block at
-116.4 ps placed, where the RTL proxy without wires showed +54 ps.

Threshold-voltage experiment
----------------------------

The same commit synthesized with ``ASAP7_USE_VT = LVT`` alone (64,242 cells,
all LVT) placed at -220.8 ps and -37.5 ns, against -104.6 ps with LVT, RVT and
SLVT. The mixed list stays. With it, ABC mapped 10.7% of the cells to SLVT,
well inside the 35% limit.

Global route
------------

The detailed-placement database was routed globally on M2 to M7 with a layer
adjustment of 0.3 (FastRoute, no clock tree yet, so ``clk`` was routed as a
signal net)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              544348        223804           41.11%             0 /  0 /  0
    M3              723448        330390           45.67%             0 /  0 /  0
    M4              545003        112130           20.57%             0 /  0 /  0
    M5              556732        143701           25.81%             0 /  0 /  0
    M6              423706         66100           15.60%             0 /  0 /  0
    M7              431931         22199            5.14%             0 /  0 /  0
    Total          3225168        898324           27.85%             0 /  0 /  0

No global-routing cell overflows anywhere, the middle section over the
coefficient banks included, so the tap-set bus of about 530 bits (design review
R6) fits. FastRoute writes its congestion report only for cells that overflow,
so no congestion map exists for this run.

Not run: clock tree, detailed routing.
