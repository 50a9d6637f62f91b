R18: the release bars on both ECO configurations from a clean clone
===================================================================

A fresh clone of commit cfa5de0, with ``build`` linked to an empty folder, ran ``make route-tile
route-engine eco-tile eco-engine`` (613 s), then ``signoff run signoff/nlb_tile_eco.toml -j 14
--release`` and ``signoff run signoff/nlb_engine_eco.toml -j 14 --release``, alone on the
machine, in 1 h 36 min 51 s with a largest process of 38,794,508 kB resident. Every final DEF
equalled R12's, R14's and R15's (SHA-256 first digits 7d739405e8c4, f854173ac8a1,
3a8af5ae53d0, bd48478cd036), and both built ECO patches equalled the committed ones.

Report lines::

    SIGNOFF PASS nlb_tile_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS nlb_engine_eco: 32 passed; not applicable: antenna, faults

Both reports say release true. Their figures equal the README's columns for R14 and R15: tile
setup and hold at SS +3.5 and +30.5 ps, at FF +115.1 and +9.9 ps (98,540 cells, utilization
63.18%, IR drop 0.26%, DRC 0); engine +16.9 and +36.4 ps at SS, +262.4 and +12.9 ps at FF
(75,962 cells).

Unchecked: DRC ran on the windows that sign-off samples (tile 97 of 484); the pre-ECO
configurations were not run again here (R16 ran them).
