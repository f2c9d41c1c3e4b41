Trial 17: release 1.2 from two fresh clones
===========================================

Trial 17 built release 1.2, the new base with spare cells, in two fresh clones
of commit d410600 with empty build folders, at eight threads each on the
15-core machine:

- clone B in a path of 94 characters
  (``.../clones/b_a_considerably_longer_checkout_path_to_test_repeatability/jeromite-fde``),
  started first, which went on to sign-off;
- clone A in a path of 31 characters (``/var/cache/jeromite/r12/ca/fde``),
  started 40 minutes later, for the comparison of every stage.

(The shell counts these paths as 103 and 30 characters; run record *Trial
18*.)

Neither build ran as one make of one commit from start to end. Clone B's
first make stopped in the ECO stage (below). Commit cc68bd7 then changed the
touched-net route, both clones were moved to it, and a second make in each
carried on from the ECO stage, with every earlier stage current. Clone A was
moved to cc68bd7 while its detailed route was running, before its make reached
the ECO stage. The commits between d410600 and cc68bd7 change no input of an
earlier stage.

Spares and chains
-----------------

From the spare stage and the stitcher::

    spare groups: 34 on a 12 x 3 grid of 26.86 x 27.36 um, and the register port's
    farthest logic cell from a group: 19.1 um, 29.3 um in the pin channels
    spare gates by kind: inv_x1 101, inv_x4 101, buf_x2 101, buf_x4 101, nand2 101, nor2 101, aoi22 101, oai22 101, ao22 101, xor2 101, xnor2 101
    spare flops by clock net: clk 157, u_feedback.presum_clk 12, u_sample_buffer.read_clk 12, u_feedforward.multiply_clk 12, clk_reg 8
    spare gates: 1111 of 73204 placed cells (1.52%)
    chain 15: 675 flops (23 spare), u_solver.solve_count\[6\]$_SDFFE_PP0P_ to u_registers.u_status_request_sync.sync_out$_SDFF_PP0_

The logic cells in the pin channels between macro pairs are up to 29.3 um
from a group, since no group stands in a channel. Everywhere else the 20 um
of the plan holds.

The ECO's touched-net route
---------------------------

The timing ECO on the routed database inserted 29 hold buffers and read
+15.2 ps of setup and +8.0 ps of hold before routing them. Its touched-net
route then stopped the stage::

    route_touched_nets: 82 nets to route, 74156 routed nets held
    route_touched_nets: attempt 1 left 4 violations, 22 check markers on routed nets, 0 held nets as FIXED wires
    route_touched_nets: attempt 2 left 0 violations, 3 check markers on routed nets, 18 held nets as FIXED wires
    route_touched_nets: attempt 3 left 0 violations, 4 check markers on routed nets, 19 held nets as FIXED wires
    route_touched_nets: attempt 4 left 0 violations, 3 check markers on routed nets, 20 held nets as FIXED wires

The check's report put the three markers on routed nets alone, such as an
end-of-line keep-out on the new route of ``_001157_``, with no held net beside
them. The route therefore had nothing to hold closer or release and stopped
with an error, although such markers are cleared by routing those nets again.
From cc68bd7 the nets that such markers name are routed again from scratch in
the next attempt, and a route may take eight attempts instead of six.

With b58230c the ECO stage ran again in both clones from the start of its
route::

    route_touched_nets: attempt 4 left 0 violations, 3 check markers on routed nets, 20 held nets as FIXED wires
    route_touched_nets: attempt 4 keeps 3 check markers on routed nets alone (_001157_), which routing them again from scratch did not clear; they are left to sign-off's DRC
    route_touched_nets: 87 nets routed (82 touched, 5 released) in 4 attempts, 2470 s
    route_touched_nets: 74151 held nets, every digest unchanged (SHA-256 of the list e531e7b98ef615a8 before, e531e7b98ef615a8 after)

Stage times in clone B, with clone A's stages running beside them::

    build/fde/1_synth.v took 152 s
    build/fde/3_1_global.odb took 618 s
    build/fde/3_3_repaired.odb took 118 s
    build/fde/4_1_cts.odb took 434 s
    build/fde/5_1_grt.odb took 505 s
    build/fde/5_3_route.odb took 2344 s
    build/fde/5_4_eco.odb took 2612 s
    build/fde/5_5_trim.odb took 85 s
    build/fde/6_final.spef took 105 s

The ECO stage took longer than the detailed route, nearly all of it in the
four attempts of its touched-net route, about ten minutes each.

