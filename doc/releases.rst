Releases
========

Each release is rebuilt by ``make`` from the commit that the README names. A
release's RTL is locked once it is handed off, and a later change is either an
ECO on its database or a new base built from synthesis.

Release 1.4
-----------

Release 1.4 corrects the status read back after a register reset. In release
1.3, a status transfer that was in progress when the register domain entered
reset stayed open on the compute side, and once the reset ended the register
side took it, so that ``STATUS`` returned the status from before the reset,
such as a solve still running or an old count, until the next transfer. The
status receiver is the same in releases 1.0 to 1.2, which were not simulated
for it. A register reset now raises the status acknowledge, which drops that
transfer, and ``STATUS`` reads 0 until the current status arrives (*Jeromite-FDE
interface*, *Resets*). Nothing else changes at the ports.

Release 1.3's base layers are taken as fabricated, and release 1.4 is made in
the metal layers alone on release 1.3's hand-off database. ``rtl/``, ``tb/``,
``model/`` and ``tests/`` stay release 1.2's, and the patches of ``eco/eco2``
and then those of ``eco/eco3`` are applied to copies in ``build/fde_eco3/src``
(``make eco3-src``).

Change
~~~~~~

The status acknowledge ``status_ack`` of ``fde_registers`` is 1 in reset and
until the register side's ``settled[1]`` is set, that is until the restarted
request synchronizer has sampled the compute side twice, and otherwise follows
the synchronized request, as before. In release 1.3's netlist its D pin is
driven by an AND2 of the register reset's complement and the synchronized
request. ``eco/eco3/metal.tcl`` moves that AND2's request input to
``settled[1]``, which a spare INVx1 takes from the register's QN, and a spare
NAND2 of the AND2's output and the request synchronizer's QN drives the
acknowledge. One base gate is rewired, two spares are taken, and no register
is added. The stage checks release 1.3's DEF and GDS against
``eco/release_1_3.sha256`` and the shape of the cone before it changes
anything, and prints the allocation and the touched nets before routing.
Release 1.3's ``eco/eco2/route.tcl`` routes the touched nets alone with every
other wire held, and ``eco/eco3/margins.tcl`` reads setup at SS and hold at FF
at every register that a touched net feeds, and the slew on the touched nets,
from the hand-off database's extraction.

Status
~~~~~~

Release 1.4 was built in ``/work/main`` from an empty build folder on one
machine (run record *Trial 22*): release 1.3's stages rebuilt releases 1.2 and
1.3 with their released digests, and ``make signoff`` of commit 6ceea04 ran
release 1.4's stage on them. The stage took 2 spares, touched 7 nets and
routed them in 183 s with every other wire held. Its sign-off run gave
``SIGNOFF PASS fde_eco3: 29 passed`` with the lock compared, the ``[frozen]``
table on release 1.3's hand-off database, ``cells_added``, ``cells_moved``
and ``cells_resized`` 0 and ``nets_rerouted`` 7, and every own check of its
database passed. Its release run, ``make release`` on the same build, gave
``SIGNOFF PASS fde_eco3: 30 passed`` with ``record`` compared. One ``make
signoff`` of commit 6dde846 in a fresh clone with no build folder then rebuilt
all three releases with the same digests, and its sign-off run and own checks
passed with the same figures (run record *Trial 23*), and its release run
passed again with 30 checks. On trial 22's build, ``make signoff-earlier``
then gave ``SIGNOFF PASS fde: 29 passed`` and ``SIGNOFF PASS fde_eco2: 30
passed`` with the lock compared and the recorded figures, and every own check
of releases 1.2 and 1.3 passed; their release runs gave 29 and 30 passed
(run record *Trial 24*). Release 1.4's
hand-off DEF and GDS have these SHA-256 digests.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``6_final.def``
     - ``7357852bd54a5092cb544abaed8495c73222a8be35277f29566daabde0c1bc61``
   * - ``6_final.gds``
     - ``5994fdee08d4381a1f59bf46dfc532bc6eadc61e276f0a44354534290a5520a4``

Compared with release 1.3's GDS layer by layer (``6_final_masks.txt``), the
shapes of M1 to M6 and V1 to V5 differ, M1 only through the pads of the VIA12
cells of the rerouted nets. M7, M8, M9, V0, V6 and every layer below M1 are
unchanged.

