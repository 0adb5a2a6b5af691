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

Release 1.0.1 layout, seeds 1 to 6
----------------------------------

On the layout of the release 1.0.1 run (``735e671``, the same final DEF as release 1.0) the drc check
ran again with seeds 1 to 6, each alone with its own output folder and four threads, after the
release run and beside the default draws of its two sign-off runs::

    signoff run signoff/mikkeli_me.toml --only drc --seed N -j 4 --out build/signoff-drc-seedN

============ ========== ================================================= ======
draw         windows    markers                                           judged
============ ========== ================================================= ======
default      126        95,530 in 14 rules that stock blocks break too    0
seed 1       126        97,399 in 17 such rules                           0
seed 2       126        96,485 in 16 such rules                           0
seed 3       126        94,355 in 15 such rules                           0
seed 4       126        95,228 in 17 such rules                           0
seed 5       126        93,187 in 15 such rules                           0
seed 6       126        94,401 in 16 such rules                           0
============ ========== ================================================= ======

Every draw passed (``PASS drc 3 of 3 items passed``), in 44 to 50 minutes each. Seeds 1 to 3 gave
the same marker counts as on the GDS of run 5. The windows were matched this time by their content:
a SHA-256 of each window's GDS records with the header dates left out, so that the same window drawn
twice gives the same sum. The default draw of ``make signoff`` and that of the release bars gave the
same 126 sums. The seven draws cover 336 different windows of the 630 (53% of the die); any two
share 44 to 63. The default draw and seeds 1 to 3 alone cover 270, where the earlier match by shape
centres had counted about 266.

Not run: the remaining 294 windows, and density rules, which the configuration does not ask for.

Release 1.2 layout, seeds 7 to 12
---------------------------------

On the layout of release 1.2 the drc check ran with the new seeds 7 to 12, each with its own output
folder and four threads, on the development build whose final DEF the release runs reproduced
(``04ca4828...``); the release run of ``485d80a`` gave the default draw::

    signoff run signoff/mikkeli_me_eco2.toml --only drc --seed N -j 4 --out build/signoff-drc-seedN

============ ========== ================================================= ======
draw         windows    markers                                           judged
============ ========== ================================================= ======
default      126        95,664 in 14 rules that stock blocks break too    0
seed 7       126        93,061 in 14 such rules                           0
seed 8       126        95,626 in 16 such rules                           0
seed 9       126        93,780 in 15 such rules                           0
seed 10      126        93,801 in 17 such rules                           0
seed 11      126        94,857 in 16 such rules                           0
seed 12      126        95,168 in 16 such rules                           0
============ ========== ================================================= ======

Every draw passed (``PASS drc 3 of 3 items passed``). Seeds 7 to 10 took 50 to 65 minutes each
beside the first release run; seeds 11 and 12, started again on 12-22 after being stopped on 12-21,
took 2,071 s and 2,971 s, the second beside the second release run. With the default draw that
makes seven draws on this layout.

``scripts/drc_windows.py`` counted the windows by content (run on 12-22 over all seven draws, 949 s
on four processes). It places each window file on the die's 30 x 21 grid of 9.69 x 9.89 um tiles by
its routing vias, and compares each layer's merged shapes over the tile and its 0.6 um halo. A
window of release 1.2 counts as checked if a passed draw covered it on this layout, or if its
content equals that of a window drawn and passed on release 1.1 or release 1.0.1:

============================  =====  =====
Windows of release 1.2        Count  Share
============================  =====  =====
drawn and passed on it        325    51.6%
carried from earlier layouts  42     6.7%
checked                       367    58.3%
unchecked                     263    41.7%
============================  =====  =====

