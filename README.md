# Jeromite-FDE

Jeromite-FDE is the frequency-domain decision-feedback equalizer of one
polarization of a 60 GHz backhaul modem. It multiplies each received frequency
bin by a feedforward coefficient for the FFT/IFFT engine, takes the equalized
time samples back in bit-reversed order, subtracts an eight-tap feedback over
past pi/2-BPSK or pi/2-QPSK decisions and sends 8-bit LLRs to the LDPC decoder.
A solver turns each channel estimate into a new coefficient set by a Levinson
recursion. The block `fde` is hardened flat in ASAP7 at 1.125 GHz with eight
SRAM macros.

![release 1.2 (trial 17), registers coloured by unit, spare groups outlined](runs/trial-17-units.png)

The hand-off block of release 1.2 (trial 17, 326.6 x 86.4 um), from `build/fde/6_final_units.png`. Registers are
coloured by unit (solver blue, feedback filter red, feedforward path green, sample buffer yellow, coefficient banks
violet, register port cyan), other cells are grey and the eight SRAMs are the dark rectangles. Spare gate groups are
outlined in magenta and spare flops are magenta dots.

## Releases

| release | commit that rebuilds it | what changed | how it was signed off | run record |
|---|---|---|---|---|
| 1.0 | 03abcc1 (`make final views`) | first hand-off | `SIGNOFF PASS fde: 28 passed` from a clean checkout, release run 29 passed | *Trials 13 and 14*, *Trial 16* |
| 1.1 | 03abcc1 (`make eco`) | `STATUS[7:4]` reads `solve_order`, made as a functional ECO on release 1.0's database | `SIGNOFF PASS fde_eco1: 29 passed` with a `[frozen]` table on release 1.0, release run 30 passed | *Trial 15*, *Trial 16* |
| 1.2 | b58230c (`make signoff`); 048d952 and d16f9ed build the same files (trials 18 and 21) | release 1.1's function rebuilt from synthesis as a new base, with 1,111 spare gates and 201 spare scan flops, and a build that repeats in any checkout | one `make signoff` of 048d952 in a fresh clone, start to end: `SIGNOFF PASS fde: 28 passed` with the lock compared and every own check; release run `SIGNOFF PASS fde: 29 passed`; rehearsal's metal-only sign-off passed on the same build | *Trial 17*, *Trial 18* |
| 1.3 | d16f9ed (`make signoff`, which builds release 1.2 and then release 1.3's metal-only stage on it) | `STATUS[3]` `decoder_stalled` and `CONTROL[2]` `stall_clear`, made in metal alone on release 1.2's spare cells (`make eco2`) | one `make signoff` of d16f9ed in a fresh clone, start to end: `SIGNOFF PASS fde_eco2: 29 passed` with the lock compared, a `[frozen]` table on release 1.2's hand-off database and every own check; release run `SIGNOFF PASS fde_eco2: 30 passed`, and release 1.2's `SIGNOFF PASS fde: 29 passed`, on the same build | *Trial 21* |
| 1.4 | 6dde846 (`make signoff`, which builds releases 1.2 and 1.3 and then release 1.4's metal-only stage on release 1.3); 6ceea04 builds the same files (trial 22) | the register reset raises the status acknowledge until its synchronizer has settled, so `STATUS` never shows a status from before a register reset; made in metal alone on release 1.3's database (`make eco3`) | one `make signoff` of 6dde846 in a fresh clone, start to end, which rebuilt releases 1.2 and 1.3 with their digests: `SIGNOFF PASS fde_eco3: 29 passed` with the lock compared and a `[frozen]` table on release 1.3, and every own check; release run `SIGNOFF PASS fde_eco3: 30 passed` with `record` compared, in trials 22 and 23 | *Trial 22*, *Trial 23* |

Releases 1.0 and 1.1 were built by a synthesis that did not repeat across checkouts, so their commit rebuilds one
of several netlists of the same function and not their exact databases. From release 1.2 the synthesized netlist is
made canonical and the GDS carries no time stamps, so a commit builds the same databases in any checkout path at a
fixed thread count (*Repeatability* below). Release 1.2's notes, with the digests of its hand-off DEF and GDS, are
the chapter *Releases* in `doc/`.

## Release 1.2: targets and results

Figures of the sign-off run and own checks of trial 18: one `make signoff` of commit 048d952, from start to end in
a fresh clone with no build folder (run record *Trial 18*). Every figure equals trial 17's, whose hand-off files
have the same digests.

The SRAMs have a typical-only Liberty model and an abstract layout, so the IR drop and the power behind it are
estimates, and so is the timing of every path through an SRAM, which carries a 10% derate at every corner (*Power*
and *Hand-off views* in the integration notes).

| target | specification | measured | run |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 889 ps, setup uncertainty 27 ps, 5% OCV | WNS +15.2 ps at SS (`u_feedback.partial_tap_2[25]` to `u_feedback.lag_3_select_b_inverted_q[0]`); +190.7 ps at TT, +255.1 ps at FF | trial 18 sign-off |
| hold | 8 ps uncertainty, at SS, TT and FF | +12.6 ps at SS, +9.9 at TT, +8.0 at FF, in both modes | trial 18 sign-off |
| modes | `func`, and `shift` at 100 MHz | both timed at SS, TT and FF; sdc, constrained and exceptions pass; `shift` setup +844.3 ps at SS | trial 18 sign-off |
| port registers | within 44 ps of the mean clock arrival | sign-off's port skew 9.9 ps; own check worst -8.5 ps at FF, +9.9 at SS, -8.2 at TT | trial 18 sign-off and checks |
| clock tree | clock slew within sign-off's limit; `clk` registers within 35 ps at SS | 43.5 ps of slew at TT against 60, `clock_skew` 31.6 ps; own check 23.9 ps at SS | trial 18 sign-off and checks |
| slew, capacitance | Liberty and SDC limits, at every corner | worst slew 298.2 ps at SS, 245.6 at TT, 250.6 at FF against 320 | trial 18 sign-off |
| feedforward latency | at most 7 cycles | 6 cycles | trial 18 sign-off (bench) |
| line rate, `dec_ready` low on 15% of cycles | at least 1,760 Msymbol/s, no lost or repeated symbol | 2,166.9 (seed 1, 15.4% low) and 2,183.0 Msymbol/s (seed 2), 45,248 symbols in and out, on the RTL; gatesim passes on both netlists | trial 18 sign-off |
| solve time | at most 18,000 cycles | 10,453 cycles at one lane | trial 18 sign-off (bench) |
| size | about 68,000 placed cells, ceiling 140,000 | 68,616 synthesized; 75,017 placed, of them 1,350 spare gates, tie cells and flops | trial 18 sign-off |
| spare gates | about 1 to 2% of the placed cells, within about 20 um of every point | 1,111 (1.52%) in 35 groups; every logic cell within 19.1 um of a group, but 29.3 um in the pin channels | trial 17 and 18 spare stage |
| spare flops | in the chains, on `clk`, behind the stall gates and on `clk_reg` | 201: 157 on `clk`, 12 behind each of the three stall gates, 8 on `clk_reg`; 16 chains of 675 flops | trial 17 and 18 spare stage and stitcher |
| outline, starting utilization | die at most 28,218 um2, 52% | 28,218 um2; 52.1% at the floorplan, 54.5% routed without spares and 55.2% with them | trial 18 sign-off and checks |
| SLVT share | at most 35% of cells | 8.9% (6,666 of 75,017) | trial 18 checks |
| static IR drop | 3% per rail | estimate: 2.85% (19.9 mV) on VDD, 1.99% (13.9 mV) on VSS at an estimated 80.1 mW | trial 18 sign-off |
| routing, DRC, LVS | no overflow, no marker beyond a stock block's | routing, drc and lvs pass; 582,905 um of wire, 782,453 vias | trial 18 sign-off |
| equivalence, bench on netlists | pass | equiv, rtl and gatesim pass | trial 18 sign-off |
| scan | 16 chains, shift at 100 MHz | 16 chains of 675 flops, all 10,800 (201 spares) flush on the final netlist | trial 18 checks |
| stall net | fanout, depth and slack from the routed database | `dec_ready_q`: fanout 2, depth 0, 49 endpoints, +228.5 ps setup at SS, +14.1 ps hold at FF; `prod_ready_q`: 5, 0, 29, +351.7 ps, +21.1 ps | trial 18 checks |
| coverage, mutants | 90%; 26 of 30, and 14 of 20 in control logic | lines 98.5%, branches 97.1%; 45 of 50 (28 of 30, 17 of 20) | trial 18 sign-off |
| repeatable build | the same databases in any checkout path | identical digests in three clones at every stage to the hand-off, but the tree stage's `4_1_cts.odb` (the orientation of two to four hold buffers, set back by the next stage) | trials 17 and 18 |

## Release 1.4: status

Release 1.4 corrects the status read back after a register reset. Up to release 1.3, a status transfer that was in
progress when `rst_reg_n` fell stayed open, and the register side took it once the reset ended, so `STATUS` could
show a solve still running, or an old count, long after the current status had changed (finding R20 of the design
review). The register reset now raises the status acknowledge and holds it until the request synchronizer has
sampled the compute side twice, so the open transfer is dropped and `STATUS` reads 0 until the current status
arrives (*Resets* in the interface chapter). The change is made in metal alone on release 1.3's hand-off database:
release 1.3's AND2 before the acknowledge is rewired and two spare gates of group 5 are joined to it. `rtl/`, `tb/`,
`model/` and `tests/` stay release 1.2's; the patches of `eco/eco2` and then `eco/eco3` are applied to copies, and
`make eco3` runs the stage after checking release 1.3's digests. The figures are trial 22's (run record *Trial 22*);
trial 23 rebuilt the same files in one `make signoff` of commit 6dde846 in a fresh clone and repeated every figure
(run record *Trial 23*). On trial 22's build, trial 24 ran the sign-off runs and own checks of releases 1.2 and 1.3
(`make signoff-earlier`) and then their release runs: `SIGNOFF PASS fde: 29 passed` and `SIGNOFF PASS fde_eco2: 30 passed` with the
lock compared, the recorded figures and every own check (run record *Trial 24*).

![release 1.4, the change's wires red and its two spare cells yellow](runs/trial-22-eco.png)

Release 1.4's hand-off block from `build/fde_eco3/6_final_eco.png`: the change's wires red and its two spare cells
yellow, by the register port at the west end.

| target | specification | measured | run |
|---|---|---|---|
| metal alone | no cell added, moved or resized; base layers, placement, clock tree, ports, pins, pin order and outline kept | `frozen` 7 of 7; cells added, moved, removed, resized 0; mask layers that differ M1 to M6 and V1 to V5 (M1 by via cells alone) | trial 22 sign-off, `6_final_masks.txt` |
| nets rerouted | the stage's count before routing | 7 of 7; routed in 2 attempts, 183 s, none released, 74,258 held nets unchanged | trial 22 stage and sign-off |
| equivalence | final netlist against the patched RTL's synthesis | equiv, rtl, structure and crossings pass | trial 22 sign-off |
| changed path | 15 ps setup at SS, hold at FF, slew 5% under the limit | acknowledge D +4,441.1 ps setup at SS, +37.2 ps hold at FF; worst slew 88.4 of 320 ps | trial 22 stage, `6_2_margins.txt` |
| whole block | as release 1.2 | setup +15.2 / +158.6 / +224.1 ps at SS / TT / FF, hold +12.6 / +10.1 / +8.0 ps; IR drop 2.85% at 80.1 mW, both estimates; drc, lvs, routing pass | trial 22 sign-off |
| bench, coverage, mutants | as release 1.2, with the two new tests | bench and gatesim pass; lines 98.5%, branches 97.1%; mutants 28 of 30 and 17 of 20 | trial 22 sign-off |
| new tests | fail on release 1.3 | both reset tests fail on release 1.3's RTL; the crossing's unit bench passes six seeds (two with `clk` stopped) and fails on release 1.3's receiver and on one without the settle wait | trial 22, `make eco3-bench-bad crossing-unit crossing-unit-bad` |
| own checks | scan flush, four-state check, stall nets, clock tree, SLVT, utilization | all pass: margins, and their bad case fails; 16 chains of 675 flush; clock tree 23.8 ps at SS; stall nets +227.3 ps at SS, +14.3 ps hold at FF; SLVT 8.9%; utilization 54.5%; Liberty arcs at SS and FF; four-state check on the patched RTL and on the netlist, 318 unknown samples proved | trial 22 `make check-eco3` |

## Release 1.3: status

Release 1.3 adds a sticky flag of decoder stalls to release 1.2 in the metal layers alone: `STATUS[3]`
`decoder_stalled` is set by a `clk` cycle with `dec_valid` high and `dec_ready` low at the pins, and a `CONTROL` write
with bit 2 at 1 clears it (*Decoder stall flag* in the interface chapter). `rtl/`, `tb/`, `model/` and `tests/` stay
release 1.2's; the RTL, model and testbench changes are patches in `eco/eco2/`, and `make eco2` runs the metal-only
stage on release 1.2's hand-off database after checking its digests. Trial 21 ran `make signoff` of commit d16f9ed
from start to end in a fresh clone with no build folder: it rebuilt release 1.2 with its released digests, ran release
1.3's stage on it, both sign-off runs with the lock compared and the own checks of both releases, and then `make
release`. The figures are trial 21's (run record *Trial 21*).

![release 1.3, the change's wires red and its 30 spare cells yellow](runs/trial-20-eco.png)

Release 1.3's hand-off block from `build/fde_eco2/6_final_eco.png` (trial 21's file is byte-identical to trial 20's,
committed): other wires light grey, the eight SRAMs framed in blue, the change's wires red and its 30 spare cells as
yellow squares. The set term starts beside the decoder port at the east and runs west through seven spare inverters
to the flag by the register port.

| target | specification | measured | run |
|---|---|---|---|
| metal alone | no cell added, moved or resized; base layers, placement, clock tree, ports, pins, pin order and outline kept | `frozen` 7 of 7; cells added, moved, removed, resized 0; mask layers that differ M1 to M7 and V1 to V6 (M1 by via cells alone), none below | trial 21 sign-off, `6_final_masks.txt` |
| spares | allocation by kind and group before routing | 5 spare flops (3 `clk_reg`, 2 `clk`) and 25 spare gates; 15 outside the register port's area, named with their distance | trial 21 stage |
| nets rerouted | the stage's count before routing | 62 (57 touched nets and the old names of 5 renamed spare nets), `nets_rerouted` 62 of 62; the 57 nets routed in 3 attempts, 1,761 s, none released, 74,206 held nets unchanged | trial 21 stage and sign-off |
| equivalence | final netlist against the patched RTL's synthesis | equiv, rtl, structure and crossings pass | trial 21 sign-off |
| new paths | 15 ps setup at SS, hold at FF, slew and capacitance 5% under the limits | set term +46.4 ps at SS, register paths +156.2 ps and more; hold +20.8 ps and more at FF; worst slew 257.7 of 320 ps, capacitance 21.0 of 46.1 fF | trial 21 stage, `6_2_margins.txt` |
| whole block | as release 1.2 | setup +15.2 / +158.3 / +224.0 ps at SS / TT / FF, hold +12.6 / +10.1 / +8.0 ps; IR drop 2.85% at 80.1 mW, both estimates; drc, lvs, routing pass | trial 21 sign-off |
| bench, coverage, mutants | as release 1.2, with the eight new tests | bench and gatesim pass; lines 98.5%, branches 97.1%; mutants 28 of 30 and 17 of 20 | trial 21 sign-off |
| own checks | scan flush, four-state check, stall nets, clock tree, SLVT, utilization | all pass: margins, and their bad case fails; 16 chains of 675 flush with the five spares in use; clock tree 23.8 ps at SS; stall nets +227.3 ps at SS, +14.3 ps hold at FF; SLVT 8.9%; utilization 54.5%; Liberty arcs at SS and FF; four-state check on the patched RTL and on the netlist, 318 unknown samples proved | trial 21 `make check-eco2` |

## Open items

- The stall flag's clear by a register reset assumes that `clk` runs through that reset (*Resets* in the interface
  chapter); the status read back does not, and the crossing's unit bench shows it with `clk` stopped.
- Release 1.4's bench checks a read after a register reset against the statuses of the last 16 `clk_reg` cycles,
  so a stale status younger than that would pass it; the crossing's unit bench checks the capture time of every
  status taken instead.
- Trial 20's runs on the earlier machine (release 1.3's sign-off with the lock compared, its own checks and a fresh
  clone's make) were cut off when that machine was shut down, and their folders went with it; trial 21 ran the whole
  make again on a new machine (run records *Trial 20* and *Trial 21*).
- Stage times follow the machine: trial 19's machine took about twice trial 18's time (detailed route 5,769 s against
  2,575 s), and trial 21's took 2,469 s.
- The metal-only rehearsal on release 1.2 is signed off (`SIGNOFF PASS fde_rehearsal: 29 passed` on its run with
  `--record`, after a first run that failed only `record` for want of a recorded row). It replaced five buffers (two in the
  solver, two in the filter, one at the register port) by pairs of spare inverters and routed the 20 touched nets
  in 1,204 s with every other wire held and none released; the `[frozen]` table that keeps the base layers
  passed with 0 changes. Each pair cost 14 to 44 ps of setup and up to 32 ps of slew (run record *Trial 17*).
- `make signoff` of one commit ran from start to end in a fresh clone three times. Trial 18 (commit 048d952, release
  1.2 alone): 2 h 55 min at a peak of 26.4 GB, with four probe runs of the tree stage beside its detailed route and
  ECO stage. Trial 19 (commit fb6fcd4, release 1.2 alone): 5 h 52 min on a slower machine. Trial 21 (commit d16f9ed, both releases, 15 cores, eight threads): 3 h 42 min at a peak of 26.0 GB, of
  which detailed route 2,469 s, release 1.2's ECO stage 2,736 s, release 1.3's stage 1,861 s, the two sign-off runs
  about 15 minutes each and the own checks of both releases 26 minutes. CI's command took 669 s on the same
  machine, beside the make's first stages.
- The touched-net route still takes about ten minutes an attempt where the touched nets span the die, since the
  router's pin access and first passes cover it (2,470 s in the release's ECO, 1,204 s in the rehearsal); release
  1.4's seven nets by the register port took 183 s in two attempts. Cropping the scratch design to
  windows around the touched nets gained 16% in development (509 s against 604 s, byte-identical DEF), and
  cutting the die to a window crashed the global router, so the crop was not landed.
- Repeatability: `4_1_cts.odb` is not the same in every checkout. Seven runs of the tree stage from the same
  placed database gave three databases, each repeated in its own folder, and differ only in the orientation of two
  to four hold buffers. Three orientations of the pair `hold7458`/`hold8536` give the same wire length, and the
  mirroring pass's choice among them follows the state that it starts from; what in a folder changes that state was
  not found (neither the path's length nor the environment's size). The next stage legalizes every cell and sets
  them equal again, and every later stage is identical (run record *Trial 18*).
- The legalization of the shift-mode hold stage sets every cell to its row's orientation, so the 1.3% of wire
  length that the mirroring passes of placement and the tree stage gain is lost, and the routed block has no
  mirrored cell (probe counts in *Trial 18*). A mirroring pass after the last legalization changes the base, so it
  waits for the next one.
- Logic cells in the pin channels between macro pairs are up to 29.3 um from a spare group, since no group stands in
  a channel.
- Releases 1.0 and 1.1 cannot be rebuilt exactly, since their synthesis did not repeat.
- The orders 1 to 7 of `solve_order` are shown only at unit level (`make levinson-unit`), since the noise-variance
  floor keeps them from the ports.
- The four-state proof on a netlist trusts every value that the plain run shows as known; the SRAM models are
  covered only by a check of the writes that they skipped.
- Five of the 50 mutants survive, and none changes what the specification fixes at the ports (*Verification* in the
  specification).

## Repeatability

Synthesis did not repeat across checkouts up to release 1.1: Yosys writes the checkout's path into source
attributes, and the buffers that it puts between the tie cells and kept wires or scan outputs come out in an order
that follows heap addresses. `flow/synth_canonical.py` removes the attributes and sorts those 24 buffers by the net
that each drives before placement reads the netlist. Syntheses in checkouts of four path lengths then gave one
netlist. The GDS writer's time stamps are set to zero (`flow/gds_canonical.py`), and the SPEF's date line is the
only line left out when builds are compared (`make stage-digests`).

Trial 17 built two fresh clones in paths of 30 and 103 characters at eight threads, and trial 18 a third, in
31 characters, from one make of a later commit with the same stage inputs. Every stage's output, from the
synthesized netlist to the hand-off database, DEF, netlist, GDS and SPEF, has the same digest in all three, except
the clock tree stage's `4_1_cts.odb`, where hold buffers are flipped differently (trial 18 equals one clone of
trial 17); the next stage makes them equal again (run records *Trial 17* and *Trial 18*, and *Open items*). The hand-off DEF and GDS digests are in the release
notes and in `eco/release_1_2.sha256`, which the metal-only stages check first.

## Hand-off views

`make views` builds every view from the hand-off database `build/fde/6_final.odb`. None is committed.

| view | command | path |
|---|---|---|
| GDS | `make final` | `build/fde/6_final.gds` |
| abstract LEF | `make views` (SS session) | `build/fde/6_final.lef` |
| netlist | `make final` | `build/fde/6_final.v` |
| SPEF | `make final` | `build/fde/6_final.spef` |
| SDC, `func` and `shift`, budgets resolved against the routed tree | `make views` | `build/fde/6_final_func.sdc`, `build/fde/6_final_shift.sdc` |
| Liberty timing model at SS and at FF, one corner a session, inputs driven with zero resistance | `make views` | `build/fde/6_final_SS.lib`, `build/fde/6_final_FF.lib` |
| spare list: instance, cell, kind, group, clock, centre and area of every spare | `make views` | `build/fde/6_final_spares.csv` |
| static IR drop per rail | `make signoff` (the sign-off run's `ir` check) | `build/signoff/fde/ir/` |
| release run's report | `make release`, after `make signoff` | `build/signoff/fde_release/report.json` |
| layout picture, registers coloured by unit, spare groups outlined | `make views` | `build/fde/6_final_units.png` |
| comparison of the Liberty models with the block's own timing | `make check-liberty-arcs` | `build/fde/checks/liberty_arcs/` |

## Building and testing

The project needs the machine's tools: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python
module and the `signoff` command, which is the project's sign-off. None of them
is installed by the project.

    make test       # the CI test: bench, coverage and mutants beside the flow through global placement, release
                    # 1.4's lock, design and bench, release 1.3's model cycle tables,
                    # signoff --early on the placed database, the floorplan check and its bad cases, the
                    # recursion's unit bench of every order, the four-state check on the RTL and its bad cases and
                    # on release 1.4's RTL, release 1.4's reset tests on release 1.3's RTL (they must fail), and
                    # the crossing's unit bench with its bad cases
    make place      # synthesis through detailed placement, spares included, in build/fde
    make cts        # the clock tree, with hold repaired in both modes
    make route      # global and detailed routing
    make final      # ECO on the routed database, a flavor round on its own extraction, fill, the hand-off
                    # database, SPEF and GDS (ECO=0 skips both)
    make views      # Liberty models at SS and FF, the abstract LEF, the SDC of both modes and the spare list
    make signoff    # all of the above, release 1.3's stage and release 1.4's on it, release 1.4's sign-off run
                    # (recorded), then its own checks (make check-eco3)
    make release    # release 1.4's release run on that build: every bar, nothing open
    make signoff-earlier       # the sign-off runs and own checks of releases 1.2 and 1.3 on the same build
    make stage-digests         # digests of every stage's output, to compare two builds
    make rehearsal             # the metal-only rehearsal on the hand-off database, in build/fde_rehearsal
    make signoff-rehearsal     # the rehearsal's own sign-off, with its [frozen] table on the release
    make eco2-src              # release 1.3's patches applied to copies of the sources, in build/fde_eco2/src
    make eco2-model            # the stall flag's rule in the patched model, against its cycle tables
    make eco2                  # release 1.3's metal-only stage on the hand-off database, its route and views
    make check-eco2            # release 1.3's own checks, the new paths' margins and that check's bad case
    make eco3-src              # release 1.3's and then release 1.4's patches applied to copies, in build/fde_eco3/src
    make eco3                  # release 1.4's metal-only stage on release 1.3's hand-off database, its route and views
    make check-eco3            # release 1.4's own checks, the changed path's margins and that check's bad case
    make eco3-bench-bad        # release 1.4's reset tests must fail on release 1.3's RTL
    make crossing-unit         # the crossing's unit bench on release 1.4's RTL, random resets of both domains
    make crossing-unit-bad     # that bench must fail on release 1.3's receiver and on one without the settle wait
    make levinson-unit         # the recursion's unit bench, every order 0 to 8
    make levinson-unit-bad     # that bench must fail on two bad copies of the recursion
    make check-xprop           # the four-state check on the RTL
    make check-xprop-bad       # it must fail on two bad copies of the RTL
    make check-xprop-netlist NETLIST=...       # the four-state check on a gate-level netlist, with its proof
    make check-xprop-netlist-bad NETLIST=...   # it must fail on bad copies of the netlist
    make check-routed          # the own checks on the hand-off database
    make check-release         # check-routed and the four-state check on the RTL and the hand-off netlist
    make check-chains-bad      # the floorplan check must fail on chains that mix clocks against the rule
    make stall-report          # the stall net's page in doc/
    make unit-sizes            # cells of each unit, from a hierarchical synthesis
    make check-clock-tree-bad  # the clock tree check must fail on a late port register and its spread
    make check-liberty-arcs    # the Liberty models at SS and FF against the block's own port timing
    make check-liberty-arcs-bad  # the Liberty check must fail on a model with one arc 50 ps late

Each stage runs again only when the content of its inputs changes, so a fresh checkout with an existing `build/`
redoes nothing that is current. Own checks for targets that `signoff` does not measure are in `checks/` (reset X
check with its proof, scan flush, SLVT share, stall net, utilization, clock tree and port-register arrival, clock
share of the worst paths, Liberty model arcs) and the spare list in `flow/`; each prints one `CHECK` line.
