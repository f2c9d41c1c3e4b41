Jeromite-FDE interface
======================

The equalizer ``fde`` has five valid/ready interfaces on ``clk``, a register
port on ``clk_reg``, two clocks with their resets, and the scan ports. Every
engine and decoder input is registered at its pin and every output leaves a
register, so no path runs from an input pin to an output pin. ``dec_ready`` and
``eng_prod_ready`` also reach their output skid buffers directly, because a
transfer happens in the cycle in which valid and ready are both high. Budgets are the
delays outside the equalizer, as input and output delays against the port's
clock, with a minimum of zero.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 8 8 26 30

   * - name
     - dir
     - width
     - clock
     - budget
     - meaning
     - bit layout
   * - ``clk``
     - in
     - 1
     -
     -
     - compute clock, 1.125 GHz
     -
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - compute reset, active low, shared with the engine
     -
   * - ``clk_reg``
     - in
     - 1
     -
     -
     - register clock, 200 MHz, asynchronous to ``clk``
     -
   * - ``rst_reg_n``
     - in
     - 1
     - async
     -
     - register reset, active low
     -
   * - ``eng_bin_valid``
     - in
     - 1
     - ``clk``
     - 360 ps
     - a pair of bins is offered
     -
   * - ``eng_bin_first``
     - in
     - 1
     - ``clk``
     - 360 ps
     - the pair is pair 0 of a block
     -
   * - ``eng_bin_data``
     - in
     - 48
     - ``clk``
     - 360 ps
     - bins X[2m] and X[2m+1], signed
     - [11:0] X[2m] I, [23:12] X[2m] Q, [35:24] X[2m+1] I, [47:36] X[2m+1] Q
   * - ``eng_bin_ready``
     - out
     - 1
     - ``clk``
     - 360 ps
     - the equalizer accepts a pair of bins
     -
   * - ``eng_prod_valid``
     - out
     - 1
     - ``clk``
     - 360 ps
     - a pair of products is offered
     -
   * - ``eng_prod_first``
     - out
     - 1
     - ``clk``
     - 360 ps
     - the pair is pair 0 of a block
     -
   * - ``eng_prod_data``
     - out
     - 56
     - ``clk``
     - 360 ps
     - products P[2m] and P[2m+1], signed
     - [13:0] P[2m] I, [27:14] P[2m] Q, [41:28] P[2m+1] I, [55:42] P[2m+1] Q
   * - ``eng_prod_ready``
     - in
     - 1
     - ``clk``
     - 360 ps
     - the engine accepts a pair of products
     -
   * - ``eng_time_valid``
     - in
     - 1
     - ``clk``
     - 360 ps
     - a pair of time samples is offered
     -
   * - ``eng_time_first``
     - in
     - 1
     - ``clk``
     - 360 ps
     - the pair is pair 0 of a returned block
     -
   * - ``eng_time_data``
     - in
     - 64
     - ``clk``
     - 360 ps
     - samples y[n0] and y[n1] of pair m, with n0 = rev9(2m) and n1 = n0 + 256, signed
     - [15:0] y[n0] I, [31:16] y[n0] Q, [47:32] y[n1] I, [63:48] y[n1] Q
   * - ``eng_time_ready``
     - out
     - 1
     - ``clk``
     - 360 ps
     - the equalizer accepts a pair of time samples
     -
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - 360 ps
     - LLRs of a pair of symbols are offered
     -
   * - ``dec_first``
     - out
     - 1
     - ``clk``
     - 360 ps
     - the pair is symbols 0 and 1 of a block
     -
   * - ``dec_llr``
     - out
     - 32
     - ``clk``
     - 360 ps
     - LLRs of symbols 2j and 2j+1, signed, L1 is 0 for BPSK
     - [7:0] L0(2j), [15:8] L1(2j), [23:16] L0(2j+1), [31:24] L1(2j+1)
   * - ``dec_ready``
     - in
     - 1
     - ``clk``
     - 360 ps
     - the decoder accepts a pair
     -
   * - ``est_valid``
     - in
     - 1
     - ``clk``
     - 440 ps
     - a word of the channel estimate is offered
     -
   * - ``est_first``
     - in
     - 1
     - ``clk``
     - 440 ps
     - the word is word 0 of an estimate
     -
   * - ``est_data``
     - in
     - 64
     - ``clk``
     - 440 ps
     - channel bins H[2w] and H[2w+1], Q1.15
     - [15:0] H[2w] I, [31:16] H[2w] Q, [47:32] H[2w+1] I, [63:48] H[2w+1] Q
   * - ``est_ready``
     - out
     - 1
     - ``clk``
     - 440 ps
     - the equalizer accepts a word
     -
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - 2.5 ns
     - access request
     -
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 2.5 ns
     - 1 for a write, 0 for a read
     -
   * - ``reg_addr``
     - in
     - 4
     - ``clk_reg``
     - 2.5 ns
     - register address
     -
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - 2.5 ns
     - write data
     -
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - 2.5 ns
     - access done
     -
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - 2.5 ns
     - read data, valid while ``reg_ack`` is high
     -
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable, constant in each mode
     -
   * - ``test_mode``
     - in
     - 1
     -
     -
     - holds the internal resets inactive, constant in each mode
     -
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``clk_reg``
     - 4 ns in ``shift``
     - chain inputs
     - bit i feeds chain i
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``clk_reg``
     - 4 ns in ``shift``
     - chain outputs
     - bit i ends chain i

