Run time of the top's DRC with the extra rules
==============================================

Sign-off's DRC on IHP runs the kit's main deck and its extra rules, split into
decks ``extra0`` to ``extra5``. On the top, ``extra0`` and ``extra4`` took two
to three hours each (6,621 s for the whole DRC in run ``rel4``), and on a
slower machine they did not finish within sign-off's 180 minutes. The slice's
whole DRC took 1,979 s, and the top's without the extra rules 927 s.

Cause
-----

Every cell of the kit has a substrate-tie Activ rail that merges with its
neighbours' along the row, and each ``sg13g2_fill_1`` and ``sg13g2_fill_2``
adds an n+ Activ stub that abuts that rail. With only those two fill cells,
each pair of rows became one Activ polygon as long as the row: about 7,000
vertices over 1,027 um in the slice, and about 25,000 vertices over 4,249 um
in the top, whose 77 rows hold 151,380 fill cells (a median of 1,970 a row,
against 498 in the slice's 345 rows). Some rules compare each stub or gate
against the whole polygon, so their time grows about as the square of the
fill count in a row. The slow statements, timed one by one in copies of the
decks (one thread, flat, as sign-off runs them):

=============== ====================================================== =========== ===========
deck            statement (layers)                                     fill_1/2    widest first
=============== ====================================================== =========== ===========
slice extra4    ``NAct.ext_interacting(Abut_PWell_Tie)`` for LU.c      1,596 s     137 s
                (Activ, pSD, nSD, NWell, Cont, GatPoly)
slice extra4    whole deck                                             1,949 s     466 s
slice extra0    ``Act.c``, ``GatPoly.ext_enclosed(Act_Nsram, 0.23)``   1,205 s     335 s
slice extra0    ``pSD.d``, ``pSD.ext_separation(NAct_PWell, 0.18)``    148 s       28 s
slice extra0    whole deck                                             1,906 s     773 s
slice extra0-4  all five decks                                         5,318 s     2,284 s
top extra4      LU.c statement, on a copy without slices and SRAMs     > 4,548 s   883 s
top extra0      ``Act.c``, same copy with the SRAM marker layer        > 3,350 s   1,757 s
=============== ====================================================== =========== ===========

(> : stopped unfinished.) Strips of 80 rows of fill alone, through the whole
extra deck, confirm the square: fill_2 rows of 250, 500 and 1,000 um took
225, 436 and 1,881 s, and fill_8 rows of 1,000 um 172 s. The supply grid
plays no part: ``extra4`` reads only Activ, GatPoly, Cont, nSD, pSD, NWell and
their blocking layers, and no statement of ``extra0`` that reads Metal5,
TopMetal1 or TopMetal2 came near the top of the timings. Peak memory stayed
between 1.3 and 3.1 GB in these runs.

Fix
---

Commit ``c646c47`` fills both levels with ``sg13g2_fill_8`` and
``sg13g2_fill_4`` first (``FILL_CELLS``), which the flow's fill step and the
ECO's both use. The fill cells draw the same rails, NWell, pSD, contacts and
Metal1 (an XOR of those layers on the slice's copy was empty), with far fewer
stubs. No deck found a marker on the refilled copies (the slice's ``extra0``
to ``extra4``, the main deck's front end, and the top's ``extra4`` and
``extra0``). ``patience`` stays at its default in both configurations.

What is left and what was not run
---------------------------------

- The top's rows are still 4,250 um long, so its ``extra4`` and ``extra0``
  still took 1,234 s and 2,421 s on the refilled copy. Splitting the rows was
  not tried.
- On the top, ``Act.c`` depends on the SRAM marker layer that sign-off keeps
  for each black-boxed SRAM (22 s without it, 1,757 s with it). A deck of that
  rule alone did not show the effect, so the mechanism is not explained.
- The top's figures come from a copy of run ``b1``'s GDS without the slices
  and SRAMs, refilled by script, not from a sign-off run. The main deck's back
  end and ``extra5`` were not run on the refilled copies. Run ``rel6`` is the
  first build with the new fill (*Release runs*).
