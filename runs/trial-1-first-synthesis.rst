Trial 1: first synthesis and placement at two solver lanes
==========================================================

Commit 434c7c3, ``SOLVER_LANES`` = 2, flow through global placement and a
bounded timing repair. The outline was computed by the floorplan stage from the
synthesized area, as the specification's outline rule asks (design review R7).

Size
----

The first synthesis of the full RTL came out far above the plan::

    92337 1.53E+04 cells
    Chip area for module '\fde': 15254.973760
    9796 2.86E+03   DFFHQNx1_ASAP7_75t_L

The plan expected about 37,000 synthesized cells. The solver alone was about
48,000 (yosys, ASAP7 mapped), against 18,000 planned, and the filter about
19,000 against 10,000. The same commit synthesized with one lane gave 81,424
cells, so each lane costs about 11,000 cells. One lane keeps a solve at about
10,400 cycles, inside the 18,000 that the estimator's 16 us interval allows,
and brings the count nearest the planned 50,000 placed cells, so the default
was set to one lane in commit d5923ba.

Timing
------

Global placement at SS with ideal clocks::

    worst slack max -410.0
    tns max -727399.0

The first repair, with ``repair_timing -repair_tns 100`` and no bound, had not
finished after 75 minutes and was stopped. A repair bounded to ten iterations
took six minutes::

    [INFO RSZ-0051] Resized 1405 instances: 2 up, 0 up match, 0 down, 1403 VT
    worst slack max -416.5
    worst slack min 10.3

Worst setup path of each unit after that repair:

.. list-table::
   :header-rows: 1

   * - unit
     - slack (ps)
     - path
   * - solver
     - -416.5
     - lane tap register to the lane multiplier's product register
   * - feedback filter
     - -400.7
     - partial-sum register to a loop select register
   * - feedforward
     - -370.1
     - multiplier rows to the rounding register
   * - coefficient banks
     - -43.8
     - compute reset synchronizer to a bank register
   * - sample buffer
     - -38.7
     - compute reset synchronizer to a drop counter
   * - register port
     - +635.8
     - settings hold register to the compute copy

Cause and fix
-------------

All three datapath units had stages that the RTL proxy (yosys with the ORFS
speed script, timed without wires) had shown as long, and the placed figures
are about 300 ps worse than that proxy. Most of the synthesized cells were
RVT. The fixes that followed were in the RTL: per-group registered term
selects in the filter so that no decision bit drives hundreds of loads, a
carry-save presum and a narrow LLR product; three-multiplier lanes, registered
selects, carry-save lane accumulation and chunked wide sums in the solver. The
repair step was bounded to a fixed number of iterations.

Not run: clock tree, routing, hold at FF with a built tree.
