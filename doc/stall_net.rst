Stall net
=========

The decoder's ready is registered once in ``dec_ready_q`` (``u_feedback``) and the engine's product ready
in ``prod_ready_q`` (``u_feedforward``). Each register stalls its pipeline in the next cycle through the
enables of the pipeline's clock gates, the address and chip enable of the macros that the pipeline reads,
and a few control registers. For each register the tables give the fanout of its net to the first loads
that are not buffers or inverters, the most buffers and inverters in series, and every endpoint that the
stall reaches in the same cycle. Endpoints are grouped by clock gate, by macro and by register name without
its bit index. The setup slack is taken at SS and the hold slack at FF, each the worst over the paths
through the stall register.

No SPEF was read, so the wires are timed on placement estimates and every slack here is an
estimate.
The macros have a typical Liberty model only, so their slacks are estimates at both corners.

A register scan input is reached because the stall register also drives the next flop of its scan
chain. That path is timed in the functional mode as well.

``dec_ready_q``
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - figure
   * - register
     - ``u_feedback.dec_ready_q$_DFF_P_``
   * - fanout
     - 2
   * - buffer depth
     - 0
   * - buffers and inverters
     - 0
   * - clock-gate enables
     - 9
   * - macro address and control pins
     - 36 on 4 macros
   * - register D pins
     - 3 on 3 register groups
   * - register scan inputs
     - 1
   * - output ports
     - 0
   * - worst setup slack at SS
     - 227.2 ps at ``u_feedback.u_gate_product.u_icg/ENA``
   * - worst hold slack at FF
     - 32.1 ps at ``u_solver.u_levinson.bus_real[2][1]$_DFFE_PP_/SI``

.. list-table::
   :header-rows: 1
   :widths: 24 46 10 10 10

   * - kind
     - group
     - endpoints
     - setup at SS (ps)
     - hold at FF (ps)
   * - clock-gate enable
     - ``u_feedback.u_gate_product.u_icg``
     - 1
     - 227.2
     - 237.1
   * - clock-gate enable
     - ``u_feedback.u_gate_loop.u_icg``
     - 1
     - 232.7
     - 234.2
   * - clock-gate enable
     - ``u_feedback.u_gate_presum.u_icg``
     - 1
     - 234.9
     - 232.7
   * - clock-gate enable
     - ``u_feedback.u_gate_soft.u_icg``
     - 1
     - 254.8
     - 218.1
   * - clock-gate enable
     - ``u_feedback.u_skid.u_gate_output.u_icg``
     - 1
     - 256.1
     - 202.8
   * - clock-gate enable
     - ``u_feedback.u_gate_partial.u_icg``
     - 1
     - 261.1
     - 214.6
   * - clock-gate enable
     - ``u_feedback.u_gate_capture.u_icg``
     - 1
     - 265.2
     - 210.4
   * - clock-gate enable
     - ``u_sample_buffer.u_gate_read.u_icg``
     - 1
     - 300.7
     - 184.1
   * - clock-gate enable
     - ``u_feedback.u_skid.u_gate_skid.u_icg``
     - 1
     - 355.4
     - 162.8
   * - macro address or control pin
     - ``u_sample_buffer.u_sample_3.u_macro``
     - 9
     - 231.9
     - 80.6
   * - macro address or control pin
     - ``u_sample_buffer.u_sample_2.u_macro``
     - 9
     - 235.4
     - 79.5
   * - macro address or control pin
     - ``u_sample_buffer.u_sample_1.u_macro``
     - 9
     - 250.0
     - 87.3
   * - macro address or control pin
     - ``u_sample_buffer.u_sample_0.u_macro``
     - 9
     - 293.1
     - 90.1
   * - register D pin
     - ``u_feedback.u_skid.skid_valid``
     - 1
     - 419.7
     - 153.6
   * - register D pin
     - ``u_feedback.u_skid.out_valid``
     - 1
     - 445.6
     - 150.1
   * - register D pin
     - ``u_feedback.block_done``
     - 1
     - 580.7
     - 87.0
   * - register scan input
     - ``u_solver.u_levinson.bus_real``
     - 1
     - 705.8
     - 32.1

