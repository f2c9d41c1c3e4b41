Trial 11: make signoff from an empty build folder
=================================================

Trial 11 is ``make signoff`` at eight threads in an empty build folder. It
started at commit 9185429 and was stopped and started again twice, each time
before the first stage that the new commit changed: at the clock tree for
commit 311aaf5 (macro clock buffers, clock flavor balancing), and at global
route for commit fbcd086 (the clock balancing as a stage of its own, launch
register swaps for hold). The stages that had finished were kept, because
the Makefile redoes a stage only when the content of its inputs changes, and
none of theirs had changed. The bench, the Liberty check and the layout
picture were merged while the route ran (commits 617be25, 7e0b627 and
cecb9ee). They change no stage before the views.

Changes ahead of the run
------------------------

SRAM clock buffers
    Trial 10's two sample-buffer SRAMs were clocked at 349 ps at SS on the
    SPEF, 36 ps after the registers' mean, from ``BUFx4`` buffers placed at
    their leaf, 13 to 17 um from the pin. The clock tree check counts the
    SRAMs, so they made 17 ps of its 55.6 ps spread (the registers alone
    spread over 38.2 ps). Each macro buffer now stands beside its clock pin,
    just outside the macro, and the sizing may grow it however late its input
    arrives. On trial 10's placement the two late SRAMs went from 380 to
    350 ps on placement estimates (``BUFx24``).

Clock flavor balancing on the routed tree
    The rest of the spread comes from leaves whose input wires differ, and it
    only shows on the extracted wires. After the route, each clock buffer
    whose registers lie more than 12 ps from the mean at SS moves one
    threshold flavor toward it (L to SL when late, L to R when early), in a
    stage of its own (``flow/clock_flavor.tcl``). Flavors share size and pin
    shapes, so no wire changes and the SPEF stays valid. A slower buffer is
    swapped back if its output slew would pass the tree's worst. On trial
    10's routed database, measured by ``checks/clock_tree.py`` on its SPEF:

    .. list-table::
       :header-rows: 1

       * - band
         - buffers swapped
         - ``clk`` at SS, least / most (ps)
         - spread, with SRAMs / registers only (ps)
       * - none (trial 10)
         - 0
         - 293.6 / 349.2
         - 55.6 / 38.2
       * - 15 ps
         - 65
         - 300.1 / 338.0
         - 37.9 / 26.9
       * - 12 ps
         - 108
         - 302.4 / 338.0
         - 35.5 / 22.9

    The most that is left is the two late SRAMs, which the new macro buffers
    address.

    In one session with the timing swaps after it, the swaps read hold as
    +5.3 ps where a new session on the written database read -0.3 ps on
    ``est_data`` inputs, whose leaf had been slowed. The clock swaps therefore
    write their own database (``5_4_clock.odb``) and the ECO reads it in a new
    session.

Hold under the block's own margin
    Trial 10 kept 1.2 ps of hold at FF on scan paths from one register's
    ``QN`` straight to the next one's ``SI``, against the 6 ps that the block
    keeps for flat timing at the chip. Buffer insertion on trial 10's routed
    database fixed them (204 buffers, hold 1.2 to 8.0 ps in the session), but
    its detailed route read all 752,718 guides again and had reached 60% of
    its first iteration after 28 minutes at four threads, using 25.7 GB, so it
    was stopped. The ECO instead swaps the launching register of each hold
    path under 8 ps one flavor slower where its own setup slack stays above
    15 ps. On trial 10 (new session, FF, SPEF) this took the ``SI`` endpoints
    under 6 ps from 37 to none in ``func`` and from 20 to none in ``shift``,
    with 159 registers swapped. The worst hold was then 5.7 ps in ``func`` on
    an ``est_data`` input and 7.4 ps in ``shift``. Buffer insertion stays for
    sign-off misses.

The run
-------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis
     - 330
     - 68,533 cells
   * - global placement
     - 962
     -
   * - repair, detailed placement
     - 211, 77
     -
   * - clock tree, shift hold
     - 924, 121
     - setup -62.4 ps before repair, +30.8 after; 3,426 and 52 hold buffers
   * - global route, shift hold
     - 924, 112
     - setup -20.8 ps before repair, -7.8 after (TNS -9.2 ps); hold +7.6 ps;
       594 and 2 hold buffers; no overflow
   * - detailed route
     - 5,710
     - 11,259 violations after the first iteration, none after the seventh;
       573,082 um; peak 25.2 GB
   * - extraction
     - 109
     -
   * - clock flavors
     - 114
     - 38 buffers swapped in three rounds
   * - ECO
     - 3,669
     - swaps: 87 cells faster for setup, 34 cells and 190 launch registers slower for hold; then 6 slew and 7
       hold buffers and the detailed route of the whole block (49 minutes, peak 28.2 GB, 268 violations after
       the first iteration, none after the fifth)
   * - final, GDS, extraction, views
     - 15, 37, 116, 76 + 64 + SDC
     -

