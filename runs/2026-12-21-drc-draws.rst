DRC over further windows
========================

The sign-off runs the kit's deck on 126 of the die's 630 windows, drawn by the command, and
``--seed`` draws others. On the layout of release 1.0 we ran the drc check with seeds 1, 2 and 3,
each alone with its own output folder, beside the default draw of the release run::

    signoff run signoff/mikkeli_me.toml --only drc --seed N -j 4 --out build/signoff-drc-seedN

The three seeded runs read the GDS of sign-off run 5 (``4b16081``), because they ran while the
release run was building its own. The release layout is the same design: its DEF is bit for bit that
of run 5, and the two GDS files differ in 1,338 bytes, every one of them inside the date fields of the
library and structure headers, which a short comparison of the GDS records showed.

============ ========== ================================================= ======
draw         windows    markers                                           judged
============ ========== ================================================= ======
default      126        95,530 in 14 rules that stock blocks break too    0
seed 1       126        97,399 in 17 such rules                           0
seed 2       126        96,485 in 16 such rules                           0
seed 3       126        94,355 in 15 such rules                           0
============ ========== ================================================= ======

Every draw passed (``PASS drc 3 of 3 items passed``). The draws overlap: matching the windows by the
centre of their first-metal shapes on a 2 um grid, the four cover about 266 different windows of the
630, 42% of the die, and any two share 50 to 61. A few windows over the SRAMs hold no first-metal
shapes and could not be told apart by that match, so the count may be short by a few. The runs took
an hour each on four threads, three at a time beside the release run.

Not run: the remaining windows (about 364), and density rules, which the configuration does not ask
for.
