Trial 22: release 1.4, the status acknowledge in metal
=======================================================

Release 1.3 could return a status from before a register reset. A status
transfer that the compute side had launched before ``rst_reg_n`` fell stayed
open through the reset, since the register side held its acknowledge at 0, and
the register side took it once the reset ended. In the failing case a solve
that ended during a 30-cycle reset read as still running some 26 ``clk_reg``
cycles after its end (finding R20 of the design review). Release 1.4 holds the
acknowledge at 1 in reset and until the restarted request synchronizer has
sampled the compute side twice, and is made in metal alone on release 1.3's
hand-off database.

Trial 22 is one build in ``/work/main`` with an empty build folder, on a
15-core AMD EPYC with 47 GB, at eight threads. ``make final views eco2`` of
commit f74e48d, release 1.3's, ran from 21:18 to 23:04 UTC (1 h 45 min, peak
26.2 GB). ``make signoff`` of commit 6ceea04 then found releases 1.2 and 1.3
current, since no input of their stages had changed, and built release 1.4's
stage on them. The commits after 6ceea04 change records and documents alone.

Cause
-----

The compute side keeps ``status_request`` and ``status_hold`` until it sees
``status_ack``, and raises no new request while the old one is open. The
register reset cleared ``status_ack`` and restarted the request synchronizer,
so when the reset ended the synchronizer showed the open request and
``status_received`` loaded ``status`` from a hold sampled before the reset.
The current status crossed only in the transfer after it.

A first fix reset the acknowledge to 1 and let it follow the request from the
first edge after the reset. It passed the port-level bench, but a unit bench
around ``fde_registers`` with ``clk`` stopped across the register reset showed
a status captured 33 ns before the reset ended being taken, because the
restarted synchronizer reads 0 for two edges and the acknowledge fell before
the compute side had withdrawn its request. The fix as built also waits for
``settled[1]``, which the settings sender already uses for the same purpose.

Stage
-----

Releases 1.2 and 1.3 rebuilt with their released digests, the stage times
against trial 21::

    stage                         trial 22   trial 21
    build/fde/1_synth.v             111 s      156 s
    build/fde/3_1_global.odb        331 s      402 s
    build/fde/4_1_cts.odb           224 s      392 s
    build/fde/5_1_grt.odb           233 s      384 s
    build/fde/5_3_route.odb        1474 s     2469 s
    build/fde/5_4_eco.odb          1751 s     2736 s
    build/fde_eco2/6_final.odb     1299 s     1761 s (route alone)

    a6ed0037c3b50c70887277ce2ab54d69c3370fc2ad224370be38a1d66f6b9371  build/fde/6_final.def
    d80fab314178516c39fd826bb2f09bb525fe37eb00f2c550d2883de61df94159  build/fde/6_final.gds
    91984775ed3d935ce6f611411fa4615a5ab8c679195e5d19dc12c25965b864c4  build/fde_eco2/6_final.def
    32b7d62f5a83f12f1e8179b4cd46056e7fc3c046c5296c37f3b2bd8610c97bd2  build/fde_eco2/6_final.gds

Release 1.4's stage checked release 1.3's digests, found the acknowledge's
AND2 as the cone check expects, and printed before routing::

    settled_true {INVx1} spare_5_inv_x1_0 5 u_registers 36.2 70.9 1.1
    status_ack_next {NAND2x1} spare_5_nand2_2 5 u_registers 36.5 71.1 1.1
    reused base gate _116229_ (AND2x2_ASAP7_75t_R), pin A moved from _027621_ to u_registers.status_ack_settled
    acknowledge D: hold 37.4 ps at the worse corner with 0 spare buffers, setup 4448.6 ps
    nets to route: 7
    names whose wiring differs from the base (nets_rerouted): 7, no net renamed

The route, with every other wire held::

    route_touched_nets: attempt 1 left 0 violations, 2 check markers on routed nets, 0 held nets as FIXED wires
    route_touched_nets: attempt 2 left 0 violations, 0 check markers on routed nets, 2 held nets as FIXED wires
    route_touched_nets: 7 nets routed (7 touched, 0 released) in 2 attempts, 183 s
    route_touched_nets: 74258 held nets, every digest unchanged (SHA-256 of the list ff131b9707cf34f4 before, ff131b9707cf34f4 after)

