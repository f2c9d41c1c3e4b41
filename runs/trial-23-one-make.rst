Trial 23: release 1.4 in one make of one commit
===============================================

Trial 23 runs ``make signoff`` and then ``make release`` of commit 6dde846 in
a fresh clone with no build folder, in ``/var/cache/jeromite/r16/t23/fde``
(31 characters, as trials 19 and 21) beside a link to the locked files, on
trial 22's machine at eight threads. Its stage inputs are those of 6ceea04,
which trial 22 built in two makes. The commits after 6dde846 change records
and documents alone.

``make signoff`` ran from 00:11:27 to 02:35:55 UTC, 2 h 24 min at a peak of
26.3 GB, and ended with status 0. The longest stages::

    build/fde/3_1_global.odb        372 s
    build/fde/5_3_route.odb        1583 s
    build/fde/5_4_eco.odb          1878 s
    build/fde_eco2/6_final.odb     1294 s
    build/fde_eco3/6_final.odb      242 s

Each release came out with the digests of its release notes::

    a6ed0037c3b50c70887277ce2ab54d69c3370fc2ad224370be38a1d66f6b9371  build/fde/6_final.def
    d80fab314178516c39fd826bb2f09bb525fe37eb00f2c550d2883de61df94159  build/fde/6_final.gds
    91984775ed3d935ce6f611411fa4615a5ab8c679195e5d19dc12c25965b864c4  build/fde_eco2/6_final.def
    32b7d62f5a83f12f1e8179b4cd46056e7fc3c046c5296c37f3b2bd8610c97bd2  build/fde_eco2/6_final.gds
    7357852bd54a5092cb544abaed8495c73222a8be35277f29566daabde0c1bc61  build/fde_eco3/6_final.def
    5994fdee08d4381a1f59bf46dfc532bc6eadc61e276f0a44354534290a5520a4  build/fde_eco3/6_final.gds

Release 1.4's stage printed trial 22's allocation and count (7 nets,
``nets_rerouted`` 7) and routed the nets in 186 s, two attempts, none
released. The sign-off run, with the lock compared::

    PASS  lock         1 of 1 items passed, 0 s
    SIGNOFF PASS fde_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its 21 recorded figures equal trial 22's, so ``runs/signoff.csv`` was written
unchanged. Every own check of ``make check-eco3`` passed with trial 22's
figures, and the margin check failed on its bad case as it must.

``make release`` then ran on the same build from 02:35:55 to 02:47:21 UTC
and ended with status 0::

    SIGNOFF PASS fde_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole run, both makes, took 9,354 s.

The sign-off runs and own checks of releases 1.2 and 1.3 were not run on this
build (``make signoff-earlier``).
