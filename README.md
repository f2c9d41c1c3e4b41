# Jeromite-FDE

Jeromite-FDE is the frequency-domain decision-feedback equalizer of one
polarization of a 60 GHz backhaul modem. It multiplies each received frequency
bin by a feedforward coefficient for the FFT/IFFT engine, takes the equalized
time samples back in bit-reversed order, subtracts an eight-tap feedback over
past pi/2-BPSK or pi/2-QPSK decisions and sends 8-bit LLRs to the LDPC decoder.
A solver turns each channel estimate into a new coefficient set by a Levinson
recursion. The block `fde` is hardened flat in ASAP7 at 1.125 GHz with eight
SRAM macros.

![placed design, flops coloured by unit](runs/trial-3-units.png)

Placed design of trial 3 (commit 1a9944e). Flops are coloured by unit: solver
blue, feedback filter red, feedforward path green, sample buffer yellow,
coefficient banks and tap-set bus purple, register port cyan. Other cells are
grey and the SRAM macros dark grey.

**The design is not signed off.** The flow now runs through the clock tree,
global routing and detailed routing to the GDS (`make final`). Trial 4 reached
global routing with no overflow, setup at SS 10.3 ps short of the 889 ps
period on global-route parasitics, and hold met at SS and FF. Its detailed
route reached no violation after eight iterations, but was still writing its
database when the session ended, so there is no routed database, routed
timing, GDS or whole sign-off run yet. `signoff/pending` lists every open
check.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 889 ps, setup uncertainty 27 ps | WNS -10.3 ps, TNS -0.02 ns after global routing (propagated clocks, global-route parasitics); +0.8 ps after the tree on placement estimates | trial 4, fc87e29 |
| hold | 8 ps uncertainty, also at FF | +4.0 ps in `func` and +5.0 ps in `shift` after global routing | trial 4, fc87e29 |
| register clock | 200 MHz, asynchronous to `clk` | crossing bounded to 889 ps; register-port paths +607.5 ps slack | trial 3, 1a9944e |
| modes | `func`, and `shift` at 100 MHz | one SDC each; `signoff run --early` on the stitched database passes sdc (21 items), constrained (19) and exceptions (3) | trial 3, 1a9944e |
| port budgets | 360 ps engine and decoder, 440 ps estimator, 2.5 ns register port | in both SDCs through `at_mean_arrival`, read again after the tree | trial 4, fc87e29 |
| port registers | within 44 ps of the mean clock arrival at every corner | worst -26.7 ps at SS, -20.4 at TT, +17.8 at FF (`checks/clock_tree.py`, placement parasitics) | trial 4, fc87e29 |
| clock tree | `clk` trunk from the north midpoint, SRAMs on the register tree | insertion 296 to 365 ps at SS, skew 69.4 ps at SS and 48.7 ps at FF; SRAM clock pins on register leaves | trial 4, fc87e29 |
| feedforward latency | at most 7 cycles | 6 cycles | bench `workload`, 1a9944e |
| line rate, `dec_ready` low on 15% of cycles | at least 1,760 Msymbol/s | 2,166 Msymbol/s, no lost or repeated symbol | bench `workload`, 1a9944e |
| solve time | at most 18,000 cycles | 10,453 cycles at one lane | bench `workload`, 1a9944e |
| feedback loop | one cycle | one cycle; loop path -16.5 ps slack placed | trial 3, 1a9944e |
| size | about 50,000 placed cells | 68,297 synthesized, 67,745 placed, one solver lane | trial 3, 1a9944e |
| starting utilization | 52% | 52.0%, core 322.3 x 82.1 um | trial 3, 1a9944e |
| SLVT share | at most 35% of cells | 8.6% of cells after global routing | trial 4, fc87e29 |
| static IR drop | 3% per rail | not run (needs the routed database and the workload's power) | none |
| routing | no overflow, no DRC marker | global route: no overflow on M2 to M7 (26.5% used); detailed route: no violation after eight iterations, 568,587 um of wire, database not yet written | trial 4, fc87e29 |
| scan | full scan, 16 chains, shift at 100 MHz | 16 chains of 131 to 699 flops, one clock each; all 10,605 scan flops flush after the hold buffers (`checks/scan` on the globally routed database) | trial 4, fc87e29 |
| stall net | fanout, buffer depth and slack from the routed database | not yet from a routed database: with the tree, on placement estimates, `dec_ready_q` drives 2 gates (17 gate enables and address selects), +227 ps; `prod_ready_q` 5 gates (13), +317 ps | trial 4, fc87e29 |

The run records in `runs/` give the tool lines behind each figure. Bench
figures come from `signoff run signoff/fde.toml --only lock,design,bench`.

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the
bit-exact reference model (`model/`), the RTL of every unit, the self-checking
testbench with its twelve runs (every design-review case has its run, see
*Design review* in `doc/`), coverage and mutants, the constraints of both
modes, and the flow from synthesis through global routing with the
floorplan, pins, power grid, scan chains and clock tree built by the
project's scripts.

Open, each with its figure in `signoff/pending` or the run records:

- setup timing at SS: after global routing 9 endpoints in the solver lanes
  and the decision loop miss by up to 10.3 ps; the routed figure and the ECO
  stage (`flow/eco.tcl`) that repairs it on the routed database are still to
  run;
- size: the solver and the filter are larger than planned, so the block
  places at 67,745 cells against the planned 50,000 even with one lane;
- detailed routing, GDS, IR drop, the hand-off views and the whole sign-off
  run: the stages are written (`make final`, `make views`, `make signoff`),
  but trial 4's detailed route was still writing its database when the
  session ended;
- RTL freeze has not been declared.

## Building and testing

The project needs the machine's tools: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python
module and the `signoff` command, which is the project's sign-off. None of them
is installed by the project.

    make test       # the CI test: bench, coverage and mutants, the flow through global placement,
                    # signoff --early on the placed database, and the floorplan check
    make place      # synthesis through detailed placement, in build/fde
    make cts        # the clock tree, with hold repaired in both modes
    make route      # global and detailed routing
    make final      # ECO on the routed database, fill, the hand-off database, SPEF and GDS
    make views      # timing models at SS and FF and the abstract LEF
    make signoff    # all of the above, the whole sign-off run (recorded), then the own checks
    make check-routed          # the own checks on the hand-off database
    make check-clock-tree-bad  # the clock tree check must fail on a late port register

Each stage runs again only when the content of its inputs changes, so a
fresh checkout with an existing `build/` redoes nothing that is current.
Detailed routing takes over an hour and about 25 GB at eight threads.

Own checks for targets that `signoff` does not measure are in `checks/`
(reset X check, scan flush, SLVT share, stall net, utilization, clock tree
and port-register arrival); each prints one `CHECK` line.