An attempt took about 90 s here, against about ten minutes in releases 1.2
and 1.3, whose touched nets spanned the die. The margins from the hand-off
database's own extraction (``6_2_margins.txt``)::

    u_registers.status[18]$_SDFFE_PP0P_/SI: setup 4845.3 ps at SS from u_registers.settled[1]$_SDFF_PP0_/QN, hold 29.4 ps at FF from u_registers.settled[1]$_SDFF_PP0_/QN
    u_registers.status_ack$_SDFFE_PP0P_/D: setup 4441.1 ps at SS from u_reset_reg_sync.sync_out$_DFF_P_/QN, hold 37.2 ps at FF from u_registers.u_status_request_sync.sync_out$_SDFF_PP0_/QN
    worst slew on the touched nets 88.4 of 320 ps at spare_5_inv_x1_0/A
    CHECK eco3_margins PASS setup 15.0 ps at SS, hold 0.0 ps at FF, slew within 95% of the limit

Release 1.4's hand-off files::

    7357852bd54a5092cb544abaed8495c73222a8be35277f29566daabde0c1bc61  build/fde_eco3/6_final.def
    5994fdee08d4381a1f59bf46dfc532bc6eadc61e276f0a44354534290a5520a4  build/fde_eco3/6_final.gds

Against release 1.3's GDS the shapes of M1 to M6 and V1 to V5 differ, M1
only through the pads of 56 VIA12 cells; M7 and every layer below M1 are
unchanged. The spare list marks 32 of 1,350 spares in use.

.. image:: trial-22-eco.png

Sign-off
--------

``signoff run signoff/fde_eco3.toml --record``, with the lock compared::

    PASS  frozen       7 of 7 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  gatesim      24 of 24 items passed, 486 s
    PASS  mutants      2 of 2 items passed, 633 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS fde_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (trial 21)
     - release 1.4 (trial 22)
   * - cells added, moved, removed, resized
     - 0
     - 0
   * - ``nets_rerouted``
     - 62
     - 7
   * - setup at SS / TT / FF (ps)
     - +15.2 / +158.3 / +224.0
     - +15.2 / +158.6 / +224.1
   * - hold at SS / TT / FF (ps)
     - +12.6 / +10.1 / +8.0
     - +12.6 / +10.1 / +8.0
   * - IR drop, power
     - 2.85%, 80.1 mW
     - 2.85%, 80.1 mW
   * - wire, vias
     - 583,482 um
     - 583,501 um, 783,358
   * - lines, branches
     - 98.5%, 97.1%
     - 98.5%, 97.1%
   * - mutants (all, control)
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20, the same five survivors

``make signoff`` took 29 min 45 s in all, from the patched RTL's synthesis to
the last own check, at a peak of 10.5 GB, and ended with status 0. Every own
check of ``make check-eco3`` passed: the margin check and its bad case, which
named hold misses at both register pins with 500 ps more hold uncertainty on
``clk_reg``; scan flush of 16 chains of 675; clock tree 23.8 ps at SS; stall
nets +227.3 ps at SS and +14.3 ps hold at FF; SLVT 8.9%; utilization 54.5%;
Liberty arcs at SS and FF; the four-state check on the patched RTL and on the
netlist, with 318 unknown samples proved. ``make release`` then gave
``SIGNOFF PASS fde_eco3: 30 passed`` with ``record`` compared, in 11 min 30 s.

CI's command ran once on a clean clone of bebb7f4 with an empty home folder,
beside the own checks, and passed in 580 s.

Tests
-----

The new bench runs, chained to ``register_reset`` and ``reset_stalled`` so that
the bench keeps twelve runs, pass on release 1.4's RTL and in gatesim, and
fail on release 1.3's RTL (``make eco3-bench-bad``)::

    register_reset_status    0.96 s  BENCH FAIL register_reset_status: 10 errors
    register_reset_status_random   1.05 s  BENCH FAIL register_reset_status_random: 4 errors
    BENCH FAIL register_reset_status at 21373.800 ns: STATUS read 0001008b first seen 6 clk_reg cycles after rst_reg_n rose, expected 0 or 00020085

The crossing's unit bench (``make crossing-unit``) passed six seeds of 2,000
episodes, about 1,650 register and 1,340 compute resets each, two of them
with ``clk`` stopped across the register reset. It failed on release 1.3's
receiver in every seed, and on a receiver without the wait for the
synchronizer in the two stopped-clock seeds alone (``make crossing-unit-bad``)::

    FAIL at 609.097 ns: STATUS took a status captured at 564.960 ns, before the register reset ended at 594.097 ns
    FAIL at 1854.071 ns: STATUS took a status captured at 1790.890 ns, before the register reset ended at 1839.071 ns

Not run
-------

The own checks of releases 1.2 and 1.3 and their sign-off runs were not run
on this build (``make signoff-earlier``); their stages rebuilt the released
digests, which those runs signed off in trial 21. No ``make signoff`` of one
commit ran from start to end in a fresh clone for release 1.4.
