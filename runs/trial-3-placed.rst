Trial 3: placed design within 5% of the period
==============================================

Commit 1a9944e, ``SOLVER_LANES`` = 1, flow through detailed placement with the
setup repair bounded to 20 iterations (``make place``, eight threads). Against
trial 2 it adds the solver's carry-save lane accumulation, chunked wide sums and
deeper divider and recursion stages, and the feedforward rounding stage's
prefix adder.

Size and floorplan
------------------

::

    68297 1.29E+04 cells                          (synthesis)
    10605 3.09E+03   DFFHQNx1_ASAP7_75t_L
    standard cells 9894.6 um2, macros 3862.3 um2
    core 322.272 x 82.080 um, utilization 52.0%
    Die BBox:  (  0.000  0.000 ) ( 326.592 86.400 ) um
    CHECK slvt_share PASS 8.2% SLVT (5553 of 67745 cells, 15507 LVT), limit 35%
    CHECK utilization PASS start 52.0% (2_2_floorplan.odb), 52.1% (3_4_placed.odb)

The design places at 67,745 cells, 35% above the planned 50,000, with one
solver lane. The solver (about 38,000 mapped cells in the RTL proxy) and the
filter (about 15,000) are the causes; the plan gave them 18,000 and 10,000.
Sixteen scan chains of 131 to 699 flops were stitched after global placement.

.. image:: trial-3-units.png

Flops are coloured by unit: solver blue, filter red, feedforward green,
sample buffer yellow, coefficient banks and tap-set bus purple, register port
cyan. Each unit sits in the section that the floorplan gives it.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - time
   * - global placement
     - -61.2
     - -2.68
     -
     - 837 s
   * - repair
     - -33.2
     - -0.93
     - +10.0
     - 188 s
   * - detailed placement
     - -31.9
     - -0.82
     - +9.7
     - 52 s

Clocks are ideal and parasitics are placement estimates at SS, with 27 ps
setup uncertainty, 5% derates and scan flops in. Hold is against ideal clocks
at a 10 ps margin. The repair resized 1,025 cells, 1,023 of them by threshold
voltage, and inserted 207 hold buffers::

    [INFO RSZ-0094] Found 314 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1025 instances: 2 up, 0 up match, 0 down, 1023 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 207 hold buffers.

Worst setup path of each unit at detailed placement:

.. list-table::
   :header-rows: 1

   * - unit
     - slack (ps)
     - path
   * - feedback filter
     - -31.9
     - lag-2 partial sum into the loop's select register
   * - solver
     - -24.1
     - lane tap register to the lane tap sum
   * - feedforward
     - -13.5
     - multiplier rows to the rounding register
   * - coefficient banks
     - +98.6
     -
   * - sample buffer
     - +104.2
     -
   * - register port
     - +607.5
     -

The decision loop itself (select register to select register, design review
R6) closes at -16.5 ps, with an arrival of 848.9 ps: clock-to-QN 98 ps, one
buffer 64 ps, the term and two carry-save levels about 160 ps, and the 20-bit
sign tree with the candidate choice about 490 ps, nearly all on SLVT cells.

Stall net (placement parasitics; the routed figure needs the routed database)::

    dec_ready_q  u_feedback.dec_ready_q$_DFF_P_                 2       0          0         17      242.3
    prod_ready_q u_feedforward.prod_ready_q$_SDFF_PP0_          5       0          0         13      351.2

Each stall register drives two to five gates, which reach 17 and 13 clock-gate
enables and macro address selects, with 242 and 351 ps of slack.

Checks on this database
-----------------------

::

    CHECK scan PASS 16 chains, 10605 of 10605 scan flops, 0 without scan, lengths 131 to 699, each flushed at its traced length and inversion
    PASS  exceptions   3 of 3 items passed, 157 s
    PASS  constrained  19 of 19 items passed, 157 s
    PASS  sdc          21 of 21 items passed, 158 s
    floorplan check passed

The sign-off lines come from ``signoff run signoff/fde.toml --early
build/fde/3_2_stitched.odb`` in both modes and every corner; chain 15 holds the
131 ``clk_reg`` flops and the other chains the ``clk`` flops.

Result
------

Placed WNS is -31.9 ps, within 5% of the period (-44 ps), which the trial
netlist aimed at. The remaining misses are the loop, the solver lanes and the
feedforward rounding. Not run: clock tree, routing, timing at FF with a
built tree, port-register skew.
