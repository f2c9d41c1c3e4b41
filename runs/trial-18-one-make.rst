Trial 18: release 1.2 in one make of one commit
===============================================

Trial 18 ran ``make signoff`` once, from start to end, in a fresh clone of
commit 048d952 with no build folder, then ``make release`` and
``make signoff-rehearsal`` on the same build. The clone stood in
``/var/cache/jeromite/r12/t18/fde`` (31 characters), beside a link to the
locked files, so that sign-off compared the lock. The machine has 15 cores
and 47 GB; every stage ran at eight threads (``NUM_CORES=8``, the default).
The stage inputs of 048d952 are those of release 1.2's commit b58230c; the
commits between them change documents, records and the rehearsal.

Beside the make, during its detailed route and ECO stage, four runs of the
tree stage alone (eight threads each, seven to nine minutes each) probed the
tree stage's difference between checkouts (below), so the stage times of
those two stages are longer than they would be alone.

``make signoff``
----------------

``/usr/bin/time`` on the make::

    Elapsed (wall clock) time (h:mm:ss or m:ss): 2:55:01
    Maximum resident set size (kbytes): 26399348
    status 0

Stage times from the make's log::

    build/fde/1_synth.v took 178 s
    build/fde/3_1_global.odb took 600 s
    build/fde/3_3_repaired.odb took 93 s
    build/fde/3_4_placed.odb took 28 s
    build/fde/4_1_cts.odb took 413 s
    build/fde/4_2_cts_shift.odb took 51 s
    build/fde/5_1_grt.odb took 499 s
    build/fde/5_2_grt_shift.odb took 58 s
    build/fde/5_3_route.odb took 2575 s
    build/fde/5_3_route.spef took 124 s
    build/fde/5_4_clock.odb took 94 s
    build/fde/5_4_eco.odb took 3233 s
    build/fde/5_4_eco.spef took 111 s
    build/fde/5_5_trim.odb took 83 s
    build/fde/6_final.gds took 26 s
    build/fde/6_final.spef took 97 s

The other stages took 0 to 9 s each. The views took about four minutes, the
sign-off run 1,054 s and the own checks about twelve minutes. The ECO stage's
touched-net route ended as in trial 17, in four attempts, now in 3,044 s::

    route_touched_nets: attempt 4 keeps 3 check markers on routed nets alone (_001157_), which routing them again from scratch did not clear; they are left to sign-off's DRC
    route_touched_nets: 87 nets routed (82 touched, 5 released) in 4 attempts, 3044 s
    route_touched_nets: 74151 held nets, every digest unchanged (SHA-256 of the list e531e7b98ef615a8 before, e531e7b98ef615a8 after)

The sign-off run in the make::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 864 s
            note: 31299 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1008 s
    PASS  rtl          7 of 7 items passed, 1054 s
    SIGNOFF PASS fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From its report::

    slack  setup/func/SS  0.01519 ns, u_feedback.partial_tap_2[25]$_DFF_P_/QN to u_feedback.lag_3_select_b_inverted_q[0]$_DFF_P_/D
    slack  setup/func/TT  0.19073 ns
    slack  setup/func/FF  0.25505 ns
    slack  hold/func/SS   0.012562 ns
    slack  hold/func/TT   0.009867 ns
    slack  hold/func/FF   0.008001 ns, u_feedback.g_set[1].share_q[79]$_DFF_P_/QN to u_feedback.g_set[0].share_q[79]$_DFF_P_/SI
    slack  setup/shift/SS 0.84435 ns
    electrical  slew/func/SS  0 pins over; worst u_solver.u_levinson.u_multiplier.g_split.increment[36]$_DFF_P_/SI 0.2982 ns (at most 0.32)
    electrical  capacitance/func/FF  0 pins over; worst _070452_/Y 12.8 fF (at most 23.04)
    ir  drop/VDD  2.8469 % (at most 3), 19.9 mV at clkbuf_1_1_0_clk_regs (193.536, 40.23)
    ir  drop/VSS  1.9919 % (at most 3), 13.9 mV
    power  total 80.07 mW on the run test=workload, mode func, corner TT

Every figure that the run writes to ``runs/signoff.csv`` equalled trial 17's,
so the clone's copy of that file was unchanged after the run.

