Trial 24: the sign-off runs and own checks of releases 1.2 and 1.3 on release 1.4's build
=========================================================================================

Trial 24 runs ``make signoff-earlier`` of commit b845bce, at eight threads, on
the build folder of trial 22 in ``/work/main``, in which releases 1.2, 1.3 and
1.4 stand as trial 22 built them. Trials 22 and 23 rebuilt releases 1.2 and 1.3
with their released digests but ran only release 1.4's sign-off and own
checks. The commits since trial 22's stage inputs (6ceea04) change records and
documents alone, and every stage of releases 1.2 and 1.3 was current::

    build/fde/1_synth.v is current
    ...
    build/fde_eco2/6_final.odb is current

The hand-off files had their released digests::

    a6ed0037c3b50c70887277ce2ab54d69c3370fc2ad224370be38a1d66f6b9371  build/fde/6_final.def
    d80fab314178516c39fd826bb2f09bb525fe37eb00f2c550d2883de61df94159  build/fde/6_final.gds
    91984775ed3d935ce6f611411fa4615a5ab8c679195e5d19dc12c25965b864c4  build/fde_eco2/6_final.def
    32b7d62f5a83f12f1e8179b4cd46056e7fc3c046c5296c37f3b2bd8610c97bd2  build/fde_eco2/6_final.gds

The make ran from about 03:31 to 04:12 UTC (41 min) and ended with status 0.
Both sign-off runs compared the lock::

    PASS  lock         1 of 1 items passed, 0 s
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    SIGNOFF PASS fde_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures, as printed::

    fde:      synth_cells=68616 power_mw=80.072 setup_slack_ns=0.01519 hold_slack_ns=0.008001
              timed_endpoints=43930 excepted_endpoints=170 wire_length_um=5.829e+05
    fde_eco2: synth_cells=68793 power_mw=80.064 setup_slack_ns=0.01519 hold_slack_ns=0.007993
              timed_endpoints=43940 excepted_endpoints=175 wire_length_um=5.8348e+05

Both ``record`` checks passed (23 of 23), so the figures equal the recorded
ones and ``runs/signoff.csv`` was left unchanged. The own checks of
``make check-release`` (release 1.2) and ``make check-eco2`` (release 1.3)
printed::

    CHECK clock_tree PASS skew clk SS 23.9 ps within 35 ps; port registers within 44.0 ps of the mean
    CHECK stall_net PASS dec_ready_q ... slack 228.5 ps, prod_ready_q ... slack 351.7 ps (SS setup)
    CHECK stall_net PASS dec_ready_q ... slack 14.1 ps, prod_ready_q ... slack 21.1 ps (FF hold)
    CHECK scan PASS 16 chains, 10800 of 10800 scan flops, 201 spare flops in them, ...
    CHECK slvt_share PASS 8.9% SLVT (6666 of 75017 cells, 17172 LVT), limit 35%
    CHECK utilization PASS start 52.1% (2_2_floorplan.odb), 54.5% (6_final.odb), ...
    CHECK liberty_arcs PASS SS: 1240 arcs compared, tolerance 3 ps; ...
    CHECK liberty_arcs PASS FF: 1240 arcs compared, tolerance 3 ps; ...
    CHECK xprop PASS 0 unknown samples on 8 control outputs over 800 cycles after reset; ...
    CHECK xprop PASS ... the plain four-state run's 318 unknown samples are proved ...
    CHECK eco2_margins PASS setup 15.0 ps at SS, hold at FF, slew and capacitance within 95% of the limits
    CHECK eco2_margins FAIL 2 misses: setup at spare_flop_clk_25/D; setup of the set term
    the margin check failed on the bad case, as it must
    CHECK clock_tree PASS skew clk SS 23.8 ps within 35 ps; port registers within 44.0 ps of the mean
    CHECK stall_net PASS dec_ready_q ... slack 227.3 ps, prod_ready_q ... slack 351.8 ps (SS setup)
    CHECK stall_net PASS dec_ready_q ... slack 14.3 ps, prod_ready_q ... slack 21.1 ps (FF hold)
    CHECK scan PASS 16 chains, 10800 of 10800 scan flops, 201 spare flops in them, ...

followed by release 1.3's SLVT, utilization, Liberty and four-state checks,
which passed with release 1.2's figures. The FAIL line is the bad case of the
margin check, run on a tightened SDC, which must fail. Release 1.2's figures
equal those of the README's Release 1.2 table (trial 18), and release 1.3's
those of trial 21's record.

The release runs of both releases then ran on the same build, each with an
``--out`` folder of its own, from about 04:13 to 04:34 UTC::

    signoff run signoff/fde.toml --release --out build/signoff/fde_release -j 8
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/fde_eco2.toml --release --out build/signoff/fde_eco2_release -j 8
    SIGNOFF PASS fde_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the same figures as the runs above.
