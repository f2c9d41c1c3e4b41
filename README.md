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

**The design is not signed off.** The flow ends at detailed placement, where
setup at SS is within 32 ps of the 889 ps period. Clock tree, routing, GDS and
the sign-off run are still to come. `signoff/pending` lists every open check.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 889 ps, setup uncertainty 27 ps | WNS -31.9 ps, TNS -0.82 ns after detailed placement (ideal clocks, placement parasitics) | trial 3, 1a9944e |
| hold | 8 ps uncertainty, also at FF | +9.7 ps against ideal clocks | trial 3, 1a9944e |
| register clock | 200 MHz, asynchronous to `clk` | crossing bounded to 889 ps; register-port paths +607.5 ps slack | trial 3, 1a9944e |
| modes | `func`, and `shift` at 100 MHz | one SDC each; `signoff run --early` on the stitched database passes sdc (21 items), constrained (19) and exceptions (3) | trial 3, 1a9944e |
| port budgets | 360 ps engine and decoder, 440 ps estimator, 2.5 ns register port | in both SDCs through `at_mean_arrival`; port-register skew needs the clock tree | not measured |
| feedforward latency | at most 7 cycles | 6 cycles | bench `workload`, 1a9944e |
| line rate, `dec_ready` low on 15% of cycles | at least 1,760 Msymbol/s | 2,166 Msymbol/s, no lost or repeated symbol | bench `workload`, 1a9944e |
| solve time | at most 18,000 cycles | 10,453 cycles at one lane | bench `workload`, 1a9944e |
| feedback loop | one cycle | one cycle; loop path -16.5 ps slack placed | trial 3, 1a9944e |
| size | about 50,000 placed cells | 68,297 synthesized, 67,745 placed, one solver lane | trial 3, 1a9944e |
| starting utilization | 52% | 52.0%, core 322.3 x 82.1 um | trial 3, 1a9944e |
| SLVT share | at most 35% of cells | 8.2% of placed cells | trial 3, 1a9944e |
| static IR drop | 3% per rail | not run (needs the routed database and the workload's power) | none |
| scan | full scan, 16 chains, shift at 100 MHz | 16 chains of 131 to 699 flops, one clock each; all 10,605 scan flops flush (`checks/scan` on the placed database) | trial 3, 1a9944e |
| stall net | fanout, buffer depth and slack from the routed database | placed figures only: `dec_ready_q` drives 2 gates (17 gate enables and address selects), +242 ps; `prod_ready_q` 5 gates (13), +351 ps | trial 3, 1a9944e |

The run records in `runs/` give the tool lines behind each figure. Bench
figures come from `signoff run signoff/fde.toml --only lock,design,bench`.

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the
bit-exact reference model (`model/`), the RTL of every unit, the self-checking
testbench with its eleven runs (every design-review case has its run, see
*Design review* in `doc/`), coverage and mutants, the constraints of both
modes, and the flow from synthesis through detailed placement with the
floorplan, pins, power grid and scan chains built by the project's scripts.

Open, each with its figure in `signoff/pending` or the run records:

- setup timing at SS: the decision loop, the solver lanes and the feedforward
  rounding stage miss by up to 32 ps after placement (within the 5% aimed at
  for the trial netlist, but not closed);
- size: the solver and the filter are larger than planned, so the block
  places at 67,745 cells against the planned 50,000 even with one lane;
- clock tree, routing, GDS, IR drop, the hand-off views and the full sign-off
  run have not been reached;
- RTL freeze has not been declared.

## Building and testing

The project needs the machine's tools: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python
module and the `signoff` command, which is the project's sign-off. None of them
is installed by the project.

    make test       # the CI test: bench, coverage and mutants, the flow through global placement,
                    # signoff --early on the placed database, and the floorplan check
    make place      # synthesis through detailed placement, in build/fde
    make signoff    # every stage and the whole sign-off run (the flow ends at placement today)

Own checks for targets that `signoff` does not measure are in `checks/`
(reset X check, scan flush, SLVT share, stall net, utilization); each prints
one `CHECK` line.