``prod_ready_q``
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - figure
   * - register
     - ``u_feedforward.prod_ready_q$_SDFF_PP0_``
   * - fanout
     - 5
   * - buffer depth
     - 0
   * - buffers and inverters
     - 0
   * - clock-gate enables
     - 6
   * - macro address and control pins
     - 18 on 2 macros
   * - register D pins
     - 4 on 4 register groups
   * - register scan inputs
     - 1
   * - output ports
     - 0
   * - worst setup slack at SS
     - 314.4 ps at ``u_feedforward.u_multiply_gate.u_icg/ENA``
   * - worst hold slack at FF
     - 10.3 ps at ``u_solver.u_levinson.bus_real[6][10]$_DFFE_PP_/SI``

.. list-table::
   :header-rows: 1
   :widths: 24 46 10 10 10

   * - kind
     - group
     - endpoints
     - setup at SS (ps)
     - hold at FF (ps)
   * - clock-gate enable
     - ``u_feedforward.u_multiply_gate.u_icg``
     - 1
     - 314.4
     - 200.3
   * - clock-gate enable
     - ``u_feedforward.u_input_gate.u_icg``
     - 1
     - 333.7
     - 190.0
   * - clock-gate enable
     - ``u_feedforward.u_skid_gate.u_icg``
     - 1
     - 351.3
     - 172.0
   * - clock-gate enable
     - ``u_feedforward.u_coefficient_gate.u_icg``
     - 1
     - 358.9
     - 170.9
   * - clock-gate enable
     - ``u_feedforward.u_round_gate.u_icg``
     - 1
     - 370.7
     - 165.1
   * - clock-gate enable
     - ``u_feedforward.u_head_gate.u_icg``
     - 1
     - 458.6
     - 126.6
   * - macro address or control pin
     - ``u_coefficient_banks.u_bank_a.u_macro``
     - 9
     - 340.7
     - 80.2
   * - macro address or control pin
     - ``u_coefficient_banks.u_bank_b.u_macro``
     - 9
     - 343.8
     - 75.6
   * - register D pin
     - ``u_coefficient_banks.read_unit_q``
     - 1
     - 317.5
     - 150.2
   * - register D pin
     - ``u_coefficient_banks.read_tag_q``
     - 1
     - 372.2
     - 149.1
   * - register D pin
     - ``u_feedforward.skid_valid``
     - 1
     - 664.6
     - 49.7
   * - register D pin
     - ``u_feedforward.eng_prod_valid``
     - 1
     - 669.4
     - 54.2
   * - register scan input
     - ``u_solver.u_levinson.bus_real``
     - 1
     - 721.0
     - 10.3

Runs
----

Database ``/var/cache/fde-build/fde/5_2_grt_shift.odb``, no SPEF.

::

    CHECK_CORNER=SS CHECK_DESIGN=/var/cache/fde-build/fde/5_2_grt_shift.odb openroad -no_init -exit -threads 2 checks/stall_net.tcl
    corner SS, setup slack, parasitics placement
    CHECK stall_net PASS dec_ready_q fanout 2 depth 0 endpoints 49 slack 227.2 ps, prod_ready_q fanout 5 depth 0 endpoints 29 slack 314.4 ps (SS setup, parasitics placement)

    CHECK_CORNER=FF CHECK_DESIGN=/var/cache/fde-build/fde/5_2_grt_shift.odb openroad -no_init -exit -threads 2 checks/stall_net.tcl
    corner FF, hold slack, parasitics placement
    CHECK stall_net PASS dec_ready_q fanout 2 depth 0 endpoints 49 slack 32.1 ps, prod_ready_q fanout 5 depth 0 endpoints 29 slack 10.3 ps (FF hold, parasitics placement)

This page is generated by ``checks/stall_report.py`` from the two runs above.
