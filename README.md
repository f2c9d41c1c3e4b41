# Jeromite-FDE

Jeromite-FDE is the frequency-domain decision-feedback equalizer of one
polarization of a 60 GHz backhaul modem. It multiplies each received frequency
bin by a feedforward coefficient for the FFT/IFFT engine, takes the equalized
time samples back in bit-reversed order, subtracts an eight-tap feedback over
past pi/2-BPSK or pi/2-QPSK decisions and sends 8-bit LLRs to the LDPC decoder.
A solver turns each channel estimate into a new coefficient set by a Levinson
recursion. The block `fde` is hardened flat in ASAP7 at 1.125 GHz with eight
SRAM macros.

![trial 11, registers coloured by unit](runs/trial-11-units.png)

The hand-off block of trial 11 (326.6 x 86.4 um), from `build/fde/6_final_units.png`. Registers are coloured by
unit (solver blue, feedback filter red, feedforward path green, sample buffer yellow, coefficient banks violet,
register port cyan), other cells are grey and the eight SRAMs are the dark rectangles.

**The design is not signed off.** Trial 11 ran `make signoff` from an empty
build folder at eight threads (commits 9185429 to cecb9ee, run record
*Trial 11*). Its whole sign-off run ended with `SIGNOFF FAIL fde (not signed off): 27 passed; failed: slack`:
one endpoint at SS misses setup by 2.4 ps
(`u_feedback.capture_use[1]` to `u_feedback.g_recent[3].sum_row[15]`),
after the ECO's second detailed route. Every other check passed. The own
checks' figures are below. The release (1.0) has not been made.

## RTL freeze and size

The RTL is frozen as it stands at commit 1a9944e, the netlist of trials 3 and 4. From here on an RTL change needs
a reason from a report, a review or a failing test, given in its commit message and in its run record.

The outline is frozen with it: die 326.592 x 86.4 um (28,218 um2) around a 322.272 x 82.08 um core, at 52.0%
starting utilization. The floorplan check in CI holds it.

The first plan put the block at about 50,000 placed cells. With one solver lane, the fewest that the solver
allows, the frozen RTL synthesizes to 68,297 cells and places at about 68,000, so the estimate is corrected to
that measured count rather than met by cutting or padding. The specification's cell budget gives each unit's
measured count beside its plan (solver 45,289 against 18,000, feedback filter 17,921 against 10,000, from
`make unit-sizes`). The locked cells ceiling is 140,000, twice the corrected estimate.

## Targets and results