Release 1.3
-----------

Release 1.3 adds a sticky flag that shows whether the decoder has held the
equalizer back. ``STATUS[3]`` ``decoder_stalled`` is set by a ``clk`` cycle in
which ``dec_valid`` is high and ``dec_ready`` is low at the pins, and a
``CONTROL`` write with bit 2 at 1 (``stall_clear``) clears it (*Jeromite-FDE
interface*, *Decoder stall flag*). Nothing else changes at the ports.

Release 1.2's base layers are taken as fabricated. Release 1.3 is made in the
metal layers alone on release 1.2's hand-off database: spare gates and spare
scan flops that the base holds are joined by new wires and vias, and no cell is
added, moved or resized. ``rtl/``, ``tb/``, ``model/`` and ``tests/`` stay
release 1.2's, and ``make`` still rebuilds release 1.2 from them.

Sources
~~~~~~~

The changes are patches in ``eco/eco2``, which ``make eco2-src`` applies to
copies in ``build/fde_eco2/src``.

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``fde``
     - the set term ``decoder_stall``, ``dec_valid`` and not ``dec_ready`` at the pins, goes to the register port
   * - ``fde_registers``
     - new register ``stall_clear_request`` on ``clk_reg``, set by a ``CONTROL`` write with bit 2 at 1 and by the
       register reset, and dropped by a settings launch. ``settings_hold`` grows to 35 bits, bit 34 carrying the
       request. ``status`` grows to 24 bits, and the ``STATUS`` read returns bit 23 in bit 3
   * - ``fde_register_crossing``
     - new register ``decoder_stalled`` on the free ``clk`` tree, cleared by the compute reset and by a received
       settings transfer with bit 34 set, and set by the set term. ``status_hold`` grows to 25 bits, bit 24
       carrying the flag, and a change of the flag launches a status transfer
   * - model
     - ``fde_model.stall`` gives the flag in every cycle, with its own cycle tables (``make eco2-model``)
   * - testbench
     - tests of the flag, the clear, merged writes, each reset alone and the read path (*Verification*)

The new registers are five, three on ``clk_reg`` and two on ``clk``. Two
registers of release 1.2 change their next state: ``reg_rdata[3]``, which
gains the ``STATUS`` term, and the status sender's ``status_request``, whose
launch condition gains the flag. The launch condition also enables every
``status_hold`` bit.

Stage
~~~~~

``eco/eco2/metal.tcl`` works on release 1.2's ``6_final.odb`` in
``build/fde_eco2``. It checks the base's DEF and GDS against
``eco/release_1_2.sha256`` first. It takes each new register's spare flop of
the right clock nearest the registers that it joins, and each gate's spare of
its kind nearest the register that it feeds, joins them to the base's nets,
which ``eco/eco2/signals.tcl`` names by a pin on each, and names the new nets
after the RTL's signals. It prints the new and changed registers' cones in the
patched RTL's synthesis, then the allocation by kind and group, each spare
outside the register port's area with its distance, the hold and set-term
estimates and the count of touched nets, before routing. ``eco/eco2/route.tcl``
routes the touched nets alone with every other wire held, and
``eco/eco2/margins.tcl`` reads the new paths' setup at SS, hold at FF and the
touched nets' slew and capacitance from the hand-off database's extraction.

Status
~~~~~~

Release 1.3 is signed off by one ``make signoff`` of commit d16f9ed in a
fresh clone with no build folder (run record *Trial 21*): it rebuilt release
1.2 with the digests below, ran the stage on it, and its sign-off run gave
``SIGNOFF PASS fde_eco2: 29 passed`` with the lock compared, the ``[frozen]``
table on release 1.2's hand-off database, ``cells_added``, ``cells_moved``
and ``cells_resized`` 0 and ``nets_rerouted`` 62; every own check of its
database passed. Its release run, ``make release`` on the same build, gave ``SIGNOFF PASS
fde_eco2: 30 passed`` with ``record`` compared, and release 1.2's gave
``SIGNOFF PASS fde: 29 passed``. Commit d16f9ed rebuilds it with
``make signoff``; the stage is that of commit 4cc0f9c, and d16f9ed changes the
picture alone. Its hand-off DEF and GDS have these SHA-256 digests, the same
in trials 19, 20 and 21.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``6_final.def``
     - ``91984775ed3d935ce6f611411fa4615a5ab8c679195e5d19dc12c25965b864c4``
   * - ``6_final.gds``
     - ``32b7d62f5a83f12f1e8179b4cd46056e7fc3c046c5296c37f3b2bd8610c97bd2``