The scan budgets are 40% of the 10 ns shift period. ``scan_in`` and
``scan_out`` take the clock of their chain. ``scan_out[i]`` is defined only in
``shift``: once chain i has shifted as many cycles as it has flops, it gives
the data shifted into ``scan_in[i]``, inverted when the chain has an odd number
of flops. In ``func`` it follows the last flop of its chain, which may have no
reset, so its value is free there and the top must not use it. The RTL drives
it with zeros; the chains exist only in the netlist.

Valid/ready transfers
---------------------

A transfer happens in a cycle in which valid and ready are both high at the
pins. A sender keeps valid and its data unchanged until the transfer. The
equalizer does so on every output. Its output valids never wait for ready, and
its input readies never wait for valid, so the engine and the estimator may
wait for ready before they raise valid. ``dec_ready`` and ``eng_prod_ready``
may wait for valid. The equalizer does not deadlock then, because each pipeline
advances while its output skid buffer is empty and so raises valid on its own.

.. list-table::
   :header-rows: 1
   :widths: 12 26 10 18 34

   * - interface
     - transfer
     - per block
     - first flag
     - ready low
   * - ``eng_bin``
     - bins 2m and 2m+1, natural order
     - 256
     - on pair 0
     - while ``eng_prod_ready`` holds the feedforward path, and at a block boundary while four blocks are outstanding
   * - ``eng_prod``
     - products of bins 2m and 2m+1
     - 256
     - on pair 0
     - the equalizer holds the pair
   * - ``eng_time``
     - samples rev9(2m) and rev9(2m) + 256
     - 256
     - on pair 0
     - while both slots of the sample buffer hold unread pairs
   * - ``dec``
     - LLRs of data symbols 2j and 2j+1
     - 224
     - on pair 0
     - the equalizer holds the pair
   * - ``est``
     - channel bins 2w and 2w+1
     - 256
     - on word 0
     - from the transfer of word 255 until the solve of that estimate has ended

A block's products are sent in the order of its bins, with exactly 256 pairs
for every block admitted. The engine returns each block's time samples as one
block of 256 pairs, in the order in which the products were sent. A returned
block gives 224 ``dec`` transfers, which start only after all 256 of its pairs
have been transferred.

The readies are registers, so each may stay low for a cycle or two after its
cause has gone. The table lists every cause. A block is outstanding from the
transfer of its first bin until its first time pair has been transferred, and
at most four blocks are outstanding. Pairs inside a block are never held back
for this.

A pair or word without its first flag is accepted and dropped while the
receiving unit waits for the start of a block or an estimate. That is the case
after a reset and after the last pair or word of the previous one. A pair with
``eng_bin_first`` always starts a new block, and a word with ``est_first``
restarts the estimate at word 0. Because ``est_ready`` is a register and the
equalizer learns of a transfer only a cycle later, ``est_ready`` drops for one
cycle whenever word 255 may have been taken, and rises again if it was not.
An estimator must therefore never take a low ``est_ready`` as the end of an
estimate. An engine that
sends blocks of any other length, or does not return every block, leaves the
equalizer's output unspecified until the next compute reset.

Register port
-------------

The register port is a four-phase request/acknowledge port, synchronous to
``clk_reg``. An access proceeds as follows.

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds them until ``reg_ack`` is high.
#. The equalizer performs the access and raises ``reg_ack`` one to four
   ``clk_reg`` cycles later. ``reg_rdata`` is valid while ``reg_ack`` is high.
   For a read it holds the register. For a write it holds the register's new
   value, so a write to a read-only or unused address returns the unchanged
   contents.
