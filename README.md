# Jeromite-FDE

Jeromite-FDE is the frequency-domain decision-feedback equalizer of one
polarization of a 60 GHz backhaul modem. It multiplies each received frequency
bin by a feedforward coefficient for the FFT/IFFT engine, takes the equalized
time samples back in bit-reversed order, subtracts an eight-tap feedback over
past pi/2-BPSK or pi/2-QPSK decisions and sends 8-bit LLRs to the LDPC decoder.
A solver turns each channel estimate into a new coefficient set by a Levinson
recursion. The block `fde` is hardened flat in ASAP7 at 1.125 GHz with eight
SRAM macros.

![release 1.0 (trial 14), registers coloured by unit](runs/trial-14-units.png)

The hand-off block of release 1.0 (trial 14, 326.6 x 86.4 um), from `build/fde/6_final_units.png`. Registers are
coloured by unit (solver blue, feedback filter red, feedforward path green, sample buffer yellow, coefficient banks
violet, register port cyan), other cells are grey and the eight SRAMs are the dark rectangles.

**Release 1.0 is signed off from a clean checkout (trial 14).** `make signoff` ran at eight threads in a fresh
clone of commit 2568c26 with an empty build folder, took in commit 0f4cccc before the ECO stage, and ended with
`SIGNOFF PASS fde: 28 passed`. The release run on the same build (`make release`, which is `signoff run
signoff/fde.toml --release`) ended with `SIGNOFF PASS fde: 29 passed`, and every own check in `make check-routed`
passed. The commits after 0f4cccc change no stage input. The figures below are that run's (run record *Trials 13
and 14*). An earlier clean run of 158b99e on another machine had failed on 31 pins over the slew limit at FF, so
the release that trial 12 had signed off was not what every clean checkout built. The cause and the fix are in the
same record.

## Release 1.1

Release 1.1 adds `solve_order`, the order that the last solve's Levinson recursion reached, to `STATUS[7:4]`
(*Jeromite-FDE interface*, *Register port*). It is made as a functional ECO on release 1.0's hand-off database,
and release 1.0's RTL, testbench, model and flow stages stay as released: the changes are patches in `eco/eco1`,
and the ECO's stages are scripts in `eco/` (*Release 1.1* in the documents). `make eco` builds it in
`build/fde_eco1`, and `signoff/fde_eco1.toml` signs it off under the same locked limits with a `[frozen]` table
on release 1.0's database.

![release 1.1 (trial 15), ECO cells in red, removed cells framed in blue](runs/trial-15-eco.png)

