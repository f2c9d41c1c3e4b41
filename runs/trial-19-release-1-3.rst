Trial 19: release 1.3 in metal alone, development on a rebuilt release 1.2
===========================================================================

Trial 19 rebuilds release 1.2 with ``make signoff`` of commit fb6fcd4 in a
fresh clone with no build folder (``/var/cache/jeromite/r13/t19/fde``, 31
characters, beside a link to the locked files), at eight threads on a machine
of 15 cores and 47 GB. Release 1.3's metal-only stage was developed beside it,
on copies of that build's own databases, since the hand-off database that the
stage needs is the build's last. This record covers the development runs; the
stage on the hand-off database had not run when this record was written.

Base rebuild
------------

Stage times from the make's log, against trial 18's::

    stage                 trial 19   trial 18
    1_synth.v               360 s      178 s
    3_1_global.odb          963 s      600 s
    4_1_cts.odb             932 s      413 s
    5_1_grt.odb            1039 s      499 s
    5_3_route.odb          5769 s     2575 s

Every stage took about twice trial 18's time. The synthesis of the patched RTL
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

What was not run
----------------

The stage on release 1.2's hand-off database, its route, the sign-off run of
``fde_eco2``, its own checks and its views. The allocation and the
``nets_rerouted`` goal (57) are those of the development runs; the stage
prints them again before it routes.
