Trial 16: both releases from a clean checkout
=============================================

Trial 16 ran ``make signoff`` at eight threads in a fresh clone of commit
3f0918e with an empty build folder. It built release 1.0 from its committed
files and then release 1.1 as the functional ECO on that new database. Once
both were built, and as the first sign-off run started, that make was stopped
and ``make signoff`` of commit e2e5823 ran in a worktree of the same clone on
the same build folder. e2e5823 changes no stage input: it changes the
four-state check and the own checks that ``make signoff`` runs (run record
*Four-state check on the hand-off netlists*), and make found every stage
current but the copy of the patched sources (``eco-src``), whose inputs
include the check's bad cases under ``tests/``; the copy gave the same RTL,
and the ECO's synthesis was current. The clone's parent folder held the
locked limits, so sign-off's lock check compared them.

Tools: OpenROAD 26Q2, Yosys 0.69+post, signoff 1.6d, on a 15-core machine.
Release 1.0's release run ran at six threads beside the ECO's stages, and
release 1.1's beside the sign-off runs of ``make signoff``.

Release 1.0
-----------

Synthesis gave another netlist than trial 14's, with the same cell count
(68,525 cells by sign-off's count), as the README's *Repeatability* says it
can. Stage times::

    build/fde/1_synth.v took 142 s
    build/fde/3_1_global.odb took 481 s
    build/fde/3_3_repaired.odb took 99 s
    build/fde/4_1_cts.odb took 428 s
    build/fde/5_1_grt.odb took 423 s
    build/fde/5_3_route.odb took 3046 s
    build/fde/5_4_eco.odb took 502 s
    build/fde/5_5_trim.odb took 88 s

Every stage, views included, took 5,997 s, 1 h 40 min. The ECO on the routed
database found 9 setup swaps and 23 hold endpoints, and its touched-net route
ended clean in two attempts. The trim stage read +17.4 ps of setup and
+5.7 ps of hold on its own extraction before its swaps, and no pin over the
304 ps guard at SS or FF.

Release 1.0's release run on that build (``make release``, at six threads
while the ECO of release 1.1 ran)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 289 s
    PASS  electrical   13 of 13 items passed, 284 s
    PASS  drc          3 of 3 items passed, 930 s
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1
-----------

The ECO ran on trial 16's release 1.0 database. Its synthesis report counts
68,624 cells and sign-off 68,616, trial 15's sign-off figure, with the same
39 registers and 204 gates in their fan-in cones. From the stage logs::

    cones.py: 39 registers, 204 gates, 87 boundary nets, 24 loads outside the cones
    functional ECO: 39 registers, 204 gates to copy, 369235 fillers removed
    216 cells added, 80 cells removed, 62 nets lost a pin
    329 nets touched, 329 nets to route
    route_touched_nets: 352 nets routed (329 touched, 23 released) in 5 attempts, 4948 s
    route_touched_nets: 72761 held nets, every digest unchanged (SHA-256 of the list c19c06efb8cf6009 before, c19c06efb8cf6009 after)

The repair stage found four pins of the copied cones over the 304 ps guard
at SS (330.5 ps at worst, on ``eco1_cell_161/A1``) and no cone input to
split. It restitched two of the crossing's new registers out of a chain that
had grown past 700 flops::

    restitched u_registers.u_crossing.status_hold\[21\]$_DFFE_PP_ from chain 0 to chain 2, ahead of u_solver.power_partial\[4\]$_DFF_P_, 21.3 um away
    restitched u_registers.u_crossing.status_hold\[22\]$_DFFE_PP_ from chain 0 to chain 2, ahead of u_solver.pass_value\[8\]$_DFF_P_, 19.4 um away
    repair: 2 cells added, 3 resized, 1 moved, 42 nets to route
    route_touched_nets: 42 nets routed (42 touched, 0 released) in 4 attempts, 2944 s
    route_touched_nets: 73073 held nets, every digest unchanged (SHA-256 of the list 728f5a0dfe9c4899 before, 728f5a0dfe9c4899 after)

