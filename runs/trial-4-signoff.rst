Trial 4: routed database and the first whole sign-off run
=========================================================

Commit 98a6166 (``make final ECO=0``), the netlist of trial 3 (commit 1a9944e, the frozen RTL),
built by ``make`` from trial 4's globally routed database at eight threads.
The flow scripts are those of trial 4 (commit fc87e29), but the fill now
places fillers of every flavor, and the hand-off database is filled from the
routed database without the timing ECO, which stopped (see below).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - note
   * - detailed route (``5_3_route``)
     - 2 h 17 min to the last iteration, peak 25.5 GB
     - pin access 5 min, guides and track assignment 3 min, iterations 34, 40, 32, 13, 3, 0, 7 and 0 min
   * - antenna check in the same stage
     - stopped after 27 min
     - see below
   * - extraction (``5_3_route.spef``)
     - 84 s
     -
   * - ECO (``5_4_eco``)
     - stopped after 66 min
     -
   * - fill and hand-off database (``6_final``)
     - 13 s
     -
   * - extraction (``6_final.spef``)
     - 93 s
     -
   * - GDS and picture (``6_final.gds``)
     - 29 s
     -
   * - views (``make views``)
     - 7 min at two threads, beside sign-off
     -
   * - sign-off run (``signoff run --record``)
     - 27 and 28 min (1,624 s and 1,666 s) at eight jobs
     -

Detailed route
--------------

The route repeated the earlier session's exactly, as the fixed thread count
makes it: 23,615, 3,177, 2,061, 101, 22, 5, 4 and 0 violations, 568,587 um
of wire and 796,194 vias.

After the last iteration the stage runs ``check_antennas`` before it writes
the database. The checker finished all nets but one within a few minutes and
then ran on that net on one thread for 27 minutes (``ant::wiresToPolygonSetMap``
in a stack sample). The net was not identified. The largest net is ``scan_en_buffered7078``,
which the router itself flags (``DRT-0120``: 10,627 pins). ASAP7's technology LEF has no
antenna rules, so the check could not find anything. The database was written
from the running session through the debugger
(``ord::OpenRoad::writeDb``), checked to load with every signal net routed
(``design_is_routed`` 1, 72,240 of 72,476 signal nets with wires, the other
236 needing none), installed as ``5_3_route.odb`` with the stage's content digest,
and the session was stopped. The ECO stage lost its own antenna check for the
same reason, and the next closure run's route writes its database without it.
Sign-off judges antennas on the GDS.

The ECO
-------

``flow/eco.tcl`` read the routed SPEF at both corners and found setup at
-10.6 ps (8 endpoints, TNS -32.7 ps) and hold at -4.6 ps (102 endpoints,
most on SRAM data inputs at FF). Repair resized 9 cells, swapped pins on 3 and
added 2 hold buffers, and reached +2.2 ps and +3.0 ps. Legalisation then moved
369 cells, and the wires of their 374 nets were removed for the incremental
route. The detailed route went over the whole die as a full route does
(28.9 GB, first iteration 27 min, 750 violations after the second), and
stopped in its third iteration::

    [ERROR DRT-1231] Pin u_feedback.tapset_taps_q\[246\]$_DFF_P_/D does not have access point

The pin belongs to a net that the ECO did not touch, beside a cell that
legalisation moved. The stage therefore has no output, and the first whole
sign-off run was made on the routed database without the ECO
(``make final ECO=0``). For the next ECO the moved cells' neighbours must lose
their wires too, or the ECO must move no cell, and the route's first iteration
must get cheaper (below).

Why detailed routing is slow
----------------------------

The first iteration of trial 4's route took 36 minutes and left 23,615
violations, two thirds of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0      0    208      0    109      0     12      0      4
    EOL                  0      0   1295      0    299      0     61      0      3      0      3      0
    Metal Spacing      249      0    539      0   1272      0    139      0     28      0     37      0
    Recheck             24      0   4662      0   2801      0    479      0     62      0      8      0
    Short                0      3   2242     78    626     14    111     18     94      3     19      0
    eolKeepOut           0      0   6834      0    964      0    288      0     18      0      9      0