Repeatability
-------------

``make stage-digests`` in both clones once both had built the views::

    1_synth.v          same 07b76ee176c8f980
    2_1_scan.odb       same 373c56a23ec2d7f2
    2_2_floorplan.odb  same 68e819a97f400983
    2_3_macros.odb     same 2d2ab761ef063b87
    2_4_pins.odb       same 576ffeecf076f46f
    2_5_grid.odb       same c844e96773530d9f
    3_1_global.odb     same 563b290dbb5549e4
    3_1_spares.odb     same f0e71a11ec320046
    3_2_stitched.odb   same e725429b67130deb
    3_3_repaired.odb   same b25dbf3c9e54cd02
    3_4_placed.odb     same e5ed4ec663fd5922
    4_1_cts.odb        DIFF 15ccb2deaf15ce57 2f4e0e6149b22b9f
    4_2_cts_shift.odb  same 3dc873af9a8ff9c0
    5_1_grt.odb        same 95ad265b6bc36d22
    5_2_grt_shift.odb  same 558c785ca067e7ba
    5_3_route.odb      same da62d49644abcd4f
    5_3_route.spef     same 55717b2a3b8f20cc
    5_4_clock.odb      same 47bfb743fb3ba400
    5_4_eco.odb        same 16fbea00862b0ac5
    5_4_eco.spef       same 6210d340b58af2e6
    5_5_trim.odb       same 24edbb03c9bafac3
    6_final.odb        same 5861e8b0b6ea9e4c
    6_final.def        same a6ed0037c3b50c70
    6_final.v          same 6e66586404eee029
    6_final.gds        same d80fab314178516c
    6_final.spef       same 758cb0753b9c5dff

The DEFs written from the two ``4_1_cts.odb`` differ in two lines, the
orientation of two hold buffers at x = 324.054 um, by the east core edge::

    <     - hold7458 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 324054 39690 ) S ;
    >     - hold7458 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 324054 39690 ) FS ;
    <     - hold8536 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 324054 39420 ) N ;
    >     - hold8536 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 324054 39420 ) FN ;

The next stage's legalization sets both alike, and every later stage is
identical. The cause of the flip in the tree stage was not found.

Sign-off
--------

``make signoff`` in clone B, from the ECO stage on at b58230c, ended with
status 0::

    SIGNOFF PASS fde: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not compared in that run, because the clone's parent folder
lacked the locked files; ``signoff lock`` in the clone then gave
``LOCK PASS`` (0 of 27 locked files missing or changed), and the release run
compared it. From its report::

    slack  setup/func/SS  0.01519 ns, u_feedback.partial_tap_2[25]$_DFF_P_/QN to u_feedback.lag_3_select_b_inverted_q[0]$_DFF_P_/D
    slack  hold/func/FF   0.008001 ns, u_feedback.g_set[1].share_q[79]$_DFF_P_/QN to u_feedback.g_set[0].share_q[79]$_DFF_P_/SI
    electrical  slew/func/SS  0 pins over; worst u_solver.u_levinson.u_multiplier.g_split.increment[36]$_DFF_P_/SI 0.2982 ns (at most 0.32)
    ir  drop/VDD  2.8469 % (at most 3), 19.9 mV at clkbuf_1_1_0_clk_regs (193.536, 40.23)
    drc  note: 31299 markers lie in 19 rules that stock blocks break too, and are not judged

The own checks that ``make signoff`` runs (``make check-release``)::

    CHECK clock_tree PASS skew clk SS 23.9 ps within 35 ps; port registers within 44.0 ps of the mean
    CHECK stall_net PASS dec_ready_q fanout 2 depth 0 endpoints 49 slack 228.5 ps, prod_ready_q fanout 5 depth 0 endpoints 29 slack 351.7 ps (SS setup, parasitics 6_final.spef)
    CHECK stall_net PASS dec_ready_q fanout 2 depth 0 endpoints 49 slack 14.1 ps, prod_ready_q fanout 5 depth 0 endpoints 29 slack 21.1 ps (FF hold, parasitics 6_final.spef)
    CHECK scan PASS 16 chains, 10800 of 10800 scan flops, 201 spare flops in them, 0 without scan, lengths 675 to 675, each flushed at its traced length and inversion
    CHECK slvt_share PASS 8.9% SLVT (6666 of 75017 cells, 17172 LVT), limit 35%
    CHECK utilization PASS start 52.1% (2_2_floorplan.odb), 54.5% (6_final.odb), start target 52% within 1 point, with spares 52.1%, 55.2%, spare cells 0 of 68,616, 1,350 of 75,017
    CHECK liberty_arcs PASS SS: 1240 arcs compared, tolerance 3 ps
    CHECK liberty_arcs PASS FF: 1240 arcs compared, tolerance 3 ps
    CHECK xprop PASS 0 unknown samples on 8 control outputs over 800 cycles after reset; scan_out known in shift mode
    proof: 318 unknown control samples, 318 proved by simplification, 0 by z3, 0 refuted, 0 undecided, over 942 samples and 101384 graph nodes in 26 s