#. The master drops ``reg_req``.
#. The equalizer drops ``reg_ack`` at the first ``clk_reg`` edge at which
   ``reg_req`` is low. The master may raise ``reg_req`` for the next access
   once ``reg_ack`` is low.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 18 38

   * - address
     - name
     - access
     - reset value
     - use
   * - 0x0
     - ``CONTROL``
     - rw
     - 0x0000_0002
     - modulation, feedback enable and the clear of the stall flag
   * - 0x1
     - ``NOISE_VARIANCE``
     - rw
     - 0x0000_0000
     - noise variance for the solver
   * - 0x2
     - ``STATUS``
     - ro
     - 0x0000_0000
     - coefficient sets, solves and the decoder stall flag
   * - 0x3 to 0xF
     -
     - ro
     - 0x0000_0000
     - read 0, writes ignored

.. list-table::
   :header-rows: 1
   :widths: 20 10 20 40 10

   * - register
     - bits
     - field
     - meaning
     - from
   * - ``CONTROL``
     - [0]
     - ``modulation``
     - 0 for pi/2-BPSK, 1 for pi/2-QPSK
     - 1.0
   * - ``CONTROL``
     - [1]
     - ``feedback_enable``
     - 1 for decision feedback, 0 for zero taps and share
     - 1.0
   * - ``CONTROL``
     - [2]
     - ``stall_clear``
     - 1 clears ``decoder_stalled`` (section *Decoder stall flag*), 0 has no effect, reads 0
     - 1.3
   * - ``CONTROL``
     - [31:3]
     -
     - read 0, writes ignored
     -
   * - ``NOISE_VARIANCE``
     - [31:0]
     - ``noise_variance``
     - unsigned, Q2.30, the scale of \|H\|^2
     - 1.0
   * - ``STATUS``
     - [0]
     - ``active_set``
     - set used by blocks now starting
     - 1.0
   * - ``STATUS``
     - [1]
     - ``solve_running``
     - a solve is in progress
     - 1.0
   * - ``STATUS``
     - [2]
     - ``swap_pending``
     - a new set waits for the next block
     - 1.0
   * - ``STATUS``
     - [3]
     - ``decoder_stalled``
     - the decoder has held back an offered pair since the last clear or compute reset
     - 1.3
   * - ``STATUS``
     - [7:4]
     - ``solve_order``
     - the order that the last solve's Levinson recursion reached, 0 to 8
     - 1.1
   * - ``STATUS``
     - [15:8]
     -
     - read 0
     -
   * - ``STATUS``
     - [31:16]
     - ``solve_count``
     - solves completed since the compute reset, wraps at 2^16
     - 1.0

The column *from* gives the release that adds each field. Release 1.2 adds
none. In the releases before it, a field's bits read 0 and writes to them are
ignored, so ``CONTROL[2]`` and ``STATUS[3]`` read 0 in releases 1.0 to 1.2,
and ``STATUS[7:4]`` in release 1.0.

``CONTROL`` and ``NOISE_VARIANCE`` reach the solver as the settings. The
modulation takes effect with the coefficient set that the next solve
produces, not with the write.

``solve_order`` is 8 when the recursion solved every order. It is less when
the recursion stopped at the prediction-error floor or at a reflection
coefficient of magnitude one, and then gives the last order whose taps were
kept (chapter *Solver arithmetic*, section Levinson recursion). A solve with
``feedback_enable`` at 0 runs no order and gives 0. The field reads 0 from
the compute reset until the first solve after it completes. It changes in the
same ``clk`` cycle as ``solve_count`` and crosses to ``clk_reg`` with the rest
of ``STATUS`` under the bounds below, so a read never shows the count of one
solve with the order of another.

Settings and status crossing
----------------------------

The registers and the compute side are linked by two handshakes, each of
which holds its data until acknowledged. Seen at the ports, the crossing
gives the bounds below.

* A write is held by the compute side at most 16 ``clk_reg`` cycles after its
  ``reg_ack`` rises, even when a transfer was in progress.
* The compute side always holds the contents of ``CONTROL`` and
  ``NOISE_VARIANCE`` as they were at one moment, never one register from one
  write and the other from an older state.
* A read returns ``STATUS`` as it stands at the ``clk_reg`` edge that performs
  the access, and that is the compute side's status of at most 16 ``clk_reg``
  cycles before that edge. A change shorter than that may not be seen, but the
  latest status is always shown.
* A read of ``STATUS`` in the cycle in which a status transfer arrives returns
  the whole old or the whole new status.