M2 holds 15,572 of them (end-of-line keep-out 6,834, shorts 2,242) and M3
5,962. The global route had left M2 and M3 at 40% and 44% of their resources
and M6 and M7 at 14% and 3%, with the platform's flat adjustment of 0.25 on
every layer. M2 and M3 are also where the router reaches the 255,857 cell
pins (pin access found an access point for every one), so the wires that the
global route put there crowd the pin access of every cell.

The crowding is even across the strip, not local. Over 5 um bins of the
globally routed database, connected cell pins number 12.6 per um^2 at the
median, 15.0 at the 90th percentile and 18.2 at most, and cell area fills
50%, 60% and 75% of a bin. No region stands out, so a keep-out or a density
change would not help. Each 10% of the first iteration took 2 to 5 minutes
even while it reported no violation yet, so the time goes into the search on
crowded M2 and M3 rather than into repair of a few hot spots.

The fix, for the first closure run, is to reduce M2 and M3 most in the global
route and leave the upper layers nearly whole. On trial 4's tree, without
repair, three settings compared as follows.

.. list-table::
   :header-rows: 1

   * - adjustment M2 / M3 / M4 / M5 / M6 / M7
     - demand M2
     - demand M3
     - demand M6 + M7
     - WNS (ps)
     - TNS (ns)
   * - 0.25 on all (trial 4)
     - 248,987
     - 370,530
     - 76,571
     - -41.6
     - -4.33
   * - 0.5 / 0.4 / 0.2 / 0.15 / 0.1 / 0.1
     - 190,331
     - 291,675
     - 116,771
     - -39.0
     - -3.72
   * - 0.65 / 0.5 / 0.15 / 0.15 / 0.15 / 0.15
     - 140,957
     - 268,266
     - 125,645
     - -50.1
     - -4.37

The second setting takes 24% of the demand off M2 and 21% off M3 and improves
setup slightly, while the third costs 9 ps of setup. The second goes into
``flow/global_route.tcl`` for the first closure run, whose route's first
iteration will show the gain.