The hold at FF keeps +8.0 ps, 2 ps above the block's own 6 ps margin for
flat timing, and setup +15.2 ps at SS. Trial 16's release 1.1 kept +17.4 ps of
setup at SS and +8.0 ps of hold at FF on another netlist and placement, so
the spares' cost cannot be told from that spread. They raise the routed
utilization from 54.1% to 55.2% (54.5% without them).

The release run on the same build (``make release``, at six threads beside
the own checks and the rehearsal)::

    PASS  lock         2 of 2 items passed
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rehearsal
---------

``make rehearsal`` ran in clone A on its hand-off database, whose DEF and
GDS digests are those of the release notes. The stage picked five buffers
and the nearest free spare inverters::

    35 spare groups with free inverters, the strongest x4
    3020 candidate buffers
    pair 1 in u_solver: place6349 at (102.6, 49.5) by spare_9_inv_x1_0 and spare_9_inv_x4_2 of spare_9_tielo
    pair 2 in u_solver: place5939 at (67.1, 68.2) by spare_7_inv_x1_0 and spare_7_inv_x4_2 of spare_7_tielo
    pair 3 in u_feedback: hold9836 at (257.7, 51.2) by spare_26_inv_x1_2 and spare_26_inv_x4_0 of spare_26_tielo
    pair 4 in u_feedback: place2902 at (297.4, 46.0) by spare_32_inv_x1_0 and spare_32_inv_x4_1 of spare_32_tielo
    pair 5 in u_registers: place5251 at (22.0, 71.4) by spare_2_inv_x1_0 and spare_2_inv_x4_1 of spare_2_tielo
    route_touched_nets: 20 nets routed (20 touched, 0 released) in 3 attempts, 1204 s
    route_touched_nets: 74223 held nets, every digest unchanged (SHA-256 of the list 5d50049d840998b2 before, 5d50049d840998b2 after)

Every spare pin was reached with every other wire held, and no held net had
to be released. Cost of each pair, in ps (setup at SS on the worst path
through the pair, hold and slew the worse of SS and FF)::

    pair unit        buffer     setup before after  hold before after  slew before after
    1    u_solver    place6349   176.8  133.0        60.6  80.8         74.1  81.2
    2    u_solver    place5939   437.2  423.0       138.8 147.1        156.8 127.0
    3    u_feedback  hold9836    692.3  663.6        24.4  36.2         40.4  63.6
    4    u_feedback  place2902   101.6   73.0       107.0 119.0         16.3  48.2
    5    u_registers place5251  4596.4 4599.1        97.8 100.8        165.6  84.6

A pair costs 14 to 44 ps of setup where it lengthens the path, and raises
the worst slew by up to 32 ps, or lowers it where the x4 inverter drives a
net that the old buffer drove weakly. The touched-net route took 1,204 s in
three attempts over the whole die. In development, on release 1.0 with
stand-in spares, cropping the scratch design to windows around the touched
nets took 509 s against 604 s with a byte-identical DEF, since the router's
first two passes still walk the whole die, and cutting the die to a window
crashed the global router; the crop was not landed.

The rehearsal's sign-off (``signoff run signoff/fde_rehearsal.toml``, which
``make signoff-rehearsal`` runs)::

    PASS  frozen       6 of 6 items passed, 246 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record
    SIGNOFF FAIL fde_rehearsal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check of the variant passed, the ``[frozen]`` table with base layers,
placement, clock tree, ports, pins and outline included (0 changes each), and
the goal of at most 20 rerouted nets (20). Setup keeps +15.2 ps at SS and
hold +8.0 ps at FF. The one failure is ``record``: ``runs/signoff.csv`` had
no row for ``fde_rehearsal``, which only a run with ``--record`` writes. The
run with ``--record`` that followed on the same build passed::

    SIGNOFF PASS fde_rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