Compared with release 1.2's GDS layer by layer (``6_final_masks.txt``), the
shapes of M1 to M7 and V1 to V6 differ, M1 only through the M1 pads of the
VIA12 cells of the rerouted nets. GATE, V0, M8, M9 and every layer below M1
are unchanged, so the mask set of the change is M1 to M7 and V1 to V6.

Release 1.2
-----------

Release 1.2 is a new base. Its RTL is release 1.1's, that is release 1.0's
with the ``solve_order`` field folded in, rebuilt from synthesis with spare
cells for later changes in the metal layers alone (*Integration notes*, *Spare
cells*). Level, clocks, modes, ports and pin positions, outline, macro
placement, floorplan sections, power grid, budgets and limits are release
1.0's. The synthesized netlist is made canonical before placement, and the GDS
is written without time stamps, so that the database can be rebuilt exactly.

The hand-off database of trial 17, built alike in two fresh clones in paths
of different lengths, has these SHA-256 digests, which ``eco/release_1_2.sha256``
holds for the metal-only stages. A metal-only stage refuses any base whose
digests differ (``make rehearsal``). Trial 18 rebuilt the same files, with
these digests, in one ``make signoff`` of commit 048d952 in a third fresh
clone, and its release run and the rehearsal's sign-off passed on that build
(run record *Trial 18*). Trial 21 rebuilt them again, on another machine, in
one ``make signoff`` of commit d16f9ed, and release 1.2's release run passed
on that build too (run record *Trial 21*).

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``6_final.def``
     - ``a6ed0037c3b50c70887277ce2ab54d69c3370fc2ad224370be38a1d66f6b9371``
   * - ``6_final.gds``
     - ``d80fab314178516c39fd826bb2f09bb525fe37eb00f2c550d2883de61df94159``

Release 1.1
-----------

Release 1.1 adds one field to ``STATUS``. Bits 7 to 4 read ``solve_order``, the order that the last completed
solve's Levinson recursion reached (*Jeromite-FDE interface*, *Register port*). Nothing else changes at the ports.
The change is made as a functional ECO on the routed hand-off database of release 1.0, so that the placement, the
clock tree and every wire that the change does not touch stay as released.

Sources
~~~~~~~

Release 1.0's RTL, testbench, model and vectors stayed as released. The changes for 1.1 were patches in
``eco/eco1``, which ``make eco-src`` applied to copies in ``build/fde_eco1/src``. Those files, the ECO's stages and
``signoff/fde_eco1.toml`` are in the commit that rebuilds release 1.1. From release 1.2 the patches are folded
into the sources.

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``fde_levinson``
     - new output ``reached``, the order register less one, which is the last order whose taps were updated
   * - ``fde_solver``
     - new register ``solve_order``, reset to 0 and loaded from ``reached`` in the cycle in which ``solve_count``
       counts the completed solve
   * - ``fde_register_crossing``
     - ``status_hold`` grows from 20 to 24 bits. Bits 23 to 20 carry ``solve_order``, and a change of it raises a
       status handshake like a change of any other field
   * - ``fde_registers``
     - ``status`` grows from 19 to 23 bits, and the ``STATUS`` read returns bits 22 to 19 in bits 7 to 4

Existing register bits keep their positions, so every register of release 1.0 keeps its name, and the new bits
are new registers.

Changed registers
~~~~~~~~~~~~~~~~~

``eco/eco1/registers.txt`` lists the 39 registers whose next state the patch changes. Twelve are new
(``solve_order[3:0]``, ``status_hold[23:20]`` and ``status[22:19]``). The other 27 are the status sender's
``status_request``, ``refresh_due``, ``status_due`` and ``status_hold[19:0]``, whose launch condition now compares
the order too, and ``reg_rdata[7:4]``, whose read value now holds the order. The sign-off's equivalence check
compares the final netlist with the resynthesized one register by register, so a register missing from the list
fails there.

Estimate
~~~~~~~~

