Trial 15: release 1.1 as a functional ECO
==========================================

Release 1.1 adds ``solve_order`` to ``STATUS[7:4]`` (*Release 1.1* in the
documents). Trial 15 made the change as a functional ECO on trial 14's
hand-off database, the database of release 1.0, with ``make eco`` in the
project's own checkout at eight threads. The build folder held a copy of
trial 14's ``build/fde``, every stage of which ``make`` found current.

Tools: OpenROAD 26Q2, Yosys 0.69+post, signoff 1.6d, on a 15-core machine.

What changed
------------

The patched RTL synthesized to 68,616 cells against 68,533 for release
1.0 (``1_synth_stat.txt``). ``eco/cones.py`` found 39 changed registers, 12
of them new, whose fan-in cones hold 204 gates and read 87 nets of the old
design. From the patch stage's log::

    functional ECO: 39 registers, 204 gates to copy, 368638 fillers removed
    216 cells added, 81 cells removed, 62 nets lost a pin
    332 nets touched, 332 nets to route

Every new register went ahead of a register 0.6 to 5.8 um away, on that
register's clock leaf (for example ``u_solver.solve_order[0]`` ahead of
``u_solver.power_save[0]`` on ``clknet_leaf_159_clk_regs``). The touched-net
route took four attempts and 3,933 s::

    route_touched_nets: 352 nets routed (332 touched, 20 released) in 4 attempts, 3933 s
    route_touched_nets: 0 violations after the detailed route, 0 check markers on routed nets, 82 on held nets alone
    route_touched_nets: 72925 held nets, every digest unchanged (SHA-256 of the list f2c4683bb143cf4c before, f2c4683bb143cf4c after)

First pass and its three faults
-------------------------------

The first pass went from that route straight to the trim stage, which
stopped on slew::

    slow: 8 slew, capacitance and fanout violations with slew at most 320 ps
    eco1_cell_161/A1                      320.00  461.84 -141.84 (VIOLATED)
    u_solver.u_coefficient.u_real.carry_q[25]$_DFF_P_/SI  320.00  321.95   -1.95 (VIOLATED)

The copied gates keep the sizes that synthesis gave them for a
wire-load-free netlist, and a few of their nets run 30 to 100 um between the
register port and the solver. The SI pin is on the output of
``u_coefficient_banks.swap_pending``, a cone input whose net gained two loads
of the copied cones far from its driver. A repair stage was added
(``eco/repair.tcl``): cone inputs over the 304 ps guard get a buffer beside
their driver for the copied cones' loads, and ``repair_design`` sizes and
buffers the cones' own nets with every other cell and net held by
dont-touch. Its first version stopped with RSZ-3006, since
``repair_design`` cannot buffer ahead of a dont-touch load, which is why the
split comes first.

With that, the ECO's database passed the trim stage, and the whole sign-off
run of ``fde_eco1`` on it failed in two checks::

    FAIL  frozen       6 of 7 items passed
            fail listed: 211 frozen.except names that match no change: eco1_cell_1, eco1_cell_2, ...
    FAIL  lvs          6 of 7 items passed
            fail shorts: 6 shorts: _000143_ to _005261_ to _006061_ to _009476_, _027442_ to _027488_ to the inside of u_registers.u_crossing.status_hold[20]$_DFFE_PP_, ...

The except list had named every added cell, but placement counts only the
start database's cells, and the clock tree only its new sinks. The list now
holds the 81 removed cells and the 12 new registers (``eco/frozen_except.py``).

The shorts were all at new scan flops. ``SDFHx1`` has pins and obstructions
on M2, and the flops went into free sites under old M2 wires, for example
``_027442_``'s M2 segment from x = 24.59 to 26.73 um straight across
``status_hold[20]`` at x = 25.22 to 26.57 um. The route's check had counted
82 markers "on held nets alone" and passed over them. The repair stage now
removes the wires of every net that crosses an ECO cell on a layer that the
cell draws on (29 nets, all over the 12 flops) and routes them again.

The scan check on that database also found a chain of 701 flops, one over
the 700 that the specification allows, because three new registers had
joined the longest chain (698). The repair stage moves new registers out
of a chain over the limit, last first, to the nearest register of the same
clock and gate in a chain with room.

Second pass
-----------