The clock tree check on the routed database and its SPEF, before and after
the clock flavors:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` least / mean / most, routed (ps)
     - after the clock flavors (ps)
     - spread, routed / after (ps)
   * - SS
     - 299.3 / 312.6 / 330.0
     - 301.3 / 312.3 / 325.6
     - 30.7 / 24.3
   * - TT
     - 218.6 / 229.7 / 248.8
     - 218.6 / 229.6 / 244.6
     - 30.2 / 26.0
   * - FF
     - 171.1 / 182.8 / 203.1
     - 171.1 / 182.7 / 200.6
     - 31.9 / 29.5

The SRAMs' own buffers took the spread inside the 35 ps of the stage budget
before any swap, and the swaps took off another 6.4 ps at SS::

    CHECK clock_tree PASS skew clk SS 24.3 ps within 35 ps; port registers within 44.0 ps of the mean; worst:
    clk FF +15.2 ps, clk SS +10.9 ps, clk TT +13.4 ps, clk_reg FF -5.0 ps, clk_reg SS -5.0 ps, clk_reg TT -4.9 ps

Slew on the routed database
---------------------------

The ECO's first look at the routed database found 88 input pins over the
320 ps slew limit at SS, by up to 21 ps::

    _070670_/B                            320.00  341.09  -21.09 (VIOLATED)

Most are the 92 loads of ``net5506``, spread over 27 x 7 um behind a
``BUFx10`` that the placer's timing-driven repair had added for a
``twiddle_index`` register, and the rest hang on four smaller nets. The
global route's repair had passed them on its wire estimates. Their five
drivers one flavor faster left 73 of the 88 (tried in a separate session),
so the ECO took its insertion branch: 6 buffers in 5 nets for slew and 7 hold
buffers, then the detailed route over the whole block.

Global placement time
---------------------

Global placement is most of the CI's time. With a time stamp on each line
of its log (the same database and script, six threads beside the detailed
route), the 932 s went as follows:

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - loading, initial placement
     - 35
   * - Nesterov placement to overflow 0.63
     - 37
   * - first timing-driven step (the resizer at overflow 0.63)
     - 670
   * - Nesterov placement to overflow 0.19
     - 13
   * - second timing-driven step
     - 143
   * - Nesterov placement to the end, legalisation, reports
     - 34

The first timing-driven step spends most of its time in the resizer's
buffer pass over 63,537 pins while the cells still overlap heavily. A later
first step, or one step only, would save most of it, but it changes the
placement, so it waits for a trial of its own.

Sign-off
--------

The whole sign-off run took 1,843 s (its last check) after the views. It
failed on one setup endpoint::

    FAIL  slack        35 of 36 items passed, 359 s
            fail setup/func/SS: -0.002409 ns (at least 0), u_feedback.capture_use[1]$_DFF_P_/QN to
            u_feedback.g_recent[3].sum_row[15]$_DFF_P_/D; 1 of 21598 endpoints miss, by 0.002409 ns in all
    SIGNOFF FAIL fde (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The ECO's swaps had left +3.8 ps of setup in its own session, but the
insertion branch then routed the whole block again, and the ECO does not time
the result. Every other check passed, ``clocks`` and ``electrical`` among
them.

.. list-table::
   :header-rows: 1

   * - figure
     - trial 10
     - trial 11
   * - setup at SS (ps)
     - +8.9
     - -2.4 (one endpoint)
   * - hold at SS / TT / FF, both modes (ps)
     - +6.7 / +7.3 / +1.2
     - +9.3 / +9.4 / +7.8
   * - clock skew, sign-off's ``clock_skew_ns`` (ps)
     - 38.2
     - 29.4
   * - clock slew at TT, sign-off (ps)
     - 46.3
     - 42.5
   * - IR drop, VDD / VSS
     - 2.78% / 1.86% at 78.7 mW
     - 2.78% / 1.97% at 78.9 mW
   * - wire (um)
     - 575,236
     - 573,114
   * - placed cells (sign-off)
     - 73,260
     - 72,767

The make from the third start to the end of the sign-off run took 1 h 42 min
(peak 28.8 GB), and the whole flow from synthesis adds up to about 4 h 20
min of stage time at eight threads: 330 s of synthesis, 1,250 s of placement,
1,045 s of tree, 1,036 s of global route, 5,710 s of detailed route, 3,669 s
of ECO and about 2,400 s of extraction, clock flavors, final stages, views and
sign-off. Without the ECO's second route it would be about 3 h 30 min.

Still open
----------

* The setup miss of 2.4 ps. The next step is a second ECO round of flavor
  swaps, timed on the extraction of the ECO's own routed database, which
  needs no new route.
* The ECO's insertion branch routes the whole block again (49 minutes here).
  The global route's repair should leave margin on slew (the 88 pins were
  within 21 ps of the limit) so that the branch is not needed.
* The own checks (``make check-routed``) on this database are in the README.