The own checks in the make (``make check-release``)::

    CHECK clock_tree PASS skew clk SS 23.9 ps within 35 ps; port registers within 44.0 ps of the mean; worst: clk FF -8.5 ps, clk SS +9.9 ps, clk TT -8.2 ps, clk_reg FF +6.4 ps, clk_reg SS +7.4 ps, clk_reg TT +6.7 ps
    CHECK stall_net PASS dec_ready_q fanout 2 depth 0 endpoints 49 slack 228.5 ps, prod_ready_q fanout 5 depth 0 endpoints 29 slack 351.7 ps (SS setup, parasitics 6_final.spef)
    CHECK stall_net PASS dec_ready_q fanout 2 depth 0 endpoints 49 slack 14.1 ps, prod_ready_q fanout 5 depth 0 endpoints 29 slack 21.1 ps (FF hold, parasitics 6_final.spef)
    CHECK scan PASS 16 chains, 10800 of 10800 scan flops, 201 spare flops in them, 0 without scan, lengths 675 to 675, each flushed at its traced length and inversion
    CHECK slvt_share PASS 8.9% SLVT (6666 of 75017 cells, 17172 LVT), limit 35%
    CHECK utilization PASS start 52.1% (2_2_floorplan.odb), 54.5% (6_final.odb), start target 52% within 1 point, with spares 52.1%, 55.2%, spare cells 0 of 68,616, 1,350 of 75,017
    CHECK liberty_arcs PASS SS: 1240 arcs compared, tolerance 3 ps
    CHECK liberty_arcs PASS FF: 1240 arcs compared, tolerance 3 ps
    CHECK xprop PASS 0 unknown samples on 8 control outputs over 800 cycles after reset; scan_out known in shift mode
    proof: 318 unknown control samples, 318 proved by simplification, 0 by z3, 0 refuted, 0 undecided, over 942 samples and 101384 graph nodes in 28 s
    CHECK xprop PASS 0 unknown samples on 8 control outputs over 800 cycles after reset, where the plain four-state run's 318 unknown samples are proved independent of every unknown value; scan_out known after filling the chains

Repeatability
-------------

``make stage-digests`` in trial 18's clone against clone A of trial 17
(commit 5ffc493, built from d410600 with its ECO stage rerun at b58230c)::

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

Trial 18's ``4_1_cts.odb`` equals that of trial 17's clone B, so of the
three clones two agree at every stage and the third differs only there. The
full digests of the hand-off DEF and GDS equal those of ``eco/release_1_2.sha256``::

    a6ed0037c3b50c70887277ce2ab54d69c3370fc2ad224370be38a1d66f6b9371  build/fde/6_final.def
    d80fab314178516c39fd826bb2f09bb525fe37eb00f2c550d2883de61df94159  build/fde/6_final.gds

The shell counts the clones' paths as 30 characters for clone A
(``/var/cache/jeromite/r12/ca/fde``) and 103 for clone B
(``.../clones/b_a_considerably_longer_checkout_path_to_test_repeatability/jeromite-fde``);
trial 17's record gives 31 and 94.

The tree stage
--------------

``4_1_cts.odb`` is the one stage output that is not the same in every
checkout. Its inputs are the same in every build (``3_4_placed.odb``, the scripts
and the SDC, whose combined digest the stage records), and so is its log but
for one figure. Runs of that stage from the same placed database, at eight threads,
gave three databases::

    folder (characters)                                            how           4_1_cts.odb
    /var/cache/jeromite/r12/ca/fde (30), trial 17 clone A          make          2f4e0e6149b22b9f
    the same folder, again                                         stage alone   2f4e0e6149b22b9f
    the same folder, again, with 700 more bytes of environment     stage alone   2f4e0e6149b22b9f
    .../clones/b_..._repeatability/jeromite-fde (103), clone B     make          15ccb2deaf15ce57
    /var/cache/jeromite/r12/t18/fde (31), trial 18                 make          15ccb2deaf15ce57
    /var/cache/jeromite/r12/cb/fde1 (31), scripts and database     stage alone   f7a79b25a3b4d16e
    /var/cache/jeromite/r12/cc/fde (30), scripts and database      stage alone   f7a79b25a3b4d16e

A folder repeats its own result, and the result does not follow the path's
length. The DEFs written from these databases differ only in the
orientation of hold buffers. Trial 18 against clone A::

    <     - hold7458 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 324054 39690 ) S ;
    >     - hold7458 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 324054 39690 ) FS ;
    <     - hold8536 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 324054 39420 ) N ;
    >     - hold8536 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 324054 39420 ) FN ;

and against ``cc/fde`` the same two buffers and two more, ``hold10772`` and
``hold7675`` at x = 285.282 um. The only line of the logs that differs is the
mirroring pass's result (``HPWL after 519127.9 u`` against ``519128.0 u``).

``runs/probes/mirror_tie.tcl`` measures the three nets of the buffer pair
``hold7458`` and ``hold8536``, which sit one above the other in a chain of
hold buffers. Three of the four orientations of the pair give the same wire
length, so the mirroring pass, which flips a cell only where the flip
shortens its nets, has no reason to prefer either database's::

    as stored: hold7458 R180 at 324054 39690, hold8536 R0 at 324054 39420: net8513 447, net7436 290, net8514 290, total 1027 dbu
    flip hold7458 0, hold8536 0: net8513 290, net7436 447, net8514 290, total 1027 dbu
    flip hold7458 1, hold8536 0: net8513 447, net7436 290, net8514 290, total 1027 dbu
    flip hold7458 0, hold8536 1: net8513 290, net7436 290, net8514 447, total 1027 dbu
    flip hold7458 1, hold8536 1: net8513 447, net7436 447, net8514 447, total 1341 dbu

