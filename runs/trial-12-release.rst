Trial 12: make signoff from an empty build folder, SIGNOFF PASS, and release 1.0
================================================================================

Trial 12 is ``make signoff`` at eight threads in an empty build folder on a
new machine, after trial 11's build folder was lost with its machine. It
started at commit cecb9ee, whose stage inputs are trial 11's, and took in
two commits, each before the first stage whose inputs it changed:

* 1cc5d79 adds a flavor round on the ECO's routed database (stage
  ``5_5_trim``, below). Its files were taken into the run's checkout during
  the global route, before the clock flavor stage read ``flow/flavor_swap.tcl``.
  The make was stopped when the ECO stage had finished and started again at
  1cc5d79, and it went on from the extraction of the ECO's database.
* c73a4c3 makes the extraction stage time its figures on the written SPEF
  (below). The make was started again at c73a4c3 and redid every stage from
  the first extraction on, because the SPEF's date line changes its content
  and with it the digest of every later stage.

The Makefile redoes a stage only when the content of its inputs changes, so
every stage before the first extraction was made once, from files that are
the same at c73a4c3, and every later stage whose inputs changed was made
again at c73a4c3. Fill, the GDS and the unit picture stayed current from the
start at 1cc5d79, because the trim stage wrote the same database again. The
build folder is therefore what a clean checkout of c73a4c3 builds, and the
figures of the two whole sign-off runs (at 1cc5d79 and at c73a4c3) are the
same but for the bench's simulation time.

The trim stage
--------------

Trial 11's ECO left +3.8 ps of setup in its own session, but its insertion
branch (6 slew and 7 hold buffers) then routed the whole block again, and the
sign-off run read -2.4 ps at one endpoint. The ECO does not time the result
of that route. The new stage extracts the ECO's database, reads that SPEF at
both corners in a new session, and swaps cells one threshold flavor: the data
cells of every setup path under 3 ps faster, then the launching registers of
any path still under 3 ps faster where each keeps 12 ps of hold, then the
cells and launching registers of hold paths under 8 ps slower where their
own setup stays above 15 ps, with the ECO's margins. A swap changes no wire,
so the SPEF stays valid and nothing is routed again. Extraction is now one
pattern rule for every routed database.

Trial 12 reproduced trial 11 stage for stage up to the ECO (the same tree
figures, the same 88 slew violations, the same 87, 34 and 190 swaps and 6 and
7 buffers), and the ECO's database read the same -2.4 ps at
``u_feedback.capture_use[1]`` to ``u_feedback.g_recent[3].sum_row[15]``.
From the trim stage's log::

    5_4_eco on its own extraction, before the swaps
    worst slack max -2.4
    worst slack min 7.8
    setup pass 1: 2 failing endpoints, 21 cells one flavor faster
    setup: 21 swaps, SLVT 5792 of 77250 cells (7.5%)
    setup launches: 0 endpoints under the margin, 0 registers one flavor faster
    hold pass 1: 7 endpoints under the margin, 0 cells one flavor slower
    hold launches: 7 endpoints under the margin, 7 registers one flavor slower

Sign-off then read +3.7 ps of setup at SS and +8.0 ps of hold at FF.

Extraction figures
------------------

The extraction stage printed setup and hold in the session that had just
extracted, and those figures did not match what the later stages read:
+44.8 ps of setup and -53.8 ps of hold on the hand-off database, where
sign-off read +3.7 and +8.0. Trial 4's record had noted the same gap (+53.2 ps
against -10.6 ps from the written SPEF), but the stage had kept printing
those figures. The stage now reads the written SPEF back at
both corners before it times, and on the same database it printed +3.7 and
+8.0. The SPEF is the same apart from its date line (compared on the
hand-off database). The stages that read a SPEF always read it from the file,
so no earlier stage or figure rested on those lines.

The run
-------

