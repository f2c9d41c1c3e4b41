Runs
====

Each row is one run of the flow, at the last stage reached. WNS and TNS are
at SS. Up to trial 3 clocks are ideal, parasitics are placement estimates, and
hold is against ideal clocks with a 10 ps repair margin. From trial 4 clocks
are propagated through the built tree, and hold is the worst of SS and FF.
Overflow is the global route's; DRC is sign-off's deck on the GDS. The record of each run gives its tool lines.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - lanes
     - stage reached
     - cells (synthesis / placed)
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - core (um)
   * - trial 1 (trial-1-first-synthesis.rst)
     - 434c7c3
     - 2
     - repair, ten iterations
     - 92,337 / not placed
     - -416.5
     - -893.8
     - +10.3
     - not run
     - not run
     - 348.6 x 88.6
   * - trial 1, one lane (same record)
     - 434c7c3
     - 1
     - synthesis
     - 81,424 / not placed
     -
     -
     -
     -
     -
     -
   * - trial 2 (trial-2-one-lane.rst)
     - d5923ba
     - 1
     - detailed placement, global route
     - 64,145 / 66,782
     - -116.4
     - -38.6
     - +10.6
     - 0
     - not run
     - 313.6 x 79.9
   * - trial 2, LVT only (same record)
     - d5923ba
     - 1
     - global placement
     - 64,242 / not placed
     - -220.8
     - -37.5
     -
     - not run
     - not run
     - 313.6 x 79.9
   * - trial 3 (trial-3-placed.rst)
     - 1a9944e
     - 1
     - detailed placement
     - 68,297 / 67,745
     - -31.9
     - -0.82
     - +9.7
     - not run
     - not run
     - 322.3 x 82.1
   * - trial 4 (trial-4-routed.rst)
     - fc87e29 (netlist of 1a9944e)
     - 1
     - clock tree, global route
     - 68,297 / 71,880
     - -10.3 (global-route parasitics, propagated clocks)
     - -0.02
     - +4.0
     - 0
     - not reached
     - 322.3 x 82.1
   * - trial 4, routed and signed off (trial-4-signoff.rst)
     - b840265 (netlist of 1a9944e)
     - 1
     - GDS without the ECO (``make final ECO=0``), whole sign-off run
     - 68,297 / 71,880
     - -10.6 (sign-off, extracted)
     - -0.033
     - -4.7 (FF)
     - 0
     - drc passes (60 of 297 windows)
     - 322.3 x 82.1
   * - trial 5 (trials-5-6-closure.rst)
     - 6d542c9
     - 1
     - global route
     - 68,297 / 72,835
     - -7.9 (global-route parasitics)
     - -0.04
     - +7.5
     - 0
     - not reached
     - 322.3 x 82.1
   * - trial 6 (same record)
     - 2b7096e
     - 1
     - global route
     - 68,297 / 73,096
     - -10.1 (global-route parasitics)
     - -0.05
     - +7.8
     - 0
     - not reached
     - 322.3 x 82.1
   * - trial 9 (trials-7-10-closure.rst)
     - b666073
     - 1
     - global route; detailed route stopped
     - 68,533 / 77,807 (4,475 of them tap cells)
     - +5.4 (global-route parasitics)
     - 0.0
     - +6.6
     - 0
     - not reached
     - 322.3 x 82.1
   * - trial 10, routed and signed off (trials-7-10-closure.rst)
     - d6c1aaf (stages of 9b5d88c)
     - 1
     - GDS with the ECO stage, whole sign-off run
     - 68,533 / 73,260
     - +8.9 (sign-off, extracted)
     - 0.0
     - +1.2 (FF)
     - 0
     - drc passes (60 of 297 windows)
     - 322.3 x 82.1
   * - trial 11, from an empty build folder (trial-11-clean.rst)
     - cecb9ee (stages of 9185429, 311aaf5 and fbcd086)
     - 1
     - whole sign-off run, FAIL on one setup endpoint
     - 68,525 / 72,767
     - -2.4 (sign-off, extracted; one endpoint)
     - -0.002
     - +7.8 (FF)
     - 0
     - drc passes (60 of 297 windows)
     - 322.3 x 82.1
   * - trial 12, release 1.0 (trial-12-release.rst)
     - c73a4c3 (stages before the first extraction made at cecb9ee with the same inputs)
     - 1
     - whole sign-off run PASS, release run PASS
     - 68,525 / 72,767
     - +3.7 (sign-off, extracted)
     - 0.0
     - +8.0 (FF)
     - 0
     - drc passes (60 of 297 windows)
     - 322.3 x 82.1
   * - clean run of 158b99e on another machine (trials-13-14-clean.rst, from its report)
     - 158b99e
     - 1
     - whole sign-off run FAIL on electrical (31 pins over the slew limit at FF)
     - 68,525 / not given
     - +7.0 (sign-off, extracted)
     - not given
     - +7.9
     - 0
     - not given
     - 322.3 x 82.1
   * - trial 13 (trials-13-14-clean.rst)
     - 158b99e, global route on at 20c81d0
     - 1
     - ECO, stopped in its detailed route
     - 68,525 / 73,098 before the ECO
     - +14.8 (routed, extracted, before the ECO)
     - 0.0
     - -0.2 (routed, before the ECO)
     - 0
     - not run
     - 322.3 x 82.1
   * - trial 14, release 1.0 (trials-13-14-clean.rst)
     - 0f4cccc (fresh clone of 2568c26, the same stage inputs up to the ECO)
     - 1
     - whole sign-off run PASS, release run PASS
     - 68,525 / 72,792
     - +15.9 (sign-off, extracted)
     - 0.0
     - +8.0 (SS and FF)
     - 0
     - drc passes
     - 322.3 x 82.1
   * - trial 15, release 1.1, functional ECO on trial 14 (trial-15-release-1-1.rst)
     - af5a763
     - 1
     - whole sign-off run of fde_eco1 PASS
     - 68,616 / 72,934
     - +15.8 (sign-off, extracted)
     - 0.0
     - +8.0 (SS and FF)
     - not run (touched-net route)
     - drc passes
     - 322.3 x 82.1
   * - trial 16, release 1.0 from a clean checkout (trial-16-clean.rst)
     - 3f0918e (fresh clone, empty build folder), sign-off by e2e5823 with the same stage inputs
     - 1
     - whole sign-off run PASS, release run PASS
     - 68,525 / 72,625
     - +17.4 (sign-off, extracted)
     - 0.0
     - +8.0 (FF)
     - 0
     - drc passes
     - 322.3 x 82.1
   * - trial 16, release 1.1, functional ECO on trial 16's release 1.0 (trial-16-clean.rst)
     - 3f0918e, sign-off by e2e5823
     - 1
     - whole sign-off run of fde_eco1 PASS, release run PASS
     - 68,616 / 72,763
     - +17.4 (sign-off, extracted)
     - 0.0
     - +8.0 (FF)
     - not run (touched-net route)
     - drc passes
     - 322.3 x 82.1

   * - trial 17, release 1.2, two fresh clones (trial-17-release-1-2.rst)
     - d410600, ECO stage from b58230c
     - 1
     - whole sign-off run PASS, release run PASS
     - 68,616 / 75,017
     - +15.2 (sign-off, extracted)
     - 0.0
     - +8.0 (FF)
     - 0
     - drc passes
     - 322.3 x 82.1
   * - trial 18, release 1.2 in one make (trial-18-one-make.rst)
     - 048d952
     - 1
     - whole sign-off run PASS in one make, release run PASS, rehearsal's sign-off PASS; files identical to trial 17's
     - 68,616 / 75,017
     - +15.2 (sign-off, extracted)
     - 0.0
     - +8.0 (FF)
     - 0
     - drc passes
     - 322.3 x 82.1
   * - trial 19, release 1.3 in metal alone, mapping on trial 19's tree-stage database (trial-19-release-1-3.rst)
     - 9e76a86
     - 1
     - spares rewired; equiv, frozen, crossings and structure pass against the patched RTL's synthesis
     - 68,616 / 75,017
     - not timed
     - not timed
     - +19.3 (FF, placement estimate, new D pins)
     - none
     - not run
     - 322.3 x 82.1
   * - trial 19, release 1.3, first chain routed on trial 19's routed database (trial-19-release-1-3.rst)
     - working tree between ef44d6a and fc0cd51
     - 1
     - 52 touched nets routed, one clock leaf released; margins FAIL on the set term
     - 68,616 / 75,017
     - -120.3 (set term, SS, extracted)
     - not read
     - +19.8 (FF, new D pins)
     - 0
     - 0 violations, 0 check markers on routed nets
     - 322.3 x 82.1
   * - trial 19, release 1.3 on trial 19's rebuilt release 1.2 (trial-19-release-1-3.rst)
     - 258d8a3
     - 1
     - metal-only stage, 57 nets routed, none released; sign-off FAIL on the nets_rerouted goal alone (62 against 57); own checks pass
     - 68,616 / 75,017
     - +15.2 (sign-off, extracted); set term +46.4
     - 0.0
     - +8.0 (FF)
     - 0
     - drc passes
     - 322.3 x 82.1
   * - trial 20, release 1.3 on trial 19's rebuilt release 1.2, cut off by the machine's shutdown (trial-20-release-1-3.rst)
     - 4cc0f9c
     - 1
     - metal-only stage, 57 nets routed, none released; sign-off PASS without the lock compared; the run with the lock, the own checks and the fresh clone's make cut off
     - 68,616 / 75,017
     - +15.2 (sign-off, extracted); set term +46.4
     - 0.0
     - +8.0 (FF)
     - 0
     - drc passes
     - 322.3 x 82.1
   * - trial 21, releases 1.2 and 1.3 in one make of one commit in a fresh clone (trial-21-one-make.rst)
     - d16f9ed
     - 1
     - release 1.2 rebuilt with its digests, release 1.3's stage on it (57 nets, none released); SIGNOFF PASS fde and fde_eco2 with the lock compared, both release runs pass, own checks pass
     - 68,616 / 75,017
     - +15.2 (sign-off, extracted); set term +46.4
     - 0.0
     - +8.0 (FF)
     - 0
     - drc passes
     - 322.3 x 82.1
   * - trial 22, release 1.4's metal-only stage on release 1.3, both rebuilt with their digests (trial-22-release-1-4.rst)
     - 6ceea04
     - 1
     - 7 nets routed, none released; SIGNOFF PASS fde_eco3 with the lock compared
     - 68,669 / 75,017
     - +15.2 (sign-off, extracted)
     - 0.0
     - +8.0 (FF)
     - 0
     - drc passes
     - 322.3 x 82.1
   * - trial 23, releases 1.2, 1.3 and 1.4 in one make of one commit in a fresh clone (trial-23-one-make.rst)
     - 6dde846
     - 1
     - all three rebuilt with their digests; SIGNOFF PASS fde_eco3 with the lock compared, own checks pass
     - 68,669 / 75,017
     - +15.2 (sign-off, extracted)
     - 0.0
     - +8.0 (FF)
     - 0
     - drc passes
     - 322.3 x 82.1

Records of runs that are not flow runs: the ECO's touched-net route on trial 14
(eco-route-touched.rst), the four-state check on the hand-off netlists of
both releases before and after its netlist mode judged runs from four initial
flop states (xprop-netlist.rst), and the sign-off runs and own checks of
releases 1.2 and 1.3 on trial 22's build (trial-24-earlier-signoff.rst).
