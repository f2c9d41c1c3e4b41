Trials 5 and 6: first closure runs, judged at global route
==========================================================

Trial 5 is commit 6d542c9 and trial 6 commit 2b7096e (the RTL of commit 1a9944e), at
four threads beside trial 4's detailed route and sign-off runs. The floorplan takes the frozen
outline as fixed figures (``flow/floorplan.tcl``), and the floorplan check
holds it. The fixed outline equals trial 4's derived one, so the floorplan
database came out byte for byte the same and trial 4's placement stayed
current. Changes from trial 4:

* the clock tree stage repairs setup with a margin of 40 ps instead of 5, the
  loss that trial 4 saw from placement estimates to global-route wires, to
  move that repair off the slow global-route stage;
* hold is repaired with 8 ps of margin at every stage (was 5, and 3 in the
  ECO), which leaves the 4 to 6 ps that hold inside a block reads worse in
  flat timing at the chip;
* the global route reduces M2 to M7 by 0.5, 0.4, 0.2, 0.15, 0.1 and 0.1
  instead of a flat 0.25 (run record *Trial 4: routed database and the first
  whole sign-off run*, section *Why detailed routing is slow*);
* the detailed route writes its database without the antenna checker, which
  ran 27 minutes on one net of trial 4's route without finishing.

A first attempt added ``-balance_levels`` to the tree builder, to balance the
gated branches against the free ones. OpenROAD reports it as obsolete
(``CTS-0132``) and built the same tree, so it was taken out and the stage run
again.

Clock tree stage
----------------

::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -83.503 |    -3627.1 |    -6329.7 |   1608 | u_feedback.lag_3_select_b_inverted_q\[3\]$_DFF_P_/D
        final |       0 |    1950 |       20 |      1 |    11 |    +0.1% |   -1.808 |       -6.1 |       -2.4 |     42 | u_feedback.lag_3_select_b_inverted_q\[3\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 3659 hold buffers.

The margin of 40 ps was not reached. Repair swapped 1,699 cells to a faster
flavor and sized up 251, and stopped with the same slack as trial 4 (+0.1 ps
after legalisation, against +0.8), in 3,537 s at four threads against 1,532 s
at eight. Sizing and flavor cannot take the worst paths further: what remains
is the logic depth of the decision loop and the solver lanes, and the clock,
which costs those paths 34 ps on average (``checks/clock_share.tcl`` on trial
4). Hold at 8 ps margin took 3,659 buffers (2,687 at 5 ps). The margin's
effect shows at global route, below.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - trial 4
     - trial 5
   * - demand on M2 / M3
     - 248,987 / 370,530 (40.2% / 44.2%)
     - 192,035 / 295,085 (46.8% / 46.0% of the reduced resources)
   * - demand on M6 / M7
     - 63,347 / 13,224
     - 77,206 / 40,015
   * - overflow
     - none
     - none
   * - setup before repair, WNS / TNS / failing endpoints
     - -41.6 ps / -4.33 ns / 541
     - -34.8 ps / -0.36 ns / 24
   * - setup after repair, WNS / TNS / failing endpoints
     - -10.3 ps / -0.02 ns / 9
     - -7.9 ps / -0.04 ns / 11
   * - hold after repair (margin)
     - +4.0 ps (5 ps)
     - +7.5 ps (8 ps)
   * - hold buffers at global route
     - 565
     - 548
   * - stage time
     - 4,949 s at eight threads
     - 3,061 s at four threads

The margin at the tree left the worst slack where it was, but it took most
near-critical paths out of the global-route repair: 24 endpoints failed
there instead of 541, and the stage took 51 minutes at four threads against
82 at eight. Tree and global route together took 6,598 s at four threads
against 6,481 s at eight, so the setup margin at the tree stays. The five
worst of the 11 endpoints left, -7.9 to -5.0 ps, are in the decision loop
(``u_feedback.lag_3_select_b_inverted_q``, ``lag_3_select_b_q`` and
``u_loop.select_b_inverted_q``).

Trial 6: tie cells and the scan-enable tree
-------------------------------------------

Trial 4's global route left 10,648 slew violations (``5_1_grt_electrical.rpt``)
and trial 5 10,642, nearly all on two constant nets that ``repair_design``
passes over::

    u_solver.g_lane[0].u_lane.imag_rows[3]$_DFFE_PP_/SE  320.00 412866.28 -412546.28 (VIOLATED)
    u_solver.g_lane[0].u_lane.u_imag_part.product_carry[37]$_DFF_P_/D  320.00 1026.44 -706.44 (VIOLATED)

``scan_en`` reached 10,627 scan-enable pins through one ``BUFx2``, and one
``TIELO`` drove 25 flop inputs. Synthesis leaves one tie cell of each kind
for the whole design, and the case analysis of both modes makes ``scan_en`` a
constant. The repair stage now gives every tie load its own tie cell
(``repair_tie_fanout``: 25 ``TIELO``, 12 ``TIEHI``) and runs ``repair_design``
with the case analysis on ``scan_en`` and ``test_mode`` lifted, which put 249
buffers into 22 nets. Trial 6 rebuilt from there with trial 5's other
settings.

.. list-table::
   :header-rows: 1

   * - figure
     - trial 5
     - trial 6
   * - setup after the tree, WNS / failing endpoints before repair
     - +0.1 ps / 1,608
     - +0.2 ps / 1,615
   * - tree stage time, four threads
     - 3,537 s
     - 594 s
   * - setup before repair at global route, WNS / TNS
     - -34.8 ps / -0.36 ns
     - -34.0 ps / -0.36 ns
   * - setup after repair at global route, WNS / TNS
     - -7.9 ps / -0.04 ns
     - -10.1 ps / -0.05 ns
   * - hold after repair, functional / shift
     - +7.5 / +8.0 ps
     - +7.8 / +8.0 ps
   * - slew, capacitance and fanout violations after global route
     - 10,642
     - 0
   * - global-route stage time, four threads
     - 3,061 s
     - 1,080 s

Trial 5 shared the machine with trial 4's detailed route and a CI run, which
is the likely reason for its longer stage times with the same settings. The
five worst endpoints of trial 6 at global route, -10.1 to -5.9 ps, are all in
the decision loop (``lag_3_select_b_q``, ``lag_3_select_b_inverted_q``,
``lag_2_select_b_inverted_q``), which is the first cone for the next closure
run.

Not run: detailed route, ECO and sign-off of trials 5 and 6. Trial 6's
detailed route will show whether the layer setting shortens the route.