A solve starts, and captures the settings, within four ``clk`` cycles of the
transfer of its estimate's word 255, provided the compute side has received
settings since its reset. A write whose ``reg_ack`` rises at least 16
``clk_reg`` cycles before that transfer is used by that solve. A write whose
``reg_ack`` rises more than one ``clk_reg`` cycle after it is not, and applies
to the next solve. A write in between may go either way.

Decoder stall flag
------------------

A decoder stall is a ``clk`` cycle in which ``dec_valid`` is high and
``dec_ready`` is low at the pins, that is a cycle in which the decoder holds
back an offered pair. A ``dec_ready`` that waits for ``dec_valid`` therefore
stalls in the cycle in which the valid rises, and one that equals
``dec_valid`` in every cycle never stalls. The flag ``decoder_stalled`` is
kept on the compute side and changes only at rising edges of ``clk``. At the
edge that ends cycle n it becomes

#. 0 if the compute domain is in reset in cycle n,
#. else 1 if cycle n is a stall,
#. else 0 if the compute side takes a settings transfer that carries a clear in
   cycle n,
#. else it keeps its value.

A stall in cycle n thus sets the flag from cycle n+1 on. A clear taken in
cycle n clears the stalls of cycle n-1 and earlier, and a stall in cycle n or
later sets the flag again, because it counts after the clear. The reference
model's ``fde_model.stall.stall_flag`` gives the flag in every cycle from
these inputs.

A write to ``CONTROL`` with bit 2 set raises a clear request on the register
side. The write also sets bits 1 and 0 as any write does, so a clear that keeps
the settings writes their current values with it. The request is taken by the
next settings transfer that starts, which carries it to the compute side, and
it stays raised until then. A clear is therefore never lost when writes are
merged: a transfer that carries the latest contents of the registers also
carries a clear if any write since the previous transfer started raised one,
a later write with bit 2 at 0 does not withdraw it, and a clear written while
a transfer is in progress goes with the further transfer. Two clears merged
into one transfer clear the flag once.

``STATUS[3]`` shows the flag under the bounds of *Settings and status
crossing*, counted from the ``clk`` edge at which the flag changes. The flag
holds a stall, however short, until a clear is taken after it, so a read first
seen 16 ``clk_reg`` cycles or more after the flag was set returns 1 unless such
a clear was taken in between. A clear is taken at most 16 ``clk_reg`` cycles after
the ``reg_ack`` of its write rises, and the status that shows it returns within
16 more. A read whose request is first seen 32 ``clk_reg`` cycles or more after
that ``reg_ack`` rose therefore returns ``STATUS[3]`` at 0 if no stall has
occurred since that ``reg_ack`` rose.

Resets
------

Each reset passes a two-stage synchronizer of its own clock. A domain is in
reset from the third or fourth rising edge of its clock after its reset pin
falls until the third or fourth rising edge after the pin rises. The compute
reset must be held for at least 16 ``clk`` cycles and the register reset for
at least four ``clk_reg`` cycles. Transfers in the cycles before the domain is
in reset are lost with the rest of its state. The stall flag's clear by a
register reset, in the table below, assumes that ``clk`` runs through that
reset, since a settings transfer started before the reset is then taken before
the register domain enters it. The status read back after a register reset
holds with ``clk`` stopped as well.

While a domain is in reset, every valid, ready, first and ``reg_ack`` output
of that domain is 0, and no transfer or access is accepted. Data outputs are
unspecified while their valid is 0. The other domain goes on working.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - seen at the ports
     - ``rst_n`` alone
     - ``rst_reg_n`` alone
   * - engine, decoder and estimator ports
     - every block, pair and estimate inside the equalizer is lost, and none of it appears after the reset, whatever the readies did during it
     - unaffected
   * - register port
     - unaffected
     - an access in progress ends
   * - ``CONTROL``, ``NOISE_VARIANCE``
     - keep their values, and a clear request of the stall flag stays raised
     - reset values, and a clear request of the stall flag is raised
   * - settings used by the next solve
     - the registers' contents, fetched after the reset
     - the reset values, once they have crossed
   * - solve in progress
     - abandoned, and the estimate must be sent again
     - finishes with the settings it captured
   * - coefficient sets
     - default set, set 0 active, no swap pending
     - unaffected
   * - ``decoder_stalled`` on the compute side
     - 0, until a stall after the reset
     - kept until the reset values cross, then cleared by the request that they carry
   * - ``STATUS``
     - old value until zero status arrives
     - 0 until the current status arrives
   * - ``STATUS[3]``
     - reads 0 from 16 ``clk_reg`` cycles after the reset ends until a stall after the reset
     - reads 0 from 32 ``clk_reg`` cycles after the reset ends if no stall has occurred since the reset ended; until then 0 or the flag from before the reset

