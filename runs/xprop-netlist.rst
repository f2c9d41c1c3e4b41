Four-state check on the hand-off netlists
=========================================

What ran: ``checks/xprop/xprop.py --netlist`` (``make check-xprop-netlist``)
on the hand-off netlists of release 1.0 (trial 14's ``build/fde/6_final.v``)
and release 1.1 (trial 15's ``build/fde_eco1/6_final.v``), before and after
the change to the check's netlist mode in this record, and the check's bad
cases on both versions. The RTL of both releases and the two bad copies of the
RTL ran too (``make check-xprop check-xprop-bad``).

Before
------

The check ran one plain four-state simulation with the kit's cell models and
failed on both netlists (trial 15)::

    unknown scan_out = 1x1xxxxxxxxxxxxx at clk cycle 1 after reset release (clk edge)
    unknown est_ready = 000000000000000x at clk cycle 533 after reset release (clk_reg edge)
    TRAFFIC bins 256 products 256 times 256 llrs 224 estimates 256
    RESULT 1257 800 9
    CHECK xprop FAIL 1257 unknown samples on est_ready, scan_out over 800 cycles after reset

Of the 1,257 unknown samples, 942 are ``scan_out`` (every sample) and 315
are ``est_ready``.

Diagnosis
---------

``scan_out`` was sampled in ``func``. There it carries the last flop of each
chain, and those flops have no reset: the RTL drives ``scan_out`` with zeros
and the chains exist only in the netlist. The specification gave ``scan_out``
no value in ``func``, and the requirement names control outputs, so the bench
judged an output that nothing defines there. It now says so (*Jeromite-FDE
interface*, *Ports*): ``scan_out`` is defined in ``shift`` once its chain has
shifted as many cycles as it has flops, and free in ``func``.

``est_ready`` turns unknown through gates that take an unreset register and
its own inverse (``u_solver.u_levinson`` ``term`` and ``part``,
``u_solver.bin[0]``, trial 15's record). A four-state gate model gives X for
a gate such as ``a & !a`` with ``a`` unknown, although each value of ``a``
gives 0. Whether that was the only cause could not be read from the plain run,
so the check was given runs in which the unreset state has a value.

Change
------

The bench (``checks/xprop/fde_xprop_tb.sv``) now:

* samples the eight control outputs (readies, valids, ``first`` flags and
  ``reg_ack``) as before, and prints each sample as a ``TRACE`` line;
* after the traffic, sets ``test_mode`` and ``scan_en``, runs both clocks at
  one period, shifts known data into every chain for 720 cycles (the longest
  chain holds 700 flops) and then requires ``scan_out`` known at each of 80
  samples, printed as ``SCAN`` lines.

On a netlist, ``xprop.py`` runs the plain four-state simulation with the kit's
models as before, and four more in which every scan flop is a generated model
of the same function (QN the inverse of SI or D at the rising edge) that starts
at 0, at 1, or at one of two random states. The check fails when an initialized
run has an unknown control output or ``scan_out``, when the initialized runs
differ at any control sample or ``scan_out`` sample, or when a known sample of
the plain run differs from them. The plain run's unknown samples are printed
and explained only under those conditions. The RTL mode judges the plain run
alone, as before, and adds the shift phase. The five simulations run side by
side; one netlist takes about 2.5 minutes.

After
-----

Release 1.0's netlist (trial 14)::

    unknown est_ready = x at clk cycle 533 after reset release (clk_reg edge)
    transfers: bins 256 products 256 times 256 llrs 224 estimates 256
    the four-state run's 315 unknown samples on est_ready come from unreset flops through gate models that cannot resolve them: the 4 initialized runs give every control output known and the same at each of the 942 samples
    CHECK xprop PASS 0 unknown samples on 8 control outputs over 800 cycles after reset from 4 initial flop states, the same at every sample; the plain four-state run has 315; scan_out known after filling the chains

Release 1.1's netlist (trial 15) gives the same lines.

RTL of release 1.0 and of release 1.1 (``build/fde_eco1/src/rtl``)::

    CHECK xprop PASS 0 unknown samples on 8 control outputs over 800 cycles after reset; scan_out known in shift mode

Bad cases, each seen to fail
----------------------------

``make check-xprop-bad`` (RTL)::

    CHECK xprop FAIL 942 unknown samples on reg_ack over 800 cycles after reset
    CHECK xprop FAIL 80 unknown scan_out samples in shift mode after the chains were filled

The first copy (``xprop_unreset_ack.patch``) gives ``reg_ack`` neither a reset
nor a clear before the first access. A copy that only dropped the reset still
passed, because the RTL's ``if`` takes the else branch while the reset
synchronizer is still unknown and clears ``reg_ack`` there; that is an RTL
simulation's optimism, and the netlist cases below cover the reset itself. The
second copy (``xprop_unreset_output.patch``, the earlier bad case) drives
``scan_out`` from a register with no reset, which shifting does not fill.

``make check-xprop-netlist-bad`` on release 1.0's netlist::

    CHECK xprop FAIL init 0: 942 unknown control samples and 0 unknown scan_out samples
    miss: init 1 differs from init 0 at trace line 1 on reg_ack ('TRACE clk 1 10000000' against 'TRACE clk 1 00000000')
    CHECK xprop FAIL init 1 differs from init 0 at trace line 1 on reg_ack ('TRACE clk 1 10000000' against 'TRACE clk 1 00000000')
    the four-state check failed on both bad copies of the netlist, as it must

The first copy leaves the D pin of the ``reg_ack`` register undriven, so that
it stays unknown from every initial state. The second drives that D pin from
the register's own QN through an inverter, so that it keeps whatever state it
starts with and ignores the reset: every initialized run is known, but the runs
from 0 and from 1 differ on ``reg_ack``. The two random states happened to
agree with the run from 0 there.

Limits
------

Four initial states are a sample, not a proof: a control output that depends
on the unreset state only for some patterns of it could pass. The all-0 and
all-1 runs and two random ones are the usual set for gate-level runs. The SRAM
models and the clock gates' latches keep their unknown start in every run, as
in the RTL check. The netlist's scan flops are all ``SDFH``; the check fails on
any other sequential cell, for which it has no initialized model.

The proof that replaced the sample
----------------------------------

For release 1.2 the four initialized runs were replaced by a proof on the
netlist (``checks/xprop/proof.py``). Each net that the plain run shows as
unknown becomes a Boolean function of the unknown register states at the first
sample after reset and of unknown inputs. The functions are replayed through
every clock edge, clock gates included, and each unknown control sample must
reduce to a constant, or be shown constant by z3. An undecided or refuted
sample fails the check. On the hand-off netlists of trials 14, 15 and 16::

    proof: 315 unknown control samples, 315 proved by simplification, 0 by z3, 0 refuted, 0 undecided, over 942 samples and 99644 graph nodes in 19 s
    CHECK xprop PASS 0 unknown samples on 8 control outputs over 800 cycles after reset, where the plain four-state run's 315 unknown samples are proved independent of every unknown value; scan_out known after filling the chains

Each of the three bad copies fails with 942 refuted ``reg_ack`` samples, and
the copy whose ``reg_ack`` passes through an XOR with
``u_feedforward.skid_data[0]`` names that register. The proof trusts every
value that the plain run shows as known. That holds for the kit's gate models,
which give an unknown where they cannot decide. The SRAM models are covered
only by a check that every write they skipped for an unknown enable or address
lands on a word that the model already holds as unknown. z3 was not needed on
these netlists.