The router's own report names a second cause. ``scan_en`` reaches 10,627
scan-enable pins through one buffer (``DRT-0120``: "Large net
scan_en_buffered7078 has 10627 pins which may impact routing performance"),
and that one net runs through every routing window of the die. Trial 6's
repair stage buffers it (run record *Trials 5 and 6*), which the first closure
route will measure together with the layer setting.

Sign-off
--------

``signoff run signoff/fde.toml --record -j 8`` on ``6_final.odb`` and
``6_final.gds`` took 1,624 s. The first run (commit 98a6166) ended::

    SIGNOFF FAIL fde (not signed off): 7 passed; failed: gatesim, equiv, structure, placement, macros, grid,
    routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record; open: rtl,
    crossings, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every failed check there failed only on a pending row with nothing left under
it ("nothing fails under the pending row ...: remove the row"). The rows were
removed, the crossing entry that matched nothing was taken out, and the run
was repeated at commit b840265 in 1,666 s::

    SIGNOFF OPEN fde (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - check
     - result
     - figure and first diagnosis
   * - slack
     - open
     - Setup -10.6 ps at SS in ``func``, 6 of 21,634 endpoints, 32.8 ps in all, on
       ``u_solver.u_levinson.tap_real`` to ``u_solver.g_lane[0].tap_sum[17]``, the lane sum. Hold -4.7 ps at FF
       (-2.3 TT, -1.8 SS), 33 endpoints at FF, 47.3 ps in all, worst from ``dec_ready`` to ``dec_ready_q``, the
       same in ``shift``. These are what the ECO stage repairs. The clock costs the worst paths 29.4 ps of skew
       and 14.4 ps of derate on average (``checks/clock_share.tcl``).
   * - clocks
     - open
     - Clock slew 77.6 ps at TT, against 60, on 16 register clock pins of ``clknet_leaf_308_clk_regs``. That
       leaf (``BUFx8``) also took the clock pins of both coefficient-bank macros after the tree was built. Port
       registers lie within 44 ps of the mean.
   * - electrical
     - open
     - 10,642 pins over the 320 ps slew limit, worst 764.8 ns at SS on scan-enable pins, all on the
       ``scan_en`` net (one buffer to 10,627 pins) and the one ``TIELO`` net (25 loads). Both are constants
       that ``repair_design`` passes over. Trial 6 fixes both at the repair stage.
   * - rtl
     - open
     - 447 of 10,804 registers' next states differ from the RTL or have no partner: feedforward
       ``multiply_terms`` (176) and ``round_data`` (56), LLR-scale ``carry_q`` (84), skid data (64), 67
       twiddle and lane cosine registers without a partner, 8 undecided. Not yet diagnosed. ``equiv`` passes,
       and the bench passes all 12 runs on the final netlist.
   * - crossings
     - pass
     - The reset entry for ``shift`` matched nothing, because the check does not search shift mode. It was
       removed for the second run.
   * - drc
     - pass
     - The deck ran on 60 of the die's 297 windows. 30,767 markers lie in 19 rules that stock blocks break
       too, which sign-off does not judge.
   * - lvs
     - pass
     - ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins. The SRAMs are black
       boxes with their LEF pins.
   * - ir
     - pass
     - Worst static drop 17.7 mV (2.53%) on VDD and 13.0 mV (1.85%) on VSS, at the workload's power, from the
       feed points of ``[power]``; the limit is 3% a rail.
   * - power
     - pass
     - 78.8 mW on the workload's activity (macros by their stated power).
   * - gatesim, equiv, bench
     - pass
     - The bench passes all 12 runs on the synthesized and on the final netlist, the two workload seeds
       included.
   * - routing, antenna, grid, macros, placement, structure
     - pass
     - ASAP7 has no antenna rules.
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - One set of RC rules serves the slow and the fast corner.
   * - size, goals, design, coverage, mutants
     - pass
     - 62,976 cells counted against 140,000; die 28,218 um^2 against the goal of 28,218; mutants 26 of 30.

Own checks
----------

``make check-routed ECO=0`` and ``make stall-report ECO=0`` on the hand-off
database with its SPEF::

    CHECK stall_net PASS dec_ready_q fanout 2 depth 0 endpoints 49 slack 248.9 ps, prod_ready_q fanout 5 depth 0 endpoints 29 slack 308.6 ps (SS setup, parasitics 6_final.spef)
    CHECK stall_net PASS dec_ready_q fanout 2 depth 0 endpoints 49 slack 26.5 ps, prod_ready_q fanout 5 depth 0 endpoints 29 slack 9.6 ps (FF hold, parasitics 6_final.spef)
    CHECK clock_share DONE 20 paths, worst slack -10.6 ps, mean skew cost 29.4, clock derate 14.4, data derate 38.4 ps, clk insertion 280.7 to 368.0 ps, skew 87.3 ps (SS setup, parasitics 6_final.spef)
    CHECK scan PASS 16 chains, 10605 of 10605 scan flops, 0 without scan, lengths 131 to 699, each flushed at its traced length and inversion
    CHECK slvt_share PASS 8.6% SLVT (6172 of 71880 cells, 16003 LVT), limit 35%
    CHECK utilization PASS start 52.0% (2_2_floorplan.odb), 53.7% (6_final.odb), start target 52% within 1 point
    CHECK xprop PASS 0 unknown samples on 9 control outputs over 800 cycles after reset

The stall net's page in ``doc/`` is generated from the same run.

The clock tree check first extracted the routed database in its own session
and read clk insertion of 168.7 to 215.5 ps at SS, about 100 ps less than the
hand-off SPEF gives (280.7 to 368.0 ps late in ``checks/clock_share.tcl``,
whose worst slack equals sign-off's). In-session extraction was optimistic in
the flow's extraction stage too (+53.2 ps setup against -10.6 ps from the
written SPEF). The check now reads the hand-off SPEF:

::

    clock    corner registers   min ps  mean ps   max ps  skew ps  parasitics
    clk      SS         10482    262.6    299.9    345.0     82.4  6_final.spef
    clk_reg  SS           131     89.3     93.5     98.4      9.2  6_final.spef
    clk      TT         10482    191.2    220.2    258.3     67.1  6_final.spef
    clk_reg  TT           131     64.3     68.4     72.9      8.6  6_final.spef
    clk      FF         10482    150.6    175.0    209.5     58.9  6_final.spef
    clk_reg  FF           131     50.4     54.4     58.7      8.3  6_final.spef
    CHECK clock_tree PASS port registers within 44.0 ps of the mean; worst: clk FF -21.5 ps, clk SS -33.9 ps, clk TT -26.0 ps, clk_reg FF +4.3 ps, clk_reg SS +4.9 ps, clk_reg TT +4.5 ps

The worst hold path shows the port budget's reference at work: ``dec_ready``
is timed from the mean clock arrival (163.6 ps at FF), and its register is
clocked 22.7 ps after it, so a bare pin buffer leaves -4.7 ps. The ECO's hold
repair, or a tree that puts that register nearer the mean, closes it.

Power and IR with the SRAMs' power
----------------------------------

The sign-off configuration named no power for the SRAMs, whose models carry
none, while the specification counts 3 mW for each 256x64 and 2 mW for each
256x32. ``power.macro_mw`` now gives them. A separate
``signoff run --only power,ir`` with it read the same 78.8 mW and the same
drops (2.53% and 1.85%), so whether the macro power reached the IR run is not
yet shown; the two recorded runs were made without it.

Line rate under back-pressure
-----------------------------

The workload run holds ``dec_ready`` low on a random 15% of cycles, with the
engine model offering blocks back to back, and fails unless every data symbol
leaves once, in order, and equal to the reference model's. Sign-off's bench
runs it on the RTL with seeds 1 and 2, and its gate-level simulation runs the
same two on the synthesized and on the final netlist, each with four initial
states of the registers (all ones and three random seeds). The final netlist
gave the RTL's figures in all eight runs, as a cycle-accurate netlist must
(``gatesim/final/run.test=workload*.log``).

.. list-table::
   :header-rows: 1

   * - seed
     - line rate (at least 1,760)
     - ``dec_ready`` low
     - blocks in / out
     - symbols in / out
     - lost or repeated
   * - 1
     - 2,166.0 Msymbol/s
     - 15.5%
     - 99 / 99
     - 44,352 / 44,352
     - none (BENCH PASS)
   * - 2
     - 2,183.4 Msymbol/s
     - 14.6%
     - 98 / 98
     - 43,904 / 43,904
     - none (BENCH PASS)

Mutants
-------

The new bench run ``status_during_reset`` (inside ``+test=compute_reset``)
catches the compute-side settle-wait mutant, so the "all" draw catches 26 of
30, as needed. No port or register shows the four survivors:

* the inverted noise-register write flag only repeats settings transfers,
  and every write still reaches the compute side within the 16 cycles that
  the specification allows (at most 5.6 cycles measured with the mutant);
* a test enable held high opens the tap-set input gate every cycle, and the
  gate's only reader loads the same word either way;
* the inverted generate bit of the loop's sign tree matters only when bits 3
  to 18 of the sum all propagate, which no decision of the 12 bench runs
  reaches;
* bit 21 of the reciprocal's leading-one mask matters only for an input whose
  leading one is bit 38 with bits 0 to 5 zero, while the bench's inputs lead
  at bits 31, 32, 40 and 41. A channel vector made by the model for it would
  catch it.

Not run
-------

* The ECO stage has no output (DRT-1231), so nothing was repaired on the
  routed database.
* The deck ran on 60 of 297 windows, as sign-off samples them.
* The rtl check's 447 registers are not yet diagnosed.
