R24: the release bars on both ECO configurations of the mended design
=====================================================================

A clone of commit fe1f551, with ``build`` linked to the build of R23 (the layouts of commit
408c01a; later commits change no stage input), ran ``signoff run signoff/nlb_tile_eco.toml -j 14
--release`` and then ``signoff run signoff/nlb_engine_eco.toml -j 14 --release``, alone on the
machine, on the installed sign-off 1.6d. The final DEFs were R23's (SHA-256 first digits: ECO'd
tile 62db78d9ce74, ECO'd engine dc7a1193c832).

=====================  ==========  ============  ===============================
Configuration          Time        Peak memory   Verdict
=====================  ==========  ============  ===============================
``nlb_tile_eco``       25 min      17.8 GB       SIGNOFF PASS, 31 passed
``nlb_engine_eco``     95 min      38.5 GB       SIGNOFF PASS, 32 passed
=====================  ==========  ============  ===============================

Report lines::

    PASS  lock         1 of 1 items passed, 0 s                                      (both)
    SIGNOFF PASS nlb_tile_eco: 31 passed; not applicable: antenna, levels, faults
    PASS  record       16 of 16 items passed, 0 s                                    (nlb_tile_eco)
    SIGNOFF PASS nlb_engine_eco: 32 passed; not applicable: antenna, faults
    PASS  record       17 of 17 items passed, 0 s                                    (nlb_engine_eco)

Both reports say release true. The record check compared each run's figures with those that
R23's runs wrote into ``runs/signoff.csv`` and passed, so the README's columns after the ECO
hold: setup at SS +2.2 ps in the ECO'd tile and +17.3 ps in the ECO'd engine, hold at FF +7.1
and +14.1 ps. In this clone the lock check compared the locked limits and passed; in R23's whole
runs, made in a clone with no lock beside it, it was not applicable. The engine's levels check
read the ECO'd tile's release run above.

The project's own rows in ``signoff/pending`` (the band-stage skew, R23) name no sign-off check,
and both release runs passed with them listed.

Unchecked: DRC ran on the windows that sign-off samples (97 of 484 at the tile, 810 of 4,050 at
the engine); the configurations before the ECO were not run with the release bars, since a
release applies to the ECO configurations as at release 1.0 (R18).