Figures from the whole sign-off run of trial 11 (commit cecb9ee, run record *Trial 11*) and its own checks
(`make check-routed`) unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 889 ps, setup uncertainty 27 ps, 5% OCV | WNS -2.4 ps, one failing endpoint of 21,598 (a miss); +181.2 ps at TT, +260.2 ps at FF | trial 11 sign-off |
| hold | 8 ps uncertainty, at SS, TT and FF; 6 ps more kept for flat timing at the chip | +9.3 ps at SS, +9.4 at TT, +7.8 at FF, in both modes | trial 11 sign-off |
| modes | `func`, and `shift` at 100 MHz | both timed at SS, TT and FF; sdc, constrained and exceptions pass; `shift` setup +629.3 ps at SS | trial 11 sign-off |
| port registers | within 44 ps of the mean clock arrival at every corner | worst +15.2 ps at FF, +10.9 at SS, +13.4 at TT (`checks/clock_tree.py` on the routed database after the clock flavors, before the ECO, with its SPEF) | trial 11 |
| clock tree | clock slew within sign-off's limit; `clk` registers within 35 ps at SS (stage budget) | clocks passes (42.5 ps of slew at TT, `clock_skew` 29.4 ps); the clock tree check passes with 24.3 ps at SS (TT 26.0, FF 29.5) on the routed database after the clock flavors, before the ECO | trial 11 sign-off and checks |
| slew, capacitance, fanout | Liberty and SDC limits | electrical passes | trial 11 sign-off |
| feedforward latency | at most 7 cycles | 6 cycles | trial 11 sign-off (bench) |
| line rate, `dec_ready` low on 15% of cycles | at least 1,760 Msymbol/s, no lost or repeated symbol | 2,166.0 (seed 1, 15.5% low) and 2,183.4 (seed 2, 14.6% low) Msymbol/s; 44,352 and 43,904 symbols in and out, on the RTL and on the final netlist (bench and gatesim) | trial 11 sign-off |
| solve time | at most 18,000 cycles | 10,453 cycles at one lane | trial 11 sign-off (bench) |
| size | about 68,000 placed cells (corrected from 50,000), ceiling 140,000 | 68,525 synthesized, 72,767 placed and routed before fill | trial 11 sign-off |
| outline | die at most 28,218 um2 | 28,218 um2 (goal passes) | trial 11 sign-off |
| starting utilization | 52% | 52.1% (54.2% routed) | trial 10 (not measured on trial 11's hand-off database; see below) |
| SLVT share | at most 35% of cells | 8.0% | trial 10 (not measured on trial 11's hand-off database) |
| static IR drop | 3% per rail | 2.78% on VDD, 1.97% on VSS at 78.9 mW, a total that holds the SRAMs' 19 mW on top of their Liberty power (*Power* in the integration notes) | trial 11 sign-off |
| routing, DRC, LVS | no overflow, no marker beyond a stock block's | routing, drc (60 of 297 windows) and lvs pass; 573,114 um of wire | trial 11 sign-off |
| equivalence, bench on netlists | pass | equiv, rtl and gatesim pass | trial 11 sign-off |
| scan | 16 chains, shift at 100 MHz | 16 chains of 131 to 698 flops, all 10,587 flush on the final netlist | trial 10 (not measured on trial 11's hand-off database) |
| stall net | fanout, depth and slack from the routed database | `dec_ready_q`: fanout 2, depth 0, 49 endpoints, +299.5 ps setup at SS, +13.2 ps hold at FF; `prod_ready_q`: 5, 0, 29, +292.8 ps, +27.5 ps (*Stall net* in doc/) | trial 11 |
| Liberty models | port arcs as the block's own timing | 1,240 arcs at SS and FF agree within 0.001 ps (setup, hold) and 0.37 ps (clock to output); the reset inputs' `set_max_delay` has no Liberty form and is left to the top (*Timing at the boundary* in the integration notes) | trial 10 (`make check-liberty-arcs`) |
| coverage, mutants | 90%; 26 of 30 | coverage and mutants pass (28 of 30 caught, 17 of 20 in control logic); the five survivors change no behaviour that the specification fixes at the ports (commit 617be25) | trial 11 sign-off |

The run records in `runs/` give the tool lines behind each figure, and
`runs/signoff.csv` holds the figures of the recorded run.

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the
bit-exact reference model (`model/`), the RTL of every unit (frozen), the
self-checking testbench with its twelve runs, coverage and mutants, the
constraints of both modes, and the flow from synthesis to the GDS and the
hand-off views, ECO stage included. In trial 11's whole sign-off run, made
from an empty build folder, every check but `slack` passed: hold in both
modes at every corner, clocks, electrical, rtl, equivalence, the bench on
the final netlist, IR drop, DRC, LVS and routing. Synthesis keeps the RTL's
register names (trial 8), which closed the rtl check's 447 unmatched
registers. The compute clock's registers spread over 24.3 ps at SS on the
routed tree (trial 11, after the clock flavors), within the 35 ps of the
stage budget; trial 10 had 55.6 ps. Hold keeps the block's own 6 ps at
every corner (+7.8 ps at FF, trial 11).

Open:

- setup at SS misses by 2.4 ps at one endpoint of 21,598 in trial 11
  (`u_feedback.capture_use[1]` to `u_feedback.g_recent[3].sum_row[15]`).
  The ECO's swaps had left +3.8 ps in its own session, but its insertion
  branch (6 slew and 7 hold buffers) then routed the block again and the
  ECO does not time the result. The release (1.0) waits for it;
- the ECO's insertion branch routes the whole block again (49 minutes in
  trial 11), because 88 input pins came out of the detailed route up to
  21 ps over the 320 ps slew limit at SS after the global route's repair
  had passed them on estimates;
- the own checks on trial 11's hand-off database: the utilization, SLVT
  share, scan and Liberty rows above give trial 10's figures, because
  trial 11's output of `make check-routed` was lost when its machine was
  replaced;
- run time: trial 11's stages add up to about 4 h 20 min from synthesis to
  the end of the sign-off run at eight threads (about 3 h 30 min without
  the ECO's second route), against the five hours that the closure work
  allows;
- CI: a clean clone of 3d8bfc8 passed in 1,524 s, run at low priority
  beside a detailed route, so that time is not a measure. Synthesis (330 s)
  and global placement (962 s, of which 670 s is the first timing-driven
  step, run record *Trial 11*) are most of it.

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
| static IR drop per rail | `make signoff` (the sign-off run's `ir` check) | `build/signoff/fde/ir/` |
| layout picture, registers coloured by unit | `make views` | `build/fde/6_final_units.png` |
| comparison of the Liberty models with the block's own timing | `make check-liberty-arcs` | `build/fde/checks/liberty_arcs/` |

## Building and testing

The project needs the machine's tools: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python
module and the `signoff` command, which is the project's sign-off. None of them
is installed by the project.

    make test       # the CI test: bench, coverage and mutants beside the flow through global placement,
                    # signoff --early on the placed database, and the floorplan check
    make place      # synthesis through detailed placement, in build/fde
    make cts        # the clock tree, with hold repaired in both modes
    make route      # global and detailed routing
    make final      # ECO on the routed database, a flavor round on its own extraction, fill, the hand-off
                    # database, SPEF and GDS (ECO=0 skips both)
    make views      # Liberty models at SS and FF, the abstract LEF and the SDC of both modes
    make signoff    # all of the above, the whole sign-off run (recorded), then the own checks
    make check-routed          # the own checks on the hand-off database
    make stall-report          # the stall net's page in doc/
    make unit-sizes            # cells of each unit, from a hierarchical synthesis
    make check-clock-tree-bad  # the clock tree check must fail on a late port register and its spread
    make check-liberty-arcs    # the Liberty models at SS and FF against the block's own port timing
    make check-liberty-arcs-bad  # the Liberty check must fail on a model with one arc 50 ps late

Each stage runs again only when the content of its inputs changes, so a
fresh checkout with an existing `build/` redoes nothing that is current.
Detailed routing took 1 h 35 min and 25.2 GB at eight threads on trial 11.

Own checks for targets that `signoff` does not measure are in `checks/`
(reset X check, scan flush, SLVT share, stall net, utilization, clock tree
and port-register arrival, clock share of the worst paths, Liberty model
arcs); each prints one `CHECK` line.
