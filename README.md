# Jeromite-FDE

Jeromite-FDE is the frequency-domain decision-feedback equalizer of one
polarization of a 60 GHz backhaul modem. It multiplies each received frequency
bin by a feedforward coefficient for the FFT/IFFT engine, takes the equalized
time samples back in bit-reversed order, subtracts an eight-tap feedback over
past pi/2-BPSK or pi/2-QPSK decisions and sends 8-bit LLRs to the LDPC decoder.
A solver turns each channel estimate into a new coefficient set by a Levinson
recursion. The block `fde` is hardened flat in ASAP7 at 1.125 GHz with eight
SRAM macros.

![routed block, trial 10](runs/trial-10-routed.png)

The routed block of trial 10 (326.6 x 86.4 um), drawn from its DEF by
`flow/routed_image.py`. The eight SRAMs are the rectangles without wires.

**The design is not signed off.** The whole sign-off run on trial 10's
routed database (commit d6c1aaf) ended with `SIGNOFF PASS fde: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`, in 2,080 s. The project's own
clock tree check fails: the compute clock's registers spread over 55.6 ps at
SS against the 35 ps of the stage budget. Hold at FF keeps 1.2 ps on three
scan paths, less than the 6 ps that flat timing at the chip needs (sign-off
passes it, since the 8 ps uncertainty is already in). Both are listed in
`signoff/pending` or below, and the run record *Trials 7 to 10* gives the
diagnosis. The release (1.0) has not been made.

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

Figures from the whole sign-off run of trial 10 (commit d6c1aaf) and its own
checks (`make check-routed`) unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 889 ps, setup uncertainty 27 ps, 5% OCV | WNS +8.9 ps, no failing endpoint (sign-off, extracted) | trial 10 sign-off |
| hold | 8 ps uncertainty, at SS, TT and FF | +6.7 ps at SS, +7.3 at TT, +1.2 at FF, in both modes; the worst are three scan paths (`QN` to `SI`) | trial 10 sign-off |
| modes | `func`, and `shift` at 100 MHz | both timed at SS, TT and FF; sdc, constrained and exceptions pass | trial 10 sign-off |
| port registers | within 44 ps of the mean clock arrival at every corner | worst -16.5 ps at SS, +15.9 at TT, +16.7 at FF (`checks/clock_tree.py` on the SPEF) | trial 10 |
| clock tree | clock slew within sign-off's limit; `clk` registers within 35 ps at SS (stage budget) | clocks passes; `clk` insertion 293.6 to 349.2 ps at SS (spread 55.6, a miss), 215.1 to 257.9 at TT, 170.0 to 206.8 at FF | trial 10 sign-off and checks |
| slew, capacitance, fanout | Liberty and SDC limits | electrical passes | trial 10 sign-off |
| feedforward latency | at most 7 cycles | 6 cycles | trial 10 sign-off (bench) |
| line rate, `dec_ready` low on 15% of cycles | at least 1,760 Msymbol/s, no lost or repeated symbol | 2,166.0 (seed 1, 15.5% low) and 2,183.4 (seed 2, 14.6% low) Msymbol/s; 44,352 and 43,904 symbols in and out; gatesim passes on the final netlist | trial 10 sign-off (bench, gatesim); seed 2 from trial 4 |
| solve time | at most 18,000 cycles | 10,453 cycles at one lane | trial 10 sign-off (bench) |
| size | about 68,000 placed cells (corrected from 50,000), ceiling 140,000 | 68,533 synthesized, 73,260 placed and routed before fill (`checks/slvt_share.py`) | trial 10 |
| outline | die at most 28,218 um2 | 28,218 um2 (goal passes) | trial 10 sign-off |
| starting utilization | 52% | 52.1% (54.2% routed) | trial 10 |
| SLVT share | at most 35% of cells | 8.0% | trial 10 |
| static IR drop | 3% per rail | 2.78% on VDD, 1.86% on VSS at 78.7 mW, a total that holds the SRAMs' 19 mW on top of their Liberty power (*Power* in the integration notes) | trial 10 sign-off |
| routing, DRC, LVS | no overflow, no marker beyond a stock block's | routing, drc (60 of 297 windows) and lvs pass; 575,236 um of wire | trial 10 sign-off |
| equivalence, bench on netlists | pass | equiv, rtl and gatesim pass | trial 10 sign-off |
| scan | 16 chains, shift at 100 MHz | 16 chains of 131 to 698 flops, all 10,587 flush on the final netlist | trial 10 |
| stall net | fanout, depth and slack from the routed database | `dec_ready_q`: fanout 2, depth 0, 49 endpoints, +172.8 ps setup at SS, +36.9 ps hold at FF; `prod_ready_q`: 5, 1, 29, +342.9 ps, +19.0 ps | trial 10 |
| coverage, mutants | 90%; 26 of 30 | coverage and mutants pass; survivors listed by the run | trial 10 sign-off |

The run records in `runs/` give the tool lines behind each figure, and
`runs/signoff.csv` holds the figures of the recorded run.

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the
bit-exact reference model (`model/`), the RTL of every unit (frozen), the
self-checking testbench with its twelve runs, coverage and mutants, the
constraints of both modes, and the flow from synthesis to the GDS and the
hand-off views, ECO stage included. In trial 10's whole sign-off run setup,
hold, clocks, electrical, rtl, equivalence, the bench on the final netlist,
IR drop, DRC, LVS and routing pass. Synthesis keeps the RTL's register names
(trial 8), which closed the rtl check's 447 unmatched registers. The ECO
stage swaps threshold flavors on the routed database and reroutes only when
a miss is left; on trial 10 it took 2 minutes and moved no cell.

Open, each with its figure in `signoff/pending` or the run records:

- the compute clock's register spread: 55.6 ps at SS on trial 10's SPEF
  against the stage budget's 35 ps (82.4 ps in trial 4). The clock tree check
  fails on it;
- hold on three scan paths at FF keeps 1.2 to 1.7 ps, less than the 6 ps
  that flat timing at the chip reads worse. The ECO's flavor swaps could not
  slow those paths (a register's `QN` straight to the next `SI`), and its
  buffer insertion runs only for a sign-off miss;
- the trial 10 run is not from a clean checkout: it started from trial 9's
  placement and ran at four threads up to global route, so `make signoff` on
  a clean checkout at eight threads is still to be run, and the release with
  it;
- run time: detailed routing took 1 h 49 min on trial 10 (2 h 17 min on
  trial 4). Trial 9's stage times up to global route and trial 10's after it
  add up to about 3 h 45 min from synthesis to the end of the sign-off run,
  but no single run from a clean checkout has measured it;
- CI: the landing of 1965b37 took 1,280 s. Since then the checks on the
  placed design run side by side (150 s instead of 311 s on trial 9's
  placement). A clean clone of b956cad passed in 1,676 s, run at low
  priority beside a detailed route, so that time is not a measure. Synthesis
  (331 s) and global placement (933 s) are most of it.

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
    make final      # ECO on the routed database, fill, the hand-off database, SPEF and GDS (ECO=0 skips the ECO)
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
Detailed routing took 1 h 49 min and 25 GB at eight threads on trial 10.

Own checks for targets that `signoff` does not measure are in `checks/`
(reset X check, scan flush, SLVT share, stall net, utilization, clock tree
and port-register arrival, clock share of the worst paths, Liberty model
arcs); each prints one `CHECK` line.