The repair stage ran again from the same route. From its log::

    split _002104_: 2 loads of the copied cones behind eco1_split_1
    split _004213_: 2 loads of the copied cones behind eco1_split_2
    restitched u_registers.u_crossing.status_hold\[22\]$_DFFE_PP_ from chain 0 to chain 2, ahead of u_solver.u_reciprocal_unit.partial\[9\]\[3\]$_DFF_P_, 22.0 um away
    restitched u_registers.u_crossing.status_hold\[23\]$_DFFE_PP_ from chain 1 to chain 2, ahead of u_solver.u_reciprocal_unit.partial\[9\]\[3\]$_DFF_P_, 12.4 um away
    _027442_ crosses u_registers.u_crossing.status_hold\[20\]$_DFFE_PP_ and is routed again
    repair: 7 cells added, 2 resized, 1 moved, 48 nets to route
    route_touched_nets: 50 nets routed (48 touched, 2 released) in 3 attempts, 2414 s
    route_touched_nets: 73234 held nets, every digest unchanged (SHA-256 of the list 10851c18a9eb6d36 before, 10851c18a9eb6d36 after)

The one cell moved is a copied gate, resized by the repair. The trim stage
then found no pin over the guard at SS or FF and slowed two cells for hold.
The whole sign-off run on the hand-off database (``signoff run
signoff/fde_eco1.toml --record``) ended with::

    PASS  frozen       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS fde_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run on the same build (``make release-eco1``) ended with
``SIGNOFF PASS fde_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``.

Stage times at eight threads, with other runs on the machine: synthesis
141 s, patch 23 s, route 3,977 s, extraction 113 s, repair 2,546 s,
extraction 95 s, trim 74 s, fill 10 s, GDS 19 s, extraction and views
about 7 minutes, so ``make eco`` is about 2 h 10 min from release 1.0's
database. The sign-off run took about 20 minutes.

Against release 1.0
-------------------

Sign-off figures of trial 14 and trial 15.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (trial 14)
     - release 1.1 (trial 15)
   * - setup slack at SS, TT, FF (ps)
     - +15.9, +182.6, +260.3
     - +15.8, +181.4, +261.1
   * - hold slack at SS, TT, FF (ps)
     - +8.0, +9.2, +8.0
     - +8.0, +9.2, +8.0
   * - worst slew at SS, TT, FF (ps)
     - 302.6, 290.0, 294.1
     - 302.6, 290.1, 294.2
   * - clock skew, port skew, clock slew (ps)
     - 30.0, 14.4, 42.2
     - 29.9, 14.3, 42.2
   * - IR drop, power
     - 2.78%, 78.9 mW
     - 2.78%, 78.9 mW
   * - cells synthesized, placed; registers
     - 68,525, 72,792; 10,587
     - 68,616, 72,934; 10,599
   * - wire (um), vias
     - 573,208, 765,077
     - 576,219, 770,185
   * - cells added, removed, resized, moved
     -
     - 223, 81, 2, 0 (goal: at most 432 added, none moved)
   * - nets rerouted
     -
     - 463 (goal: at most 800)
   * - coverage lines, branches; mutants
     - 98.5%, 97.1%; 28 of 30, 17 of 20
     - 98.5%, 97.1%; 28 of 30, 17 of 20

The estimate was 216 cells added and about 400 nets rerouted. The seven
cells of the repair and the 48 nets that it routed again make the
difference.

Own checks on the hand-off database (``make check-routed`` in the ECO's
build folder): the clock tree check passes with 26.8 ps at SS, the scan check
flushes 16 chains of 135 to 700 flops with all 10,599 scan flops, the stall
nets keep +298.9 and +295.7 ps of setup and +13.1 and +27.2 ps of hold,
SLVT is 8.1%, utilization 54.2%, and the Liberty models agree with the
block's timing within 0.415 ps. The four-state check on the ECO's netlist
fails, as it does on release 1.0's::

    CHECK xprop FAIL 1257 unknown samples on est_ready, scan_out over 800 cycles after reset

``scan_out`` carries each chain's last flop, which has no reset, and
``est_ready`` turns unknown at cycle 533 through gates that take an unreset
register and its own inverse (``u_solver.u_levinson`` ``term`` and ``part``,
``u_solver.bin[0]``), which four-state gate models do not resolve. The RTL
passes the same check. The miss stands in ``signoff/pending``.

Not run
-------

``make signoff`` was not run from a clean checkout. The ECO started from a
copy of trial 14's build folder, so a clean checkout, whose synthesis may give
another netlist, has not been through the ECO stages. Trial 15's first-pass
database is kept beside it as ``build/fde_eco1_first`` on this machine.

.. image:: trial-15-eco.png

Release 1.1's hand-off block, with the ECO's added cells as red squares and
the removed cells' places framed in blue (``build/fde_eco1/6_final_eco.png``).
