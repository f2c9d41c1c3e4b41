Trial 20: release 1.3 on the rebuilt release 1.2, cut off by the machine's shutdown
=================================================================================

Trial 19's sign-off of release 1.3 missed one goal, ``nets_rerouted``, 62
against the stage's count of 57 (run record *Trial 19*). Trial 20 corrects the
count, runs the stage, its sign-off and its own checks again on trial 19's
rebuild of release 1.2, and starts the one ``make signoff`` of one commit that
builds both releases in a fresh clone.

The machine was shut down at about 08:40 UTC, with three runs still going:
the sign-off run with the locked files compared, ``make check-eco2`` and the
fresh clone's make (run B). Their folders went with the machine, and so did
trial 19's build. The figures below were read from the logs of the runs that
had ended before then; the logs themselves are gone. Run A's sign-off run does
not count as release 1.3's sign-off, since it compared no lock (below), and the
run that did was cut off.

The machine is the same kind as trial 19's: 15 cores of an Intel Xeon at
2.00 GHz, 47 GB, eight threads per run (``NUM_CORES`` 8).

The count
---------

The ``[frozen]`` comparison matches nets by name. The stage takes five spare
flops and renames their QN nets after the new registers, so each of those
nets differs once under its new name, which the stage counts among its 57
touched nets, and once more under its old name (``spare_flop_*_scan``), which
is gone from the result. ``eco/eco2/metal.tcl`` now keeps each old name, stops
unless the old name is gone from the block and the new name is a touched net,
writes the pairs to ``6_1_renamed_nets.txt`` and prints the sum before
routing::

    nets to route: 57
    names whose wiring differs from the base (nets_rerouted): 62, the touched nets and the old names of 5 renamed spare nets

``signoff/fde_eco2.toml`` holds ``nets_rerouted`` at 62, and the pending row
is removed. A dry run of the changed stage on trial 19's release 1.2 gave a
rewired database with the same MD5 as trial 19's (``de75802d``) and the same
57 nets, so the change is in the printed count alone (commit 4cc0f9c).

Run A: stage, sign-off and own checks on trial 19's release 1.2
---------------------------------------------------------------

A clone of 4cc0f9c in ``/var/cache/jeromite/r14/a/fde``, whose ``build/fde``
is a link to trial 19's rebuild of release 1.2 (its DEF and GDS equal
``eco/release_1_2.sha256``) and whose ``build/fde_eco2`` started empty. It ran
``make eco2``, then ``signoff run signoff/fde_eco2.toml --record``, then
``make check-eco2``, beside run B below.

``make eco2`` took 1 h 39 min (05:54 to 07:33 UTC): the patched RTL's
synthesis, the stage (104 s), which checked the base's digests and printed the
same allocation as trial 19 (5 spare flops, 25 spare gates, 15 outside the
register port's area), and the route::

    route_touched_nets: attempt 3 left 0 violations, 0 check markers on routed nets, 19 held nets as FIXED wires
    route_touched_nets: 57 nets routed (57 touched, 0 released) in 3 attempts, 4499 s
    route_touched_nets: 74206 held nets, every digest unchanged (SHA-256 of the list fae5afc65648ad15 before, fae5afc65648ad15 after)

The route took 4,499 s against trial 19's 4,037 s, since run B's tree and
global-route stages shared the machine. Its hand-off DEF and GDS have the
same SHA-256 digests as trial 19's::

    91984775ed3d935ce6f611411fa4615a5ab8c679195e5d19dc12c25965b864c4  6_final.def
    32b7d62f5a83f12f1e8179b4cd46056e7fc3c046c5296c37f3b2bd8610c97bd2  6_final.gds

so the margins are trial 19's: set term +46.4 ps at SS, register paths
+156.2 ps and more at SS, hold +20.8 ps and more at FF, worst slew 257.7 of
320 ps and capacitance 21.00 of 46.08 fF, ``CHECK eco2_margins PASS``.

The sign-off run (``--record``, 41 min at ``-j 8``)::

    PASS  frozen       7 of 7 items passed, 576 s
    PASS  equiv        6 of 6 items passed, 360 s
    PASS  crossings    6 of 6 items passed, 484 s
    PASS  slack        36 of 36 items passed, 633 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS fde_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with ``cells_added``, ``cells_moved``, ``cells_removed`` and ``cells_resized``
0 and ``nets_rerouted`` 62. The clone had no locked files beside it, so
``lock`` read N/A ("there is no ../shared/lock, so nothing was compared"),
and that run does not count as the sign-off. The run was made again with the
locked files linked beside the clone (``--out
build/signoff/fde_eco2_lock``, ``-j 6``) from about 08:18 UTC, and had not
ended when the machine was shut down.

The whole block reads as in trial 19: setup +15.2 / +158.3 / +224.0 ps and
hold +12.6 / +10.1 / +8.0 ps at SS / TT / FF, IR drop 2.85% (19.9 mV) at
80.1 mW, lines 98.5% and branches 97.1%, mutants 93.3% and 85.0% in control
logic.

``make check-eco2`` had printed these results when the machine was shut
down::

    CHECK eco2_margins PASS, and the bad case (400 ps more setup uncertainty) failed, as it must
    clock tree and port registers PASS, 23.8 ps at SS
    stall nets PASS, 227.3 and 351.8 ps of setup at SS, 14.3 and 21.1 ps of hold at FF

The scan flush, SLVT and utilization, the Liberty arcs and the four-state
checks on the patched RTL and its netlist had not run.

Picture
-------

Trial 19's picture marked 49 of the 57 nets and none of the cells. Its record
said that the other eight nets had no wire shape of their own; that was
wrong. The DEF reader joins a metal's purposes in one layer name
(``M2.SPECIAL;M2;M2``), so the script's test of the plain name found M4
alone, and it leaves the cells as ghosts without boxes, so every cell frame
was empty. ``eco/eco2/picture.py`` (commit d16f9ed) now searches M2 to M7 by
any of the joined names, draws cell and macro boxes from the LEF sizes and each
instance's place, and stops unless it finds all 30 cells and eight macros. On
run A's DEF it marked 30 cells and 57 of 57 nets.

.. image:: trial-20-eco.png

Release 1.3's hand-off block (``build/fde_eco2/6_final_eco.png``): other wires
light grey, the eight SRAMs framed in blue, the change's wires red and its 30
spare cells as yellow squares drawn 3 um wider than the cell on each side.
The register port's logic and its three ``clk_reg`` flops sit at the west end
of the north half, the two ``clk`` flops and their gates in spare group 5 just
east of it, and the set term starts at spare group 27, takes the ready pin's
net from the north-east corner, and runs west through seven inverters, one
square each, to the flag.

Run B: one make of both releases in a fresh clone
-------------------------------------------------

A clone of d16f9ed in ``/var/cache/jeromite/r14/b/fde`` with no build folder,
beside a link to the locked files, started ``make signoff`` and then ``make
release`` at 06:01:41 UTC. Release 1.2's stages had taken, against trial
19's::

    stage                 trial 20   trial 19
    1_synth.v               414 s      360 s
    3_1_global.odb         1134 s      963 s
    3_3_repaired.odb        223 s
    4_1_cts.odb             882 s      932 s
    4_2_cts_shift.odb        98 s
    5_1_grt.odb            1041 s     1039 s
    5_2_grt_shift.odb       125 s

The detailed route (``5_3_route.odb``) had run from about 07:09 UTC, and
trial 19's took 5,769 s, so the make would have ended at about 14:00 UTC.
It was cut off in its detailed route. Trial 21 runs it again.
