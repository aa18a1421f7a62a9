==================
Sign-off excerpts
==================

Lines from the sign-off command's reports of one run of ``make test`` on a clean clone of the repository at the commit
that switched the top to six tiles (the clone had no locked folder beside it, so ``lock`` read N/A there; in the working
tree it passes). Paths are relative to that clone's ``build/``.

Sources only (``signoff-fast-tile``, ``signoff-fast-top``)::

    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        9 of 9 items passed, 34 s
    figures: bench_decisions_per_cycle=0.9952 bench_tiles=1 bench_window_cycles=83781
    SIGNOFF PARTIAL t1_tile (not signed off): 2 passed; ...

    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        15 of 15 items passed, 61 s
    figures: bench_decisions_per_cycle=5.9703 bench_tiles=6 bench_entries_per_cycle=5.9852 bench_window_cycles=1.0133e+05
    SIGNOFF PARTIAL fergana_t1 (not signed off): 2 passed; ...

Early sign-off on the placed DEFs (``early-tile``, ``early-top``)::

    PASS  placement    2 of 2 items passed, 10 s
    PASS  exceptions   3 of 3 items passed, 191 s
    PASS  constrained  19 of 19 items passed, 192 s
    PASS  sdc          20 of 20 items passed, 192 s
    figures: timed_endpoints=33195 exceptions=1 excepted_endpoints=0

    PASS  placement    2 of 2 items passed, 16 s
    PASS  exceptions   3 of 3 items passed, 181 s
    PASS  constrained  19 of 19 items passed, 182 s
    PASS  sdc          21 of 21 items passed, 183 s
    figures: timed_endpoints=37784 exceptions=8 excepted_endpoints=18140 max_delays_ns=11.111

Mutants (``mutants-tile``, ``mutants-top``, 12 cores)::

    t1_tile     all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
                control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    fergana_t1  all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
                control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The survivors are listed and explained in the test plan (section Mutation check). The whole CI set took 28 minutes, of
which the top's mutants took 13.