The trim stage read +17.4 ps of setup and +5.5 ps of hold on the repaired
database's own extraction, made no setup swap, slowed three cells and five
launching registers by one flavor for hold, and left no pin over the guard
at SS or FF.

Stage times of the ECO: synthesis 159 s, patch 19 s, route 4,994 s,
extraction 97 s, repair 3,060 s, extraction 121 s, trim 109 s, and fill, GDS,
extraction and views about 6 minutes: 8,966 s in all, 2 h 29 min, against
about 2 h 10 min in trial 15. The two touched-net routes took one attempt
more each than in trial 15, at 12 to 17 minutes an attempt. Every stage of
both releases took 14,963 s, 4 h 9 min, at eight threads with release 1.0's
release run beside the ECO's routes.

Sign-off
--------

``make signoff`` of e2e5823, on the build above::

    SIGNOFF PASS fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fde_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.1's release run on the same build (``make release-eco1``, at six
threads beside the first of those)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 291 s
            note: placement: frozen.except allows 80 changes
            note: clock_tree: frozen.except allows 12 changes
    PASS  electrical   13 of 13 items passed, 336 s
    PASS  slack        36 of 36 items passed, 340 s
    SIGNOFF PASS fde_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Frozen figures of release 1.1 on trial 16: 218 cells added, 80 removed, 8
resized, none moved, 455 nets rerouted, against goals of at most 432 cells
added, none moved and at most 800 nets rerouted.

The own checks that ``make signoff`` runs (``make check-releases``), release
1.0 then release 1.1::

    CHECK clock_tree PASS skew clk SS 28.8 ps within 35 ps; port registers within 44.0 ps of the mean
    CHECK stall_net PASS dec_ready_q ... slack 256.8 ps, prod_ready_q ... slack 378.6 ps (SS setup, parasitics 6_final.spef)
    CHECK stall_net PASS dec_ready_q ... slack 13.8 ps, prod_ready_q ... slack 21.5 ps (FF hold, parasitics 6_final.spef)
    CHECK scan PASS 16 chains, 10587 of 10587 scan flops, 0 without scan, lengths 131 to 699, each flushed at its traced length and inversion
    CHECK slvt_share PASS 8.4% SLVT (6072 of 72625 cells, 15746 LVT), limit 35%
    CHECK utilization PASS start 52.1% (2_2_floorplan.odb), 54.1% (6_final.odb), start target 52% within 1 point
    CHECK liberty_arcs PASS SS: 1240 arcs compared, tolerance 3 ps; ... clock-to-output -0.368 ps at eng_prod_data[24] rise
    CHECK liberty_arcs PASS FF: 1240 arcs compared, tolerance 3 ps; ... clock-to-output -0.377 ps at eng_prod_valid rise

    CHECK clock_tree PASS skew clk SS 29.0 ps within 35 ps; port registers within 44.0 ps of the mean
    CHECK stall_net PASS dec_ready_q ... slack 256.8 ps, prod_ready_q ... slack 378.5 ps (SS setup, parasitics 6_final.spef)
    CHECK stall_net PASS dec_ready_q ... slack 13.8 ps, prod_ready_q ... slack 21.5 ps (FF hold, parasitics 6_final.spef)
    CHECK scan PASS 16 chains, 10599 of 10599 scan flops, 0 without scan, lengths 135 to 700, each flushed at its traced length and inversion
    CHECK slvt_share PASS 8.4% SLVT (6111 of 72763 cells, 15755 LVT), limit 35%
    CHECK utilization PASS start 52.1% (2_2_floorplan.odb), 54.1% (6_final.odb), start target 52% within 1 point
    CHECK liberty_arcs PASS SS: 1240 arcs compared, tolerance 3 ps; ... clock-to-output -0.368 ps at eng_prod_data[24] rise
    CHECK liberty_arcs PASS FF: 1240 arcs compared, tolerance 3 ps; ... clock-to-output -0.377 ps at eng_prod_valid rise

