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

The wires are timed from the extracted parasitics in ``build/fde/6_final.spef``.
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
     - 248.9 ps at ``u_feedback.u_gate_product.u_icg/ENA``
   * - worst hold slack at FF
     - 26.5 ps at ``u_solver.u_levinson.bus_real[2][1]$_DFFE_PP_/SI``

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
     - 248.9
     - 230.7
   * - clock-gate enable
     - ``u_feedback.u_gate_loop.u_icg``
     - 1
     - 254.2
     - 228.0
   * - clock-gate enable
     - ``u_feedback.u_gate_presum.u_icg``
     - 1
     - 257.1
     - 225.9
   * - clock-gate enable
     - ``u_feedback.u_gate_soft.u_icg``
     - 1
     - 276.2
     - 211.9
   * - clock-gate enable
     - ``u_feedback.u_skid.u_gate_output.u_icg``
     - 1
     - 277.7
     - 199.3
   * - clock-gate enable
     - ``u_feedback.u_gate_partial.u_icg``
     - 1
     - 282.4
     - 208.4
   * - clock-gate enable
     - ``u_feedback.u_gate_capture.u_icg``
     - 1
     - 285.7
     - 205.3
   * - clock-gate enable
     - ``u_sample_buffer.u_gate_read.u_icg``
     - 1
     - 318.9
     - 181.2
   * - clock-gate enable
     - ``u_feedback.u_skid.u_gate_skid.u_icg``
     - 1
     - 375.4
     - 160.3
   * - macro address or control pin
     - ``u_sample_buffer.u_sample_3.u_macro``
     - 9
     - 253.3
     - 64.8
   * - macro address or control pin
     - ``u_sample_buffer.u_sample_2.u_macro``
     - 9
     - 253.8
     - 66.9
   * - macro address or control pin
     - ``u_sample_buffer.u_sample_1.u_macro``
     - 9
     - 271.4
     - 78.8
   * - macro address or control pin
     - ``u_sample_buffer.u_sample_0.u_macro``
     - 9
     - 311.5
     - 82.6
   * - register D pin
     - ``u_feedback.u_skid.skid_valid``
     - 1
     - 439.4
     - 145.6
   * - register D pin
     - ``u_feedback.u_skid.out_valid``
     - 1
     - 465.6
     - 141.8
   * - register D pin
     - ``u_feedback.block_done``
     - 1
     - 590.4
     - 82.7
   * - register scan input
     - ``u_solver.u_levinson.bus_real``
     - 1
     - 719.8
     - 26.5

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
     - 308.6 ps at ``u_feedforward.u_multiply_gate.u_icg/ENA``
   * - worst hold slack at FF
     - 9.6 ps at ``u_solver.u_levinson.bus_real[6][10]$_DFFE_PP_/SI``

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
     - 308.6
     - 207.5
   * - clock-gate enable
     - ``u_feedforward.u_input_gate.u_icg``
     - 1
     - 325.9
     - 198.5
   * - clock-gate enable
     - ``u_feedforward.u_skid_gate.u_icg``
     - 1
     - 343.4
     - 179.6
   * - clock-gate enable
     - ``u_feedforward.u_coefficient_gate.u_icg``
     - 1
     - 350.8
     - 179.7
   * - clock-gate enable
     - ``u_feedforward.u_round_gate.u_icg``
     - 1
     - 364.1
     - 172.4
   * - clock-gate enable
     - ``u_feedforward.u_head_gate.u_icg``
     - 1
     - 458.5
     - 131.4
   * - macro address or control pin
     - ``u_coefficient_banks.u_bank_a.u_macro``
     - 9
     - 354.9
     - 75.9
   * - macro address or control pin
     - ``u_coefficient_banks.u_bank_b.u_macro``
     - 9
     - 357.9
     - 78.2
   * - register D pin
     - ``u_coefficient_banks.read_unit_q``
     - 1
     - 311.5
     - 150.9
   * - register D pin
     - ``u_coefficient_banks.read_tag_q``
     - 1
     - 362.5
     - 151.9
   * - register D pin
     - ``u_feedforward.skid_valid``
     - 1
     - 664.5
     - 50.1
   * - register D pin
     - ``u_feedforward.eng_prod_valid``
     - 1
     - 668.9
     - 54.2
   * - register scan input
     - ``u_solver.u_levinson.bus_real``
     - 1
     - 721.7
     - 9.6

Runs
----

Database ``build/fde/6_final.odb``, SPEF ``build/fde/6_final.spef``.

::

    CHECK_CORNER=SS CHECK_DESIGN=build/fde/6_final.odb CHECK_SPEF=build/fde/6_final.spef openroad -no_init -exit -threads 2 checks/stall_net.tcl
    corner SS, setup slack, parasitics 6_final.spef
    CHECK stall_net PASS dec_ready_q fanout 2 depth 0 endpoints 49 slack 248.9 ps, prod_ready_q fanout 5 depth 0 endpoints 29 slack 308.6 ps (SS setup, parasitics 6_final.spef)

    CHECK_CORNER=FF CHECK_DESIGN=build/fde/6_final.odb CHECK_SPEF=build/fde/6_final.spef openroad -no_init -exit -threads 2 checks/stall_net.tcl
    corner FF, hold slack, parasitics 6_final.spef
    CHECK stall_net PASS dec_ready_q fanout 2 depth 0 endpoints 49 slack 26.5 ps, prod_ready_q fanout 5 depth 0 endpoints 29 slack 9.6 ps (FF hold, parasitics 6_final.spef)

This page is generated by ``checks/stall_report.py`` from the two runs above.