Both bounds on the crossing apply after each reset, counted from the end of
the reset, or from the later end where a compute reset and a register reset
overlap. ``STATUS`` reads 0 after a register reset until the current status
has arrived. After ``rst_n`` ends, the register side receives the zero status
within 16 ``clk_reg`` cycles, and the compute side then fetches the settings,
so no solve starts with stale or missing settings. After ``rst_reg_n`` ends,
the register side sends its reset values, and the current status returns
within 16 ``clk_reg`` cycles. A status transfer in progress when the register
domain enters reset is dropped, and every status that ``STATUS`` shows after
the reset was taken by the compute side after the reset ended. A clear request
raised by a write or by ``rst_reg_n`` goes with the next settings transfer that
starts, whichever domain is reset in between, so ``rst_n`` never loses a clear
and the register reset clears the flag as a clear write would.

In the first cycle after each reset the ports behave as in the table below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - port
     - first cycle after the reset
   * - ``eng_bin_ready``
     - high by the fourth ``clk`` edge after ``rst_n`` rises, a pair with ``eng_bin_first`` starts block 0 and a pair without it is dropped
   * - ``eng_time_ready``
     - high by the fourth edge, the tag queue is empty, so a returned block is accepted and dropped
   * - ``est_ready``
     - high by the fourth edge, a word with ``est_first`` starts an estimate
   * - ``eng_prod_valid``, ``dec_valid``
     - low until data reaches them
   * - ``eng_prod_ready``, ``dec_ready``
     - may be high or low, and are ignored during the reset
   * - ``reg_ack``
     - low until a request is performed. A request held high across the reset is performed once the reset ends, a write with its data after the reset values, and a read from the reset values
   * - ``reg_rdata``
     - ``CONTROL`` 0x0000_0002, ``NOISE_VARIANCE`` 0, ``STATUS`` 0 until the status arrives

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - register write during a solve
     - The solve uses the settings captured at its start. The write applies to the next solve.
   * - write while a settings transfer is in progress
     - The writes are merged. One further transfer carries the latest contents of both registers, and intermediate values may never reach the compute side. A clear of the stall flag is not an intermediate value: if any merged write sets ``CONTROL[2]``, that transfer carries the clear.
   * - ``rst_reg_n`` during a status transfer
     - The transfer is dropped, also when the register side had already taken it. ``STATUS`` reads 0 until the compute side's current status has crossed, within 16 ``clk_reg`` cycles after the reset ends, and never the status from before the reset.
   * - clear of the stall flag meets a stall
     - A stall in the cycle in which the compute side takes the clear, or later, is kept, and ``STATUS[3]`` reads 1 again. Earlier stalls are cleared. A stall between the clear's ``reg_ack`` and the 16th ``clk_reg`` cycle after it may go either way.
   * - estimate offered during a solve
     - The offered word waits, because ``est_ready`` stays low until the solve ends.
   * - solve's write waits while ``dec_ready`` is held low
     - The write waits until the blocks of the idle set have left the filter, and ``est_ready`` stays low until then, without limit.
   * - which set a block uses
     - Every block, products and LLRs alike, uses exactly one complete set, the set that is active when its first bin arrives. Until the first solve ends, that is the default set.
   * - first bin near the end of a solve
     - A block whose first bin transfers in or after the cycle in which ``est_ready`` rises uses the new set. Within the four cycles before that, either set.
   * - second solve before the swap
     - When the second solve's write is granted before any block has used the first solve's set, the pending swap is cancelled and that set is overwritten. A block whose first bin transfers during the second solve uses the first solve's set or the set of the block before it. Blocks after the second solve ends use its set.
   * - first bin in the grant cycle
     - The swap happens first and the block uses the new set. The solve then waits until the newly idle set has drained, and writes that one.
   * - stall across a swap
     - No effect but timing. Every block keeps its set, and no product or LLR is lost or repeated.
   * - four blocks outstanding
     - ``eng_bin_ready`` is low at the next first bin until a block's first time pair has been transferred.
   * - time block with the tag queue empty
     - Accepted and dropped, with no LLRs. The next time block with a tag is processed normally.
   * - ``dec_ready`` or ``eng_prod_ready`` waits for valid
     - Allowed. The valid rises without ready. The cycle in which ``dec_valid`` rises with ``dec_ready`` low is a stall and sets ``decoder_stalled``.
   * - transfers on different ports in one cycle
     - Independent, the order is free.
   * - register access and ``clk`` traffic
     - Independent, the order is free.
