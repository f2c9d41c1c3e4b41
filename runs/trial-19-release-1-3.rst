Trial 19: release 1.3 in metal alone, development on a rebuilt release 1.2
===========================================================================

Trial 19 rebuilds release 1.2 with ``make signoff`` of commit fb6fcd4 in a
fresh clone with no build folder (``/var/cache/jeromite/r13/t19/fde``, 31
characters, beside a link to the locked files), at eight threads on a machine
of 15 cores and 47 GB. Release 1.3's metal-only stage was developed beside it,
on copies of that build's own databases, since the hand-off database that the
stage needs is the build's last. Then ``make eco2`` of commit 258d8a3, in a
second clone whose ``build/fde`` is a link to trial 19's, ran the stage on
that hand-off database, and its sign-off run and own checks followed.

Base rebuild
------------

Stage times from the make's log, against trial 18's::

    stage                 trial 19   trial 18
    1_synth.v               360 s      178 s
    3_1_global.odb          963 s      600 s
    4_1_cts.odb             932 s      413 s
    5_1_grt.odb            1039 s      499 s
    5_3_route.odb          5769 s     2575 s

The make ran 5 h 52 min at a peak of 26.5 GB, with status 0. Its
``6_final.def`` and ``6_final.gds`` equal ``eco/release_1_2.sha256``, its
sign-off run gave ``SIGNOFF PASS fde: 28 passed`` with the lock compared, and
every own check passed with trial 18's figures (clock tree 23.9 ps at SS,
scan 16 x 675, SLVT 8.9%, utilization 54.5% and 55.2%, 318 unknown samples
proved on the hand-off netlist).

Every stage took about twice trial 18's time (the ECO stage 6,484 s against
3,233 s). The synthesis of the patched RTL
(411 s at four threads), the testbench work and the coverage and mutants run
shared the machine during the first stages, but the detailed route ran nearly
alone (load average 7.7 at eight threads), and its first iteration alone took
27 minutes. The machine is slower than trial 18's; the stage inputs are
unchanged, so the outputs are expected to equal release 1.2's digests, which
the metal-only stage checks first.

Mapping check on the tree stage's database
------------------------------------------

``eco/eco2/metal.tcl`` ran on a copy of ``4_2_cts_shift.odb`` with the spare
list written from it, with the digest check taken out of that copy of the
script alone. A scratch sign-off configuration (not committed) pointed
``fde_eco2``'s checks at the rewired database::

    PASS  structure    6 of 6 items passed, 61 s
    PASS  frozen       7 of 7 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  crossings    6 of 6 items passed, 110 s

So the hand mapping of the five new registers and the two changed ones onto
spare gates is equal to the patched RTL's synthesis, register by register, and
the base layers, placement, clock tree, ports, pins, pin order and outline are
those of the start database.

First route: the set term misses by 135 ps
------------------------------------------

The stage then ran on a copy of ``5_3_route.odb`` and routed its 52 touched
nets with every other wire held (four threads)::

    route_touched_nets: attempt 1 left 1 violations, 22 check markers on routed nets, 0 held nets as FIXED wires
    route_touched_nets: 53 nets routed (52 touched, 1 released) in 2 attempts, 3433 s
    route_touched_nets: 74173 held nets, every digest unchanged

The route released one clock leaf net, ``clknet_leaf_223_clk_regs``, on a
marker beside a spare flop. The margins on the route's own extraction::

    spare_flop_clk_25/D setup 157.3 ps at SS ..., hold 45.6 ps at FF
    set term: setup -120.3 ps at SS from dec_ready to spare_flop_clk_24/D
    slow: worst slew 257.7 of 320 ps, worst capacitance 20.11 of 46.08 fF
    CHECK eco2_margins FAIL 1 misses: setup of the set term