With five draws the count was 295 drawn and 48 carried (343 checked); seeds 11 and 12 drew 30
more windows, six of which had counted as carried. Of release 1.1's 126 drawn windows 53 are
unchanged on release 1.2, and of release 1.0.1's 336 drawn windows 144 are unchanged; the two ECOs
changed the rest, since their routes and the fill that went back after them reach far beyond their
cells. The default draw takes the same 126 tiles on every layout. Map of release 1.2's windows,
north row first (D drawn and passed on it, c carried from an earlier layout, . unchecked)::

  20  D.cD....cDDDcD.D.cD.cDD..cDDD.
  19  D...c....DDD.Dc.D.c..D....D..D
  18  ...D..c..cDD..D..DD...D...ccD.
  17  .c.D..cD.DDDcD.c.....DDD..c...
  16  .........DDD.D..DD...DDc.DDcD.
  15  DD.......DDD.c....D..DDDDcDDD.
  14  ..........D..........DDDDDDDD.
  13  ...D..DDD..D..D....c.DDDcDDDD.
  12  ..D..DDDD.DD......DD.cDDDDDDc.
  11  ..DDDDDDDDDDDDDDDDDDDDDDDcc..D
  10  .DDDDDDDDD.DDDDcDDDDDDDDDD...c
   9  .DDDDDDDDDDDDDDDDDDDDDDDDDD...
   8  DDDDDDDDDD.DDcDDDD..DDDDDDD.c.
   7  DDDDDDDDDD..D.....cDDDDDDDDD..
   6  D.DDDDDDDD.D.D...DcDD.DDDDDDD.
   5  D..DDDDDDDD.D..c.....DDDDDcc..
   4  ....DDDDDDD.DD.cDDcDDDDDDDD...
   3  ...DDDDDDDD...D.DD.DDDDDDD....
   2  .....DDDD....D...c.DDDDDD....c
   1  ...D..D......D...DDDDDDDDD..c.
   0  ......DDDDD.....DD.DDDDDD.....

Not run: the 263 unchecked windows, among them 17 of the 30 in the south row, where the tile and
vector pin cells stand, and density rules, which the configuration does not ask for.

Release 2.0 layout, seeds 13 to 19
----------------------------------

On the layout of release 2.0 the drc check ran with the new seeds 13 to 19, each with its own
output folder, on a copy of the development build's final views (final DEF ``49ac3ad1...``, which
the release run reproduced), three or two threads each beside other work::

    signoff run signoff/mikkeli_me_rev2.toml -D build=COPY --only drc --seed N -j 3 --out DIR

============ ========== ================================================= ======
draw         windows    markers                                           judged
============ ========== ================================================= ======
default      126        95,888 in 16 rules that stock blocks break too    0
seed 13      126        96,812 in 16 such rules                           0
seed 14      126        96,438 in 15 such rules                           0
seed 15      126        94,847 in 16 such rules                           0
seed 16      126        96,142 in 16 such rules                           0
seed 17      126        96,354 in 15 such rules                           0
seed 18      126        95,586 in 16 such rules                           0
seed 19      126        96,618 in 15 such rules                           0
============ ========== ================================================= ======

Every draw passed (``PASS drc 3 of 3 items passed``), in 1,437 to 2,233 s each. The default draw is
the development sign-off's; the release run's ``make signoff`` and release bars drew the same
windows and passed. ``scripts/drc_windows.py`` over the eight draws (160 s on four processes)
counts 348 different windows drawn and passed on the new layout, 55.2% of the 630, and 282
unchecked. The new layout shares no window with the earlier ones, and their draws' folders were
not kept, so nothing is carried. The draws added 74, 38, 36, 28, 15, 17 and 14 new windows in
turn. Map of release 2.0's windows, north row first (D drawn and passed, . unchecked)::

  20  DD.....D.DDD.D.......D.D....D.
  19  ......D..DDD.DD......D.D..D...
  18  ...D...D.DDD..D...D..DD...D...
  17  ...D...D.DDD.D...D.D.DDD....D.
  16  ..D....DD.DDD.D....DDDDD...DD.
  15  ..D...D..DDD.D....D..DDDDDDDD.
  14  ..D..D....DD.........DDDDDDDD.
  13  ..D...D......DD......DDDDDDD..
  12  ..DDDD.D..D..DDD.DDD..DDDDDDD.
  11  .DDDDDDDDD.DDDDDDDDDDDDDDDD...
  10  .DDDDDDD.DDDDD..DDDDDDDDDDD...
   9  DDDDDDDDDDD.DDDDDDDDDDDDDD....
   8  .DDDDDDDDDD.DDDD.DD.DDDDDDD...
   7  DDDDDDDDDD.D........DDDDDDD...
   6  DDDDDDDDDDD..D..D.DD.DDDDDDD.D
   5  D.DD.DDDDDD..D...DDDDDDDDDD...
   4  ..DDDDDDDDD.....DDDDDDDDDDD...
   3  ..DD.D..DD.....D.DDDDDDDD..DD.
   2  ......DDDD...D...D..DDDDD....D
   1  D.....D.DD...D.DDD.DDDDDD.....
   0  ....D.DDDD...D.DDD.DDDDDD..D.D

The draws favour the logic in the middle rows. The north band's macro columns and the east edge
stay thinly drawn, and 13 of the 30 windows of the south row, where the pin-cell strips lie, are
unchecked. Not run: the remaining 282 windows, and density rules, which the configuration does not
ask for.