**Both releases pass from a clean checkout (trial 16).** `make signoff` of commit 3f0918e, in a fresh clone with an
empty build folder, built release 1.0 and then release 1.1 as the ECO on that new database. `make signoff` of
commit e2e5823, which changes no stage input, then ran on that build, found every stage current but the copy of the patched sources, and ended with
`SIGNOFF PASS fde: 28 passed` and `SIGNOFF PASS fde_eco1: 29 passed`. Every own check of both releases passed (`make check-releases`: clock tree, stall nets, scan flush, SLVT share, utilization, Liberty models, and the four-state check on each release's RTL and netlist). The release runs on the same
build ended with `SIGNOFF PASS fde: 29 passed` and `SIGNOFF PASS fde_eco1: 30 passed` (run record *Trial 16*).
Synthesis gave another netlist than trial 14's, so trial 16's figures differ a little from trials 14 and 15
(table below).

**Release 1.1 passes the whole sign-off run on trial 15 (commit af5a763), from trial 14's database.**
`signoff run signoff/fde_eco1.toml --record` ended with `SIGNOFF PASS fde_eco1: 29 passed`, frozen and goals
included: 223 cells added, 81 removed, 2 resized, none moved, and 463 nets rerouted, against goals of at most 432
cells added and 800 nets rerouted, twice the ECO's estimate in the documents. The release run on the same build (`make release-eco1`) ended with `SIGNOFF PASS fde_eco1: 30 passed`. The own checks on its hand-off
database pass. The four-state check on the gate-level netlists of both releases, which had failed in trial 15,
passes since its netlist mode judges runs from four initial flop states and checks `scan_out` in shift mode only
(run record *Four-state check on the hand-off netlists*). Trial 15 started from a copy of trial 14's build folder
(run record *Trial 15*).

| figure | release 1.0 (trial 14, 0f4cccc) | release 1.1 (trial 15, af5a763) | release 1.0 (trial 16, clean) | release 1.1 (trial 16, clean) |
|---|---|---|---|---|
| setup slack at SS, TT, FF | +15.9, +182.6, +260.3 ps | +15.8, +181.4, +261.1 ps | +17.4, +189.8, +264.5 ps | +17.4, +189.5, +264.4 ps |
| hold slack at SS, TT, FF | +8.0, +9.2, +8.0 ps | +8.0, +9.2, +8.0 ps | +11.4, +11.8, +8.0 ps | +11.4, +11.8, +8.0 ps |
| worst slew at SS, TT, FF (limit 320) | 302.6, 290.0, 294.1 ps | 302.6, 290.1, 294.2 ps | 300.7, 296.4, 302.9 ps | 300.7, 296.4, 302.9 ps |
| clock skew, port skew | 30.0, 14.4 ps | 29.9, 14.3 ps | 33.6, 14.4 ps | 34.0, 14.6 ps |
| IR drop, power | 2.78%, 78.9 mW | 2.78%, 78.9 mW | 2.65%, 78.8 mW | 2.65%, 78.8 mW |
| cells synthesized, placed | 68,525, 72,792 | 68,616, 72,934 | 68,525, 72,625 | 68,616, 72,763 |
| cells added, removed, moved; nets rerouted (goals: 432, none moved, 800) | | 223, 81, 0; 463 | | 218, 80, 0; 455 |
| scan | 16 chains of 131 to 698, 10,587 flops | 16 chains of 135 to 700, 10,599 flops | 16 chains of 131 to 699, 10,587 flops | 16 chains of 135 to 700, 10,599 flops |
| coverage, mutants | 98.5%, 97.1%; 45 of 50 | 98.5%, 97.1%; 45 of 50 | 98.5%, 97.1%; 45 of 50 | 98.5%, 97.1%; 45 of 50 |

At the ports only the orders 0 and 8 can occur, because the noise-variance floor keeps the recursion from
stopping early, so the testbench shows those two. `make eco-unit` shows every order from 0 to 8, and both kinds
of stop, on the patched recursion at unit level (*Verification* in the specification).

## RTL freeze and size

The RTL is frozen as it stands at commit 1a9944e, the netlist of trials 3 and 4. From here on an RTL change needs
a reason from a report, a review or a failing test, given in its commit message and in its run record.

The outline is frozen with it: die 326.592 x 86.4 um (28,218 um2) around a 322.272 x 82.08 um core, at 52.0%
starting utilization. The floorplan check in CI holds it.

The first plan put the block at about 50,000 placed cells. With one solver lane, the fewest that the solver
allows, the frozen RTL synthesized to 68,297 cells and placed at about 68,000 (trials 3 and 4; 68,525 in trials 12 and 14, after
synthesis was made to keep the register names in trial 8), so the estimate is corrected to
that measured count rather than met by cutting or padding. The specification's cell budget gives each unit's
measured count beside its plan (solver 45,289 against 18,000, feedback filter 17,921 against 10,000, from
`make unit-sizes`). The locked cells ceiling is 140,000, twice the corrected estimate.

## Targets and results

Figures from the whole sign-off run of trial 14 (commit 0f4cccc, run record *Trials 13 and 14*) and its own checks
(`make check-routed`).

| target | specification | measured | run |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 889 ps, setup uncertainty 27 ps, 5% OCV | WNS +15.9 ps at SS (`u_feedback.soft_use[0]` to `u_feedback.u_llr_scale.carry_q[3][16]`); +182.6 ps at TT, +260.3 ps at FF | trial 14 sign-off |
| hold | 8 ps uncertainty, at SS, TT and FF; 6 ps more kept for flat timing at the chip | +8.0 ps at SS, +9.2 at TT, +8.0 at FF, in both modes | trial 14 sign-off |
| modes | `func`, and `shift` at 100 MHz | both timed at SS, TT and FF; sdc, constrained and exceptions pass; `shift` setup +645.2 ps at SS | trial 14 sign-off |
| port registers | within 44 ps of the mean clock arrival at every corner | worst +14.4 ps at FF, +10.9 at SS, +12.3 at TT (`checks/clock_tree.py` on the hand-off SPEF; sign-off's port skew 14.4 ps) | trial 14 |
| clock tree | clock slew within sign-off's limit; `clk` registers within 35 ps at SS (stage budget) | clocks passes (42.2 ps of slew at TT against 60, `clock_skew` 30.0 ps); the clock tree check passes with 26.8 ps at SS (26.4 at TT, 30.0 at FF) | trial 14 sign-off and checks |
| slew, capacitance and fanout | Liberty and SDC limits, at every corner | electrical passes; worst slew 302.6 ps at SS, 290.0 at TT and 294.1 at FF against 320 (`_116893_/A`) | trial 14 sign-off |
| feedforward latency | at most 7 cycles | 6 cycles | trial 14 sign-off (bench) |
| line rate, `dec_ready` low on 15% of cycles | at least 1,760 Msymbol/s, no lost or repeated symbol | 2,166.0 (seed 1, 15.5% low) and 2,183.4 (seed 2, 14.6% low) Msymbol/s; 44,352 and 43,904 symbols in and out, on the RTL (bench); the same two runs pass on the synthesized and the final netlist (gatesim), for which sign-off lists no rate | trial 14 sign-off |
| solve time | at most 18,000 cycles | 10,453 cycles at one lane | trial 14 sign-off (bench) |
| size | about 68,000 placed cells (corrected from 50,000), ceiling 140,000 | 68,525 synthesized, 72,792 placed and routed before fill | trial 14 sign-off |
| outline | die at most 28,218 um2 | 28,218 um2 (goal passes) | trial 14 sign-off |
| starting utilization | 52% | 52.1% (54.1% routed) | trial 14 |
| SLVT share | at most 35% of cells | 8.1% (5,899 of 72,792) | trial 14 |
| static IR drop | 3% per rail | 2.78% (19.5 mV) on VDD, 1.97% (13.8 mV) on VSS at 78.9 mW, a total that holds the SRAMs' 19 mW on top of their Liberty power (*Power* in the integration notes) | trial 14 sign-off |
| routing, DRC, LVS | no overflow, no marker beyond a stock block's | routing, drc and lvs pass; 573,208 um of wire | trial 14 sign-off |
| equivalence, bench on netlists | pass | equiv, rtl and gatesim pass | trial 14 sign-off |
| scan | 16 chains, shift at 100 MHz | 16 chains of 131 to 698 flops, all 10,587 flush on the final netlist | trial 14 |
| stall net | fanout, depth and slack from the routed database | `dec_ready_q`: fanout 2, depth 0, 49 endpoints, +299.0 ps setup at SS, +13.1 ps hold at FF; `prod_ready_q`: 5, 0, 29, +295.7 ps, +27.1 ps (*Stall net* in doc/) | trial 14 |
| Liberty models | port arcs as the block's own timing | 1,240 arcs at SS and at FF agree within 0.001 ps (setup, hold) and 0.41 ps (clock to output); the reset inputs' `set_max_delay` has no Liberty form and is left to the top (*Timing at the boundary* in the integration notes) | trial 14 (`make check-liberty-arcs`) |
| coverage, mutants | 90%; 26 of 30 mutants, and 14 of 20 more in control logic | lines 98.5%, branches 97.1%; 45 of 50 mutants caught (28 of 30, and 17 of 20 in control logic); the five survivors (two of the 30 and three of the 20) change no behaviour that the specification fixes at the ports (*Verification* in the specification) | trial 14 sign-off |

The run records in `runs/` give the tool lines behind each figure, and
`runs/signoff.csv` holds the figures of the recorded run.

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the
bit-exact reference model (`model/`), the RTL of every unit (frozen), the
self-checking testbench with its twelve runs, coverage and mutants, the
constraints of both modes, and the flow from synthesis to the GDS and the
hand-off views, with the ECO and the flavor round after it. Trial 14's whole
sign-off run and the release run pass every check that applies, from a fresh
clone and an empty build folder. Setup keeps 15.9 ps at SS and the worst
slew 17.4 ps under the limit, against 3.7 ps and 2.5 ps in trial 12, and
slew is now repaired and judged at SS and FF with margin in the flow
(*Trials 13 and 14*).

Open, none of it a sign-off miss:

- the plain four-state run on a gate-level netlist still shows 315 unknown samples on `est_ready`, from gates
  that take an unreset register and its own inverse, which four-state gate models do not resolve. The check
  passes because the runs from four initial flop states (0, 1 and two random) give `est_ready` known and the same
  at every sample; four states are a sample, not a proof (run record *Four-state check on the hand-off netlists*,
  *Trial 15*);
- release 1.1's ECO takes longer than building release 1.0: 2 h 29 min in trial 16 (about 2 h 10 min in trial 15),
  most of it in two touched-net routes of 83 and 51 minutes, five and four attempts of 12 to 17 minutes, since
  the router's pin access covers the whole die for a few hundred nets. `make signoff` from an empty build folder
  took 4 h 9 min of stages and about 40 minutes of sign-off runs and own checks (*Trial 16*);
- the orders 1 to 7 of `solve_order` and a limits case that stops short cannot be made at the ports, so the
  testbench shows only 0 and 8 end to end, and bits 6 to 4 of the field are shown only at unit level;

- synthesis is not repeatable: the same RTL gives one of several netlists,
  and so one of several placements (*Repeatability* below);
- the ECO's route of the touched nets took 1,845 s for 38 nets in trial 14,
  because the router's pin access and first iterations cover the whole die
  even in its scratch session. It replaced a whole-block route that ran
  twice and left 158 spacing violations. `make signoff` is estimated at
  about 5 h 20 min on the machine class of the other clean run, over the
  five hours aimed at;
- the ECO's own slack after its repair is read on the SPEF from before the
  new wires; the trim stage times the ECO's database on its own extraction
  and closes what is left (-7.0 ps to +15.9 ps in trial 14);
- hold keeps 8.0 ps at SS and FF, 2 ps above the block's own 6 ps margin
  for flat timing at the chip;
- skew still costs the 20 worst setup paths 26.3 ps on average
  (`checks/clock_share.tcl`, trial 14);
- the base layers hold no spare cells, so a change after tape-out cannot be
  made in metal alone (integration notes, *Known misses and thin margins*);
- what sign-off notes as estimated or left out: the SRAMs have typical
  timing and power views only, so their paths, the power and the IR drop
  are estimates; equivalence and the rtl check compare with `scan_en` and
  `test_mode` at 0; 31,331 DRC markers in rules that stock blocks break too
  are not judged; five of the mutants check's 50 survive, and none changes
  what the specification fixes at the ports (*Verification* in the
  specification);
- CI: a clean clone of 89ab78b passed in 834 s with nothing else running (e2e5823: 1,072 s beside trial 16);
  synthesis and global placement are most of it.

## Repeatability

Global placement repeats exactly from the same netlist: trial 13's global placement wrote byte-identical databases
at four and at eight threads and with 4 or 15 processors available, and trial 12 and trial 14, whose netlists
matched, agree in every stage figure up to the global route on two machines. Synthesis does not repeat. Yosys
places the buffers between the constant-0 net and a few kept wires and scan outputs in an order that follows heap
addresses, so syntheses of the same RTL in different checkouts gave at least three netlists, and each placed
differently (detailed placement -6.7, -0.9 and +1.1 ps). With address randomization off, two checkouts whose paths
have the same length gave identical netlists, but a third with a longer path did not, so that change was taken
out again. A clean checkout therefore builds one of several placements, and the flow is set to close on any of
them with margin. Slew and capacitance are repaired with 15% of margin at the global route and held 5% under the
limit at SS and FF by the ECO and the trim stage. Setup is repaired to 15 ps of margin at the global route, in
the ECO and in the trim stage, the largest spread seen between two runs at one stage (run record *Trials 13 and
14*).

## Hand-off views

`make views` builds every view from the hand-off database `build/fde/6_final.odb`. None is committed. `make eco`
builds the same views of release 1.1 under the same names in `build/fde_eco1`.

| view | command | path |
|---|---|---|
| GDS | `make final` | `build/fde/6_final.gds` |
| abstract LEF | `make views` (SS session) | `build/fde/6_final.lef` |
| netlist | `make final` | `build/fde/6_final.v` |
| SPEF | `make final` | `build/fde/6_final.spef` |
| SDC, `func` and `shift`, budgets resolved against the routed tree | `make views` | `build/fde/6_final_func.sdc`, `build/fde/6_final_shift.sdc` |
| Liberty timing model at SS and at FF, one corner a session, inputs driven with zero resistance | `make views` | `build/fde/6_final_SS.lib`, `build/fde/6_final_FF.lib` |
| static IR drop per rail | `make signoff` (the sign-off run's `ir` check) | `build/signoff/fde/ir/` |
| release run's report | `make release`, after `make signoff` | `build/signoff/fde_release/report.json` |
| layout picture, registers coloured by unit | `make views` | `build/fde/6_final_units.png` |
| comparison of the Liberty models with the block's own timing | `make check-liberty-arcs` | `build/fde/checks/liberty_arcs/` |

## Building and testing

The project needs the machine's tools: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python
module and the `signoff` command, which is the project's sign-off. None of them
is installed by the project.

    make test       # the CI test: bench, coverage and mutants beside the flow through global placement,
                    # signoff --early on the placed database, and the floorplan check; release 1.1's bench
                    # (fde_eco1 lock, design and bench) and its unit bench of the recursion's order; the
                    # four-state check on both releases' RTL and its bad cases
    make place      # synthesis through detailed placement, in build/fde
    make cts        # the clock tree, with hold repaired in both modes
    make route      # global and detailed routing
    make final      # ECO on the routed database, a flavor round on its own extraction, fill, the hand-off
                    # database, SPEF and GDS (ECO=0 skips both)
    make views      # Liberty models at SS and FF, the abstract LEF and the SDC of both modes
    make eco        # release 1.1: the functional ECO on release 1.0's hand-off database, in build/fde_eco1
    make signoff    # all of the above for both releases, the whole sign-off run of fde and of fde_eco1
                    # (recorded), then the own checks of both releases (make check-releases)
    make release    # release 1.0's release run on that build: every bar, nothing open
    make release-eco1          # the same for release 1.1
    make eco-src               # the released sources copied to build/fde_eco1/src with the patches of eco/eco1
    make eco-unit              # release 1.1's unit bench of the recursion's order, every order 0 to 8
    make eco-unit-bad          # that bench must fail on two bad copies of the recursion
    make check-xprop           # the four-state check on the RTL (XPROP_RTL=build/fde_eco1/src/rtl: release 1.1's)
    make check-xprop-bad       # it must fail on two bad copies of the RTL
    make check-xprop-netlist NETLIST=...   # the four-state check on a gate-level netlist
    make check-xprop-netlist-bad NETLIST=...  # it must fail on a copy whose reg_ack register has an undriven D pin,
                               # and on one whose reg_ack register keeps its initial state
    make check-routed          # the own checks on the hand-off database
    make check-releases        # the own checks of both releases: check-routed, and the four-state check on the
                               # RTL and the hand-off netlist of each
    make stall-report          # the stall net's page in doc/
    make unit-sizes            # cells of each unit, from a hierarchical synthesis
    make check-clock-tree-bad  # the clock tree check must fail on a late port register and its spread
    make check-liberty-arcs    # the Liberty models at SS and FF against the block's own port timing
    make check-liberty-arcs-bad  # the Liberty check must fail on a model with one arc 50 ps late

Each stage runs again only when the content of its inputs changes, so a
fresh checkout with an existing `build/` redoes nothing that is current.
Trial 14's stages took 7,895 s at eight threads on a 15-core machine, detailed routing 2,910 s at 25.6 GB and
the ECO 1,973 s of it, while other runs shared the machine (detailed routing took 2,531 s alone in trial 13).
The whole sign-off run adds about 810 s and the own checks about 560 s. Release 1.0 alone took 1 h 40 min
of stages in trial 16, and release 1.1's ECO 2 h 29 min more (run record *Trial 16*).

Own checks for targets that `signoff` does not measure are in `checks/`
(reset X check, scan flush, SLVT share, stall net, utilization, clock tree
and port-register arrival, clock share of the worst paths, Liberty model
arcs); each prints one `CHECK` line.