The four-state check on the RTL of release 1.0 and of release 1.1, then on
the hand-off netlist of each::

    CHECK xprop PASS 0 unknown samples on 8 control outputs over 800 cycles after reset; scan_out known in shift mode
    CHECK xprop PASS 0 unknown samples on 8 control outputs over 800 cycles after reset; scan_out known in shift mode
    the four-state run's 315 unknown samples on est_ready come from unreset flops through gate models that cannot resolve them: the 4 initialized runs give every control output known and the same at each of the 942 samples
    CHECK xprop PASS 0 unknown samples on 8 control outputs over 800 cycles after reset from 4 initial flop states, the same at every sample; the plain four-state run has 315; scan_out known after filling the chains
    the four-state run's 315 unknown samples on est_ready come from unreset flops through gate models that cannot resolve them: the 4 initialized runs give every control output known and the same at each of the 942 samples
    CHECK xprop PASS 0 unknown samples on 8 control outputs over 800 cycles after reset from 4 initial flop states, the same at every sample; the plain four-state run has 315; scan_out known after filling the chains

``make signoff`` of e2e5823 ended with status 0 after 3,866 s, the two
sign-off runs and these checks, with release 1.1's release run beside it.
The first make's own checks (commit 3f0918e) did not run, since it was
stopped at its first sign-off run.

The clock share report gives the 20 worst setup paths of ``clk`` a mean skew
cost of 25.1 ps on release 1.0 and 25.4 ps on release 1.1 (26.3 ps in trial
14).

Against trial 14 and trial 15
-----------------------------

Sign-off figures of the release runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, trial 14
     - release 1.1, trial 15
     - release 1.0, trial 16
     - release 1.1, trial 16
   * - setup slack at SS, TT, FF (ps)
     - +15.9, +182.6, +260.3
     - +15.8, +181.4, +261.1
     - +17.4, +189.8, +264.5
     - +17.4, +189.5, +264.4
   * - hold slack at SS, TT, FF (ps)
     - +8.0, +9.2, +8.0
     - +8.0, +9.2, +8.0
     - +11.4, +11.8, +8.0
     - +11.4, +11.8, +8.0
   * - worst slew at SS, TT, FF (ps)
     - 302.6, 290.0, 294.1
     - 302.6, 290.1, 294.2
     - 300.7, 296.4, 302.9
     - 300.7, 296.4, 302.9
   * - clock skew, port skew, clock slew (ps)
     - 30.0, 14.4, 42.2
     - 29.9, 14.3, 42.2
     - 33.6, 14.4, 44.5
     - 34.0, 14.6, 44.5
   * - IR drop, power
     - 2.78%, 78.9 mW
     - 2.78%, 78.9 mW
     - 2.65%, 78.8 mW
     - 2.65%, 78.8 mW
   * - cells synthesized, placed; registers
     - 68,525, 72,792; 10,587
     - 68,616, 72,934; 10,599
     - 68,525, 72,625; 10,587
     - 68,616, 72,763; 10,599
   * - wire (um), vias
     - 573,208, 765,077
     - 576,219, 770,185
     - 573,142, 764,373
     - 576,021, 769,530
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 223, 81, 2, 0; 463
     -
     - 218, 80, 8, 0; 455
   * - coverage lines, branches; mutants
     - 98.5%, 97.1%; 28 of 30, 17 of 20
     - 98.5%, 97.1%; 28 of 30, 17 of 20
     - 98.5%, 97.1%; 28 of 30, 17 of 20
     - 98.5%, 97.1%; 28 of 30, 17 of 20

The synthesized counts are sign-off's. Release 1.1's worst slew pin is
release 1.0's, which the ECO does not touch.

.. image:: trial-16-units.png

Release 1.0's hand-off block of trial 16, registers coloured by unit
(``build/fde/6_final_units.png``).

.. image:: trial-16-eco.png

Release 1.1's hand-off block of trial 16, with the ECO's added cells as red
squares and the removed cells' places framed in blue
(``build/fde_eco1/6_final_eco.png``).

Not run
-------

The first ``make signoff`` (3f0918e) was not let run to its end: its sign-off
runs and own checks were replaced by those of ``make signoff`` of e2e5823 on
the same build, as above. Global routing of release 1.0 reported no overflow.
The touched-net routes of the ECO were judged by their own detailed-route
checks and by sign-off's routing check, not by a global-route figure.