``runs/probes/mirror_start.tcl`` sets every core cell to its row's
orientation, sets the pair to each of four starts and runs the pass again on
clone A's database. The pass repeated at one and at eight threads, and in
two folders, but its end follows the start that it is given::

    start hold7458 MX, hold8536 R0     end hold7458 MX, hold8536 MY
    start hold7458 R180, hold8536 R0   end hold7458 MX, hold8536 R0
    start hold7458 MX, hold8536 MY     end hold7458 MX, hold8536 R0
    start hold7458 R180, hold8536 MY   end hold7458 MX, hold8536 R0

So the databases part where the pass meets ties of equal wire length, and
its end there follows the state that it starts from. The probe does not
rebuild the stage's own start: from the all-row start it ends as clone A's
database in every folder and at both thread counts, while the stage in trial
18's folder ended otherwise. What in a folder changes the stage's start was
not found; it is neither the path's length nor the size of the environment.

The difference does not reach the layout. The shift-mode hold stage that
follows legalizes every cell again, and that sets every cell to its row's
orientation (``runs/probes/flip_count.tcl`` on trial 18's databases)::

    3_4_placed.odb:     22560 of 69511 core cells flipped against their row
    4_1_cts.odb:        25870 of 74295 core cells flipped against their row
    4_2_cts_shift.odb:  0 of 74344 core cells flipped against their row
    5_1_grt.odb:        0 of 74907 core cells flipped against their row
    6_final.odb:        0 of 74942 core cells flipped against their row

``4_2_cts_shift.odb`` is therefore the same in every folder (``cc/fde``'s,
run from its own ``4_1_cts.odb``, has the digest 3dc873af9a8ff9c0 too). The
same count shows a weakness of the flow: the 1.3% of wire length that the
mirroring passes of placement and the tree stage gain (HPWL 525,800.6 to
519,127.9 um in the tree stage) is given up by that legalization, and the
routed block has no mirrored cell. Mirroring once more after the last
legalization would change the base, so it waits for the next one.

``make release``
----------------

The release run on the same build, at eight threads beside the rehearsal's
make, in 1,074 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 970 s
    PASS  mutants      2 of 2 items passed, 1074 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off pictures that ``make views`` wrote are byte-identical to trial
17's, which stand for this build too (``runs/trial-17-units.png``,
``runs/trial-17-routed.png``).

Rehearsal
---------

``make signoff-rehearsal`` on the same build, at eight threads beside the
release run. Its first stage checks the base's DEF and GDS against
``eco/release_1_2.sha256`` and stops on a difference; it went on. The stage
picked the same five buffers and spares as trial 17, and each pair cost the
same (``build/fde_rehearsal/6_2_route_cost.txt``)::

    pair unit buffer spares setup_before setup_after hold_before hold_after slew_before slew_after
    1 u_solver place6349 spare_9_inv_x1_0,spare_9_inv_x4_2 176.8 133.0 60.6 80.8 74.1 81.2
    2 u_solver place5939 spare_7_inv_x1_0,spare_7_inv_x4_2 437.2 423.0 138.8 147.1 156.8 127.0
    3 u_feedback hold9836 spare_26_inv_x1_2,spare_26_inv_x4_0 692.3 663.6 24.4 36.2 40.4 63.6
    4 u_feedback place2902 spare_32_inv_x1_0,spare_32_inv_x4_1 101.6 73.0 107.0 119.0 16.3 48.2
    5 u_registers place5251 spare_2_inv_x1_0,spare_2_inv_x4_1 4596.4 4599.1 97.8 100.8 165.6 84.6
    route of 20 nets: 1094 s, 3 attempts, released none

    route_touched_nets: 74223 held nets, every digest unchanged (SHA-256 of the list 5d50049d840998b2 before, 5d50049d840998b2 after)

Its sign-off, in 1,056 s::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 280 s
    PASS  drc          3 of 3 items passed, 894 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS fde_rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check now compares against the row that trial 17's run wrote,
and passes (setup +15.2 ps at SS, hold +7.97 ps at FF after the rehearsal).
The touched-net route took 1,094 s against trial 17's 1,204 s, in the same
three attempts; the machine's load differed. The rehearsal's database, DEF
and GDS have the same digests as in trial 17's clone A (``6_final.def``
daddbf7aca7d54bb, ``6_final.gds`` 31388bbdc8455e58, ``6_final.odb``
8fc14165672f4ee7, first 16 hex digits of SHA-256).

What is open
------------

- The tree stage's database differs between checkouts in the orientation of
  a few hold buffers, and what in a folder sets it was not found.
- The routed block carries no mirrored cell, since the shift-mode hold
  stage's legalization undoes the mirroring; that changes only with a new
  base.
- The touched-net route still takes ten to thirteen minutes an attempt over
  the whole die.
