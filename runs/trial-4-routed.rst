Trial 4: clock tree and routing
===============================

Commit fc87e29 (the RTL and netlist of trial 3, commit 1a9944e), eight threads.
The stages after detailed placement are new: ``flow/cts.tcl``,
``flow/shift_hold.tcl`` (after the tree and after global routing),
``flow/global_route.tcl`` and ``flow/detail_route.tcl``. Trial 3's placement
was rebuilt by ``make`` from the same netlist with the same result.

Clock tree
----------

The tree is built with LVT ``BUFx4``/``BUFx8``/``BUFx12`` buffers, sinks
clustered by 16 within 40 um, and clock wires estimated on M5. The eight SRAM
clock pins are taken off the net before the tree is built and then join the
nearest leaf net of the register tree, 4.4 to 16.4 um from its buffer. The
builder made 487 buffers for ``clk`` (six in every path) and 8 for
``clk_reg``. ``checks/clock_tree.py`` on ``5_2_grt_shift.odb`` (placement
parasitics; latencies midway between early and late)::

    clock    corner registers   min ps  mean ps   max ps  skew ps  parasitics
    clk      SS         10482    295.7    327.2    365.1     69.4  placement
    clk_reg  SS           131    109.3    112.1    115.5      6.2  placement
    clk      TT         10482    213.9    238.1    268.6     54.7  placement
    clk_reg  TT           131     78.2     80.6     83.5      5.3  placement
    clk      FF         10482    167.9    187.8    216.6     48.7  placement
    clk_reg  FF           131     60.3     62.4     65.1      4.8  placement

    clock    corner   worst port register offset  register (port)
    clk      FF                            +17.8  u_sample_buffer.time_data_q\[0\]$_DFF_P_/CLK (eng_time_data[0])
    clk      SS                            -26.7  u_feedforward.multiply_terms\[0\]\[12\]$_DFF_P_/CLK (scan_in[7])
    clk      TT                            -20.4  u_feedforward.multiply_terms\[0\]\[12\]$_DFF_P_/CLK (scan_in[7])
    CHECK clock_tree PASS port registers within 44.0 ps of the mean; worst: clk FF +17.8 ps, clk SS -26.7 ps, ...

The builder puts the 21 clock gates on a shallow tree of its own and
balances their branches against the register tree: at SS the gated
registers' mean latencies (294 to 336 ps on the first tree) lie within the
ungated registers' spread. ``report_clock_latency`` with both corners loaded
reads a 230 ps "skew", which is the fast corner's earliest arrival against
the slow corner's latest; the check above reads one corner a session.

The clock tree check fails on its bad case (eight buffers ahead of the
``dec_valid`` register's clock pin)::

    over 44.0 ps: u_feedback.u_skid.out_valid$_SDFFE_PP0N_/CLK (dec_valid) +152.2 ps at SS
    CHECK clock_tree FAIL 3 port register arrivals over 44.0 ps from the mean; ...
    the clock tree check failed on the bad case, as it must

Timing through global routing
-----------------------------

SS setup and FF hold, clocks propagated, functional mode; the shift-mode rows
are hold in ``shift``, where the scan paths are timed.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - time
   * - tree built, before repair
     - placement
     - -83.5
     - -6.33
     - -50.6
     -
   * - after repair (``4_1_cts``)
     - placement
     - +0.8
     - 0
     - +1.9
     - 1,532 s
   * - shift-mode hold (``4_2_cts_shift``)
     - placement
     -
     -
     - +4.6
     - 81 s
   * - global route, before repair
     - global route
     - -41.6
     - -4.33
     - -10.1
     -
   * - after repair (``5_1_grt``)
     - global route
     - -10.3
     - -0.02
     - +4.0
     - 4,949 s
   * - shift-mode hold (``5_2_grt_shift``)
     - global route
     -
     -
     - +5.0
     - 106 s

After the tree, repair over every failing endpoint (``-repair_tns 100``, four
passes, 5 ps margin) resized 385 cells and inserted 4 buffers and 2,687 hold
buffers, most of them on scan inputs, whose hold is timed in both modes. The
same repair after global routing found 541 failing endpoints, resized 585
cells, inserted 17 buffers and 565 hold buffers, and left 9 endpoints at
-15.8 ps in its own last pass (-10.3 ps after the incremental route). It is
the slowest stage: its setup repair reroutes every changed net.

A variant without setup repair at global route (hold and design rules only)
took 855 s and left -41.6 ps; it was stopped before detailed routing.

Global route (``5_1_grt``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              618853        248987           40.23%             0 /  0 /  0
    M3              837888        370530           44.22%             0 /  0 /  0
    M4              647860        121512           18.76%             0 /  0 /  0
    M5              658256        159114           24.17%             0 /  0 /  0
    M6              457450         63347           13.85%             0 /  0 /  0
    M7              462359         13224            2.86%             0 /  0 /  0
    Total          3682666        976714           26.52%             0 /  0 /  0

No overflow on any layer.

Checks on the globally routed database (``5_2_grt_shift.odb``)
-------------------------------------------------------------

::

    CHECK scan PASS 16 chains, 10605 of 10605 scan flops, 0 without scan, lengths 131 to 699, each flushed at its traced length and inversion
    CHECK slvt_share PASS 8.6% SLVT (6172 of 71880 cells, 16003 LVT), limit 35%
    CHECK utilization PASS start 52.0% (2_2_floorplan.odb), 53.7% (5_2_grt_shift.odb), start target 52% within 1 point
    CHECK stall_net PASS dec_ready_q fanout 2 depth 0 endpoints 17 slack 227.1 ps, prod_ready_q fanout 5 depth 0 endpoints 13 slack 316.7 ps (parasitics placement)

The hold buffers on scan inputs leave every chain flushing. The stall-net
figure is still from placement estimates.

Supply grid against the deck
----------------------------

The grid database (``2_5_grid.odb``) was streamed to GDS and the flow's
KLayout deck run on it with only the M5 to M9 and V4 to V8 rules, the cell
and lower-metal rules left out. All 125 markers are in rules that stock blocks
break and that sign-off does not judge: ``V7.M8.AUX.2`` 70, ``V6.M7.AUX.2``
28, ``M9.S.8`` 13, ``V5.M6.AUX.2`` 6, ``M8.S.8`` 6, ``V4.M5.AUX.2`` 2. No
``V6.S`` spacing marker: the 0.078 um cut pitch between M6 and M7 holds.

Detailed routing
----------------

``5_3_route`` at eight threads (peak 26 GB) reached no violation in its
eighth iteration::

    iteration   0      1      2      3      4      5      6      7
    violations  23615  3177   2061   101    22     5      4      0

    Total wire length = 568587 um.
    Total wire length on LAYER M2 = 120895 um.
    Total wire length on LAYER M3 = 219737 um.
    Total wire length on LAYER M4 = 93234 um.
    Total wire length on LAYER M5 = 90625 um.
    Total wire length on LAYER M6 = 36128 um.
    Total wire length on LAYER M7 = 7965 um.
    Total number of vias = 796194.

Pin access and track assignment took about 8 minutes, the first two
iterations 36 and 40 minutes, and all eight about two hours and twenty
minutes. The session ended while the stage was still writing its database (the
antenna check and ``design_is_routed`` follow the last iteration), so neither
the routed database nor routed timing, ECO, fill, GDS or the sign-off run
exist from this trial.
