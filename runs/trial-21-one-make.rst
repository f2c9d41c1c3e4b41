Trial 21: releases 1.2 and 1.3 in one make of one commit
=========================================================

Trial 21 runs ``make signoff`` and then ``make release`` of commit d16f9ed in
a fresh clone with no build folder, on a new machine: trial 20's machine was
shut down with its runs and build folders (run record *Trial 20*). The clone
stands in ``/var/cache/jeromite/r15/t21/fde`` (31 characters, as trial 19's),
beside a link to the locked files, so that both sign-off runs compare the
lock. The machine has 15 cores of an AMD EPYC and 47 GB; every stage ran at
eight threads (``NUM_CORES`` 8, the default). The commits after d16f9ed
change records and documents alone.

The make started at 09:01:54 UTC. Beside it, CI's command ran once on a
clean clone of d16f9ed with an empty home folder, during the make's first
stages (below).

Release 1.2 rebuilt
-------------------

Stage times from the make's log, against trials 19 and 18::

    stage                 trial 21   trial 19   trial 18
    1_synth.v               156 s      360 s      178 s
    3_1_global.odb          402 s      963 s      600 s
    3_3_repaired.odb         90 s               93 s
    4_1_cts.odb             392 s      932 s      413 s
    5_1_grt.odb             384 s     1039 s      499 s
    5_3_route.odb          2469 s     5769 s     2575 s
    5_4_eco.odb            2736 s     6484 s     3233 s
    6_final.spef             90 s                 97 s

The other stages of release 1.2 took 1 to 98 s each, and its views about five
minutes. The hand-off DEF and GDS have release 1.2's digests, as in trials
17, 18 and 19, now on another machine::

    a6ed0037c3b50c70887277ce2ab54d69c3370fc2ad224370be38a1d66f6b9371  build/fde/6_final.def
    d80fab314178516c39fd826bb2f09bb525fe37eb00f2c550d2883de61df94159  build/fde/6_final.gds

The ECO stage of release 1.2 ended as in trial 18, its route now in 2,603 s::

    route_touched_nets: attempt 4 keeps 3 check markers on routed nets alone (_001157_), which routing them again from scratch did not clear; they are left to sign-off's DRC
    route_touched_nets: 87 nets routed (82 touched, 5 released) in 4 attempts, 2603 s
    route_touched_nets: 0 violations after the detailed route, 3 check markers on routed nets, 23 on held nets alone
    route_touched_nets: 74151 held nets, every digest unchanged (SHA-256 of the list e531e7b98ef615a8 before, e531e7b98ef615a8 after)

Release 1.3's stage
-------------------

The patched RTL's synthesis took 157 s, the rewiring stage 41 s; it checked
the base's digests against ``eco/release_1_2.sha256``, printed trial 19's
allocation (5 spare flops, three on ``clk_reg`` and two on ``clk``, 25 spare
gates, 15 spares outside the register port's area, the farthest the set
term's NOR2 at 237.1 um) and::

    nets to route: 57
    names whose wiring differs from the base (nets_rerouted): 62, the touched nets and the old names of 5 renamed spare nets

The touched-net route, against trial 19's 4,037 s::

    route_touched_nets: attempt 1 left 0 violations, 19 check markers on routed nets, 0 held nets as FIXED wires
    route_touched_nets: attempt 2 left 0 violations, 1 check markers on routed nets, 18 held nets as FIXED wires
    route_touched_nets: attempt 3 left 0 violations, 0 check markers on routed nets, 19 held nets as FIXED wires
    route_touched_nets: 57 nets routed (57 touched, 0 released) in 3 attempts, 1761 s
    route_touched_nets: 74206 held nets, every digest unchanged (SHA-256 of the list fae5afc65648ad15 before, fae5afc65648ad15 after)

The stage took 1,861 s in all. Release 1.3's hand-off DEF and GDS have the
digests of trials 19 and 20::

    91984775ed3d935ce6f611411fa4615a5ab8c679195e5d19dc12c25965b864c4  build/fde_eco2/6_final.def
    32b7d62f5a83f12f1e8179b4cd46056e7fc3c046c5296c37f3b2bd8610c97bd2  build/fde_eco2/6_final.gds

and so the same margins (``6_2_margins.txt``)::

    set term: setup 46.4 ps at SS from dec_ready to spare_flop_clk_24/D
    spare_flop_clk_25/D setup 156.2 ps at SS from u_coefficient_banks.active_tag$_SDFFE_PP0P_/QN, hold 45.8 ps at FF from spare_flop_clk_24/QN
    spare_flop_register_3/D setup 2146.8 ps at SS from reg_addr[1], hold 20.8 ps at FF from reg_wdata[2]
    slow: worst slew 257.7 of 320 ps on u_registers.u_crossing.status_hold\[24\]_n, worst capacitance 20.11 of 46.08 fF on u_registers.u_crossing.status_hold\[24\]_n
    fast: worst slew 198.8 of 320 ps on spare_10_low, worst capacitance 21.00 of 46.08 fF on u_registers.u_crossing.status_hold\[24\]_n
    CHECK eco2_margins PASS setup 15.0 ps at SS, hold at FF, slew and capacitance within 95% of the limits

Sign-off runs
-------------

Both runs compared the locked files (``lock`` PASS) and were recorded.
Release 1.2's run, ``signoff run signoff/fde.toml --record -j 8``, took
about 15 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  slack        36 of 36 items passed, 266 s
    PASS  drc          3 of 3 items passed, 754 s
    PASS  mutants      2 of 2 items passed, 866 s
    PASS  rtl          7 of 7 items passed, 918 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.3's run, ``signoff run signoff/fde_eco2.toml --record -j 8``,
took about 15 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  crossings    6 of 6 items passed, 223 s
    PASS  frozen       7 of 7 items passed, 264 s
    PASS  coverage     3 of 3 items passed, 269 s
    PASS  slack        36 of 36 items passed, 304 s
    PASS  drc          3 of 3 items passed, 819 s
    PASS  ir           2 of 2 items passed, 856 s
    PASS  rtl          7 of 7 items passed, 903 s
    PASS  mutants      2 of 2 items passed, 909 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS fde_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its report gives ``cells_added``, ``cells_moved``, ``cells_removed`` and
``cells_resized`` 0 and ``nets_rerouted`` 62; setup +15.2 / +158.3 /
+224.0 ps and hold +12.6 / +10.1 / +8.0 ps at SS / TT / FF in ``func``, shift
setup +844.3 ps at SS; IR drop 2.85% (19.9 mV) on VDD and 1.99% on VSS at
80.1 mW; 583,482 um of wire; lines 98.5% and branches 97.1%; mutants 28 of
30 and 17 of 20 in control logic, the same five survivors as release 1.2's.
Neither run changed ``runs/signoff.csv``: the rows that the runs wrote equal
those already committed.

Own checks
----------

``make check-release`` on release 1.2's database, then ``make check-eco2`` on
release 1.3's, both in the make. Release 1.2's gave trial 18's figures; every
check passed. Release 1.3's::

    CHECK eco2_margins PASS setup 15.0 ps at SS, hold at FF, slew and capacitance within 95% of the limits
    CHECK eco2_margins FAIL 2 misses: setup at spare_flop_clk_25/D; setup of the set term
    the margin check failed on the bad case, as it must
    CHECK clock_tree PASS skew clk SS 23.8 ps within 35 ps; port registers within 44.0 ps of the mean; worst: clk FF -8.5 ps, clk SS +9.8 ps, clk TT -8.2 ps, clk_reg FF +6.4 ps, clk_reg SS +7.4 ps, clk_reg TT +6.7 ps
    CHECK stall_net PASS dec_ready_q fanout 2 depth 0 endpoints 49 slack 227.3 ps, prod_ready_q fanout 5 depth 0 endpoints 29 slack 351.8 ps (SS setup, parasitics 6_final.spef)
    CHECK stall_net PASS dec_ready_q fanout 2 depth 0 endpoints 49 slack 14.3 ps, prod_ready_q fanout 5 depth 0 endpoints 29 slack 21.1 ps (FF hold, parasitics 6_final.spef)
    CHECK scan PASS 16 chains, 10800 of 10800 scan flops, 201 spare flops in them, 0 without scan, lengths 675 to 675, each flushed at its traced length and inversion
    CHECK slvt_share PASS 8.9% SLVT (6666 of 75017 cells, 17172 LVT), limit 35%
    CHECK utilization PASS start 52.1% (2_2_floorplan.odb), 54.5% (6_final.odb), start target 52% within 1 point, with spares 52.1%, 55.2%, spare cells 0 of 68,616, 1,350 of 75,017
    CHECK liberty_arcs PASS SS: 1240 arcs compared, tolerance 3 ps; worst setup +0.001 ps at reg_wdata[19] rise, ...
    CHECK liberty_arcs PASS FF: 1240 arcs compared, tolerance 3 ps; worst setup -0.001 ps at reg_wdata[15] fall, ...
    CHECK xprop PASS 0 unknown samples on 8 control outputs over 800 cycles after reset; scan_out known in shift mode
    proof: 318 unknown control samples, 318 proved by simplification, 0 by z3, 0 refuted, 0 undecided, over 942 samples and 101386 graph nodes in 22 s
    CHECK xprop PASS 0 unknown samples on 8 control outputs over 800 cycles after reset, where the plain four-state run's 318 unknown samples are proved independent of every unknown value; scan_out known after filling the chains

The scan flush runs on release 1.3's netlist, where five of the 201 spare
flops now hold the new registers; the chains keep them, and each flushes at
its traced length and inversion. The mask comparison with release 1.2's GDS
printed ``layers that differ: 13 (M1, M2, V1, V2, M3, V3, M4, V4, M5, V5,
M6, V6, M7)``, and the picture stage ``30 cells and 57 of 57 nets of the
change marked``; ``6_final_eco.png`` is byte-identical to trial 20's
(``runs/trial-20-eco.png``), so that file is the record's picture.

``make signoff`` ended with status 0 at 12:44:11 UTC::

    Elapsed (wall clock) time (h:mm:ss or m:ss): 3:42:17
    Maximum resident set size (kbytes): 25965984

``make release``
----------------

``make release`` on the same build ran both configurations with
``--release``, each into a folder of its own, and ended with status 0 at
13:13:13 UTC after 29 min 2 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 213 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS fde_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

So one make of one commit, in a fresh clone, built release 1.2 with its
released digests and release 1.3 on it, and both releases passed their
sign-off and release runs with the lock compared, and every own check.

CI
--

``.ci/run`` on a clean clone of d16f9ed, with ``env -i``, an empty home
folder and ``PYTHON_EXE`` set, ended with status 0 in 669 s, beside the
make's first stages: the bench, coverage and mutants runs of both sign-off
configurations, the patched model's cycle tables, synthesis (158 s) and
global placement (392 s), the floorplan and chain checks with their bad
cases, the unit test of the recursion and the four-state check with its bad
case.