Stage times in seconds at eight threads, from the make's log. The stages up
to the first extraction are those of the first start; the rest are those of
the start at c73a4c3.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis
     - 158
     - 68,525 cells (sign-off's count)
   * - floorplan to grid
     - 10
     -
   * - global placement, stitch, repair, detailed placement
     - 486, 3, 86, 29
     - setup -2.7 ps after repair (placement estimates)
   * - clock tree, shift hold
     - 336, 47
     - setup -62.4 ps before repair, +30.8 after
   * - global route, shift hold
     - 387, 50
     - setup -20.8 ps before repair, -7.8 after (TNS -9.2 ps); hold +7.6 ps; no overflow
   * - detailed route
     - 2,128
     - 18,735 violations after the 0th iteration, none after the 6th; peak 25.0 GB
   * - extraction, clock flavors
     - 89, 69
     - 38 buffers swapped in three rounds; the stage's clock sinks at SS, late arrivals, from 320.3 to
       353.0 ps before and 322.4 to 348.1 ps after
   * - ECO
     - 1,592
     - swaps: 87 cells faster, 34 cells and 190 launch registers slower, setup +3.8 ps and hold +5.4 ps in
       its session; 88 slew violations, so 6 slew and 7 hold buffers and the detailed route of the block
       (21 min 3 s, peak 27.7 GB)
   * - extraction, trim
     - 107, 73
     - 21 cells faster, 7 launch registers slower
   * - final, GDS, extraction
     - 8, 18 (at 1cc5d79), 94
     -
   * - views (SS and FF Liberty, SDC of both modes, picture)
     - 45 + 43, 65 + 66, 4 (at 1cc5d79)
     -
   * - whole sign-off run (``--record``)
     - 991 (its last check)
     - ``SIGNOFF PASS fde: 28 passed``
   * - own checks (``make check-routed``)
     - about 800, beside the release run
     - every check passes

Sign-off
--------

::

    SIGNOFF PASS fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run on the same build, ``signoff run signoff/fde.toml --release
--out build/signoff/fde_release -j 8``, compared the figures with
``runs/signoff.csv`` as well and took 1,057 s beside the own checks::

    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures from the whole sign-off run (``build/signoff/fde/report.json``) and
the own checks, against trial 11:

.. list-table::
   :header-rows: 1

   * - figure
     - trial 11
     - trial 12
   * - setup at SS / TT / FF, ``func`` (ps)
     - -2.4 / +181.2 / +260.2
     - +3.7 / +181.4 / +260.2
   * - setup at SS, ``shift`` (ps)
     - +629.3
     - +629.3
   * - hold at SS / TT / FF, both modes (ps)
     - +9.3 / +9.4 / +7.8
     - +9.3 / +9.4 / +8.0
   * - clock skew (``clock_skew_ns``), port skew, clock slew at TT (ps)
     - 29.4, 15.1, 42.5
     - 29.4, 15.1, 42.5
   * - ``clk`` registers at SS, least / mean / most (own check, ps)
     - 301.3 / 312.3 / 325.6 (before the ECO)
     - 301.3 / 312.4 / 325.6
   * - worst slew at SS (ps, limit 320)
     -
     - 317.5, at ``u_feedforward.read_data[8]`` ``SI``
   * - IR drop, VDD / VSS
     - 2.78% / 1.97% at 78.9 mW
     - 2.78% / 1.97% at 78.9 mW
   * - wire (um), placed cells
     - 573,114, 72,767
     - 573,114, 72,767
   * - SLVT share (own check)
     -
     - 8.0% (5,792 of 72,767 cells)

The own checks on the hand-off database (``make check-routed``)::

    CHECK clock_tree PASS skew clk SS 24.2 ps within 35 ps; port registers within 44.0 ps of the mean; worst:
      clk FF +15.1 ps, clk SS +10.9 ps, clk TT +13.4 ps, clk_reg FF -5.1 ps, clk_reg SS -5.1 ps, clk_reg TT -5.0 ps
    CHECK stall_net PASS dec_ready_q fanout 2 depth 0 endpoints 49 slack 299.5 ps, prod_ready_q fanout 5 depth 0
      endpoints 29 slack 292.8 ps (SS setup, parasitics 6_final.spef)
    CHECK stall_net PASS dec_ready_q fanout 2 depth 0 endpoints 49 slack 13.2 ps, prod_ready_q fanout 5 depth 0
      endpoints 29 slack 27.5 ps (FF hold, parasitics 6_final.spef)
    CHECK clock_share DONE 20 paths, worst slack 3.7 ps, mean skew cost 25.9, clock derate 15.6, data derate 38.2 ps,
      clk insertion 322.4 to 348.1 ps, skew 25.7 ps (SS setup, parasitics 6_final.spef)
    CHECK scan PASS 16 chains, 10587 of 10587 scan flops, 0 without scan, lengths 131 to 698, each flushed at its
      traced length and inversion
    CHECK slvt_share PASS 8.0% SLVT (5792 of 72767 cells, 15826 LVT), limit 35%
    CHECK utilization PASS start 52.1% (2_2_floorplan.odb), 54.1% (6_final.odb), start target 52% within 1 point
    CHECK liberty_arcs PASS SS: 1240 arcs compared, tolerance 3 ps; worst setup -0.001 ps at reg_wdata[7] rise,
      hold +0.001 ps at dec_ready rise, clock-to-output -0.491 ps at eng_prod_data[16] rise; set_max_delay inputs
      not compared: rst_n setup fall -306.4 ps, rst_n setup rise -306.4 ps, rst_reg_n setup fall -87.3 ps,
      rst_reg_n setup rise -87.3 ps
    CHECK liberty_arcs PASS FF: 1240 arcs compared, tolerance 3 ps; worst setup +0.001 ps at reg_addr[1] rise,
      hold -0.001 ps at eng_bin_data[9] fall, clock-to-output -0.490 ps at eng_prod_data[16] rise; set_max_delay
      inputs not compared: rst_n setup fall -184.1 ps, rst_n setup rise -184.1 ps, rst_reg_n setup fall -52.4 ps,
      rst_reg_n setup rise -52.4 ps

``clock_share`` prints figures and judges nothing (the README of ``checks/``).

Run time
--------

From synthesis to the end of the own checks, trial 12 took about 2 h 10 min
at eight threads: 3,720 s of stages up to the detailed route, and 4,080 s
from the first extraction to the end of ``make check-routed`` at c73a4c3.
Detailed routing is 2,128 s of it and the ECO's second route 1,263 s. The new machine ran each stage in 40 to 50% of trial 11's time
(detailed route 2,128 s against 5,710 s).

Still open
----------

* Setup keeps 3.7 ps at SS and the worst slew 2.5 ps under the 320 ps limit
  at SS: the block is closed with little margin on both.
* The ECO's insertion branch still routes the whole block again (21 minutes
  here), because 88 input pins come out of the detailed route up to 21 ps
  over the slew limit at SS after the global route's repair had passed them
  on estimates. Slew margin at the global route's repair is the next step; it
  changes the route, so it needs a trial of its own.
* Skew still costs the 20 worst setup paths 25.9 ps on average
  (``clock_share``).