The cones were counted with ``eco/cones.py`` on the resynthesized netlist before the ECO stage ran. The goals of
the ECO's sign-off configuration allow twice the estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - basis
     - goal
   * - cells added
     - 216
     - 204 gates in the union of the 39 fan-in cones, and 12 scan flops
     - at most 432
   * - cells removed
     - about 100
     - the old cones of the 27 changed registers, less the gates that other logic still reads
     - none
   * - nets rerouted
     - about 400
     - 216 new nets, about 80 cone inputs that gain a pin, up to 12 clock leaves, 12 scan enable nets and 12
       chain nets, and about 70 nets that lose a pin
     - at most 800
   * - cells moved
     - 0
     - every cell of release 1.0 is locked while the new cells are placed
     - 0

Method
~~~~~~

The ECO runs as stages on release 1.0's ``6_final.odb``, each writing its own database in ``build/fde_eco1``.

1. The patched RTL is synthesized by release 1.0's synthesis rule and settings, which keep the register names.
2. ``eco/cones.py`` reads the new netlist and writes the union of the changed registers' fan-in cones, traced
   from each D pin back to registers, input ports and macros.
3. ``eco/functional.tcl`` checks that both netlists hold the same registers apart from the listed new ones, removes
   the fill, creates the new registers as scan flops of their drive and flavor, and copies the cones' gates under
   new names (``eco1_cell_*``, ``eco1_net_*``). A cone input is taken from the register of the same name, or from a
   port behind its input buffer. The changed registers' D pins move to the new cones, and gates whose outputs are
   left without a load are swept until none is left.
4. Each new register is clocked from the leaf net of the nearest register of the same clock and clock gate, and is
   stitched into that register's scan chain just ahead of it. A synchronizer's second stage is never chosen, so its
   first stage still feeds it alone.
5. The new cells are placed in free sites near their nets, with every other cell locked, and the stage fails if
   any cell of release 1.0 moved. The wires of every net that gained or lost a pin are removed.
6. ``eco/route.tcl`` routes only the nets without wires, with every other wire held (the touched-net route of
   release 1.0's ECO).
7. ``eco/repair.tcl`` works on that route's extraction. A cone input whose net passes the slew guard of 304 ps
   gets a buffer beside its driver for the copied cones' loads, so that its old loads see the net as it was.
   ``repair_design`` then sizes and buffers the copied cones' own nets, with every other cell and net held by
   dont-touch. A new register that made its chain longer than 700 flops moves to the nearest register of the
   same clock and gate in a chain with room. The new and resized cells are legalized with every other cell
   locked, and the nets whose pins changed are routed again alone.
8. Release 1.0's stages then follow in the ECO's build folder: extraction, the flavor round on the ECO's own
   extraction, fill, the hand-off database, GDS and the views.

``signoff/fde_eco1.toml`` signs the result off under the same locked limits. Its ``[frozen]`` table starts from
release 1.0's database and keeps ports, pins, pin order, outline, placement and clock tree. The cells that the
stage adds and removes are excepted by name, from the list that ``eco/functional.tcl`` writes beside its database,
since the removed cells' names come from release 1.0's synthesis. ``eco/frozen_except.py`` writes that list from the stages' records as
``build/fde_eco1/frozen_except.toml``, and the configuration includes it.

Results
~~~~~~~

Trial 15 built release 1.1 from release 1.0's database and passed the whole sign-off run of ``fde_eco1``. The
stages added 223 cells, removed 81, resized 2 of the added ones and moved no cell of release 1.0, and routed 463
nets again. Setup, hold, slew, skew and IR drop are within 1.2 ps and 0.01% of release 1.0's. The run record
*Trial 15* gives the tool lines, the faults of the first pass and the figures against release 1.0.

Trial 16 ran ``make signoff`` from a clean checkout with an empty build folder. Its synthesis of release 1.0 gave
another netlist, so the ECO ran on another database: it added 218 cells, removed 80, resized 8 and moved none, and
routed 455 nets again, within the same goals. Both whole sign-off runs and both release runs passed, and so did
every own check of both releases, the four-state check on each release's netlist included. The ECO's stages took
2 h 29 min, most of it in the two touched-net routes. The run record *Trial 16* gives the tool lines and the
figures of both releases against trials 14 and 15.