Every register path met its margin, but the set term missed. The path::

    691.9   input external delay (360 ps after the port registers' clock)
    768.8   input6599/Y   the ready pin's buffer
    845.6   _116233_/Y    OR2 of the skid buffer's hold term   76.8 ps
    891.9   _116234_/Y    its inverter                         46.2 ps
    943.5 ... 1222.9      six spare BUFx2 and BUFx4 hops, 44 to 66 ps each
   1254.4   spare_5_ao22_0/Y, at the flag's D
   1134.1   required (clock at 1184.9, 27 ps uncertainty, 23.8 ps setup)

The decoder port leaves 442 ps from the pin to the flag, and the hold gate
and the buffers took 563.

Fix
---

The set term no longer taps the hold gate. A spare NOR2 of group 27, beside
the skid buffer, takes the output valid register's QN and the ready pin's
buffered net, the hold term's own inputs, and an INVx4 beside it takes the
strip's wire off the NOR2. Seven INVx4 in all carry the term west, and since
their count is odd the flag's next state takes the AOI22 form with the
compute reset's true net and the kept flag inverted off the path. With the
placement estimates of the stage (which read -125.9 ps for the first chain,
against -120.3 ps routed)::

    set term setup 56.0 ps at SS from dec_ready through 8 spare cells

structure, frozen, equiv and crossings passed again on the new mapping, on the
routed base's copy. The route and the margins of the new chain on the real
hand-off database are the next step.

Stage on the hand-off database
------------------------------

``make eco2`` checked the base's digests, then printed the same allocation as
the development run on the routed copy: 5 spare flops (3 of the 8 on
``clk_reg``, 2 on ``clk``) and 25 spare gates (5 NOR2, 4 AO22, 4 AOI22,
1 OAI22, 1 XNOR2, 3 INVx1, 7 INVx4), 15 of them outside the register port's
area with their distances, hold estimates of +19.3 ps and more at the new D
pins, and 57 touched nets. The route::

    route_touched_nets: attempt 1 left 0 violations, 19 check markers on routed nets, 0 held nets as FIXED wires
    route_touched_nets: attempt 2 left 0 violations, 1 check markers on routed nets, 18 held nets as FIXED wires
    route_touched_nets: 57 nets routed (57 touched, 0 released) in 3 attempts, 4037 s
    route_touched_nets: 74206 held nets, every digest unchanged

No net was released, so the route changed exactly the 57 nets that the stage
counted. The margins on the hand-off database's own extraction::

    spare_flop_register_3/D setup 2146.8 ps at SS, hold 20.8 ps at FF
    spare_flop_register_1/D setup 4686.2 ps at SS, hold 24.7 ps at FF
    spare_flop_register_6/D setup 624.3 ps at SS, hold 46.8 ps at FF
    spare_flop_clk_24/D setup 649.6 ps at SS, hold 67.7 ps at FF
    spare_flop_clk_25/D setup 156.2 ps at SS, hold 45.8 ps at FF
    u_registers.reg_rdata\[3\]$_SDFFE_PP0P_/D setup 1946.3 ps at SS, hold 42.3 ps at FF
    set term: setup 46.4 ps at SS from dec_ready to spare_flop_clk_24/D
    slow: worst slew 257.7 of 320 ps, worst capacitance 20.11 of 46.08 fF
    fast: worst slew 198.8 of 320 ps, worst capacitance 21.00 of 46.08 fF
    CHECK eco2_margins PASS

The slew at each inverter's input on the set term lies between 33.7 and
81.3 ps at SS. Release 1.3's hand-off files have these SHA-256 digests::

    91984775ed3d935ce6f611411fa4615a5ab8c679195e5d19dc12c25965b864c4  6_final.def
    32b7d62f5a83f12f1e8179b4cd46056e7fc3c046c5296c37f3b2bd8610c97bd2  6_final.gds

Sign-off of ``fde_eco2`` on that database (``--record``)::

    PASS  frozen       7 of 7 items passed, 461 s
    PASS  equiv        6 of 6 items passed, 312 s
    PASS  slack        36 of 36 items passed, 554 s
    FAIL  goals        7 of 8 items passed, 0 s
    SIGNOFF FAIL fde_eco2 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The one miss is ``nets_rerouted``, 62 against the stage's count of 57. The
database's nets against the base's: five names are gone, the chain nets on the
five spare flops' QN pins (``spare_flop_*_scan``), which the stage renamed
after their registers, and 30 names are new. The comparison counts a renamed
net under both names, and the stage counted it once. The count must include
the old names, which needs the stage to run again; the miss stands in
``signoff/pending``. Setup at SS, TT and FF read +15.2, +158.3 and +224.0 ps,
hold +12.6, +10.1 and +8.0 ps, IR drop 2.85% at 80.1 mW.

``make check-eco2`` first stopped in a fault of its own: the Liberty check
that ``check-routed`` runs by a recursive make lost the ``-o`` that keeps
release 1.3's route-stage database as it is (make does not pass ``-o`` on),
so that make began to build a new ``6_final.odb`` from synthesis in
``build/fde_eco2``. It was stopped at global placement, before it wrote any
hand-off file, and the rule that builds ``6_final.odb`` from the flow now
stands outside release 1.3's folder. The Liberty check and both four-state
checks then ran alone on the same files.

The own checks passed: the margins above and their bad
case (400 ps more uncertainty fails setup at ``spare_flop_clk_25`` and the set
term), clock tree 23.8 ps at SS, both stall nets, scan flush of 16 chains of
675 with the five spares in use, SLVT 8.9%, utilization 54.5%, the Liberty
models at SS and FF against the block's own timing (1,240 arcs each within
3 ps), and the four-state check on the patched RTL and on release 1.3's
netlist, where 318 unknown samples of the plain run were proved. The mask
layer comparison found M1 to M7 and V1 to V6 changed, M1 only through the via
cells' pads.

.. image:: trial-19-eco.png

The picture shows release 1.3's hand-off block with the change's wires in red
(``build/fde_eco2/6_final_eco.png``): the strip along the north edge and the
register port's logic at the west end. Its script marked 49 of the 57 nets,
since the other eight have no wire shape of their own on M1 to M7 in the DEF,
and the spare cells' yellow frames are too small to show at this scale.
