Rebuilds of release 1.0 (run b1)
================================

Release 1.0 (run ``rel4``) did not repeat on another machine. A clean
``make signoff NUM_CORES=8`` of commit ``8865a1b`` there gave the slice
SIGNOFF PASS and the top SIGNOFF FAIL (its extra-rule DRC decks timed out,
and its ``record`` check read 4% less wire and 20 more excepted endpoints).
The layouts parted from rel4's from placement on. This record finds where
builds part and why, on a machine of the same kind (15 cores, 47 GB), and
with the stage digits of ``scripts/stage_digits.py``: the SHA-1 of every
stage database and view, without Yosys's source attributes (which hold the
clone's path) and the dates of the SPEF and GDS.

Run ``b1``
----------

``make abstract-slice NUM_CORES=8`` and then ``make final-top NUM_CORES=6``
in a fresh clone of commit ``8865a1b`` (``/work/b1``), with an empty
``build/`` and nothing from outside the repository. Against the rebuild of
the same commit on the other machine (digits from its report):

================================ ============= ============= =========
slice stage                      other machine ``b1``        same
================================ ============= ============= =========
``2_floorplan.odb``              ``0feb85c1``  ``0feb85c1``  yes
``3_1_place_gp_skip_io.odb``     ``0cdfeeec``  ``0cdfeeec``  yes
``3_3_place_gp.odb``             ``da3e8c74``  ``da3e8c74``  yes
``3_place.odb``                  ``96c51793``  ``96c51793``  yes
``4_cts.odb``                    ``515d2727``  ``9a55bf60``  no
================================ ============= ============= =========

So the two machines agree up to placement and part at the clock tree. Every
top stage reads the slice's views, which come after the slice's tree, so the
top's digits cannot agree either.

Where the clock tree parts
--------------------------

The slice's tree stage was run again from ``b1``'s ``3_place.odb`` in a second
clone (``/work/det``), changing one thing at a time:

==================================================== ==================
run of the tree stage                                ``4_1_cts.odb``
==================================================== ==================
``b1`` itself (``/work/b1``, make's environment)      ``9a55bf60``
second clone, 8 threads, twice                        ``6461c131``
second clone, 4 threads                               ``6461c131``
second clone, environment 5,000 bytes longer          ``cc29f439``
second clone, environment 777 bytes longer            ``6461c131``
==================================================== ==================

The result follows the size of the process environment, not the thread count.
The tree builder's own tree is the same in all of them; they differ in where
``flow/common/macro_clock.tcl`` hangs an SRAM clock pin. It votes for the
clock net that most of the SRAM's data registers sit on, and between nets
with equal votes it took the first one met. The registers came in the order of
``lsort`` on their odb handles, whose text holds each object's address, so the
order moved with the heap. Commit ``84a9065`` sorts the registers by name and
breaks a tie by the net's name. With it, the three conditions of the second
clone give one digest, ``9a55bf60``, which is also ``b1``'s (whose heap had
happened to give the name order).

Placement
---------

Global placement repeated under every condition tried, from ``b1``'s
``2_floorplan.odb`` (``3_1_place_gp_skip_io.odb`` = ``0cdfeeec`` each time):
1, 4, 8 and 15 threads; the process tied to cores 0-3 and to cores 0-7; an
environment 5,000 bytes longer; and OpenROAD run under ``qemu-x86_64`` as three
other processors, ``Nehalem`` (no AVX or FMA), ``Haswell`` and
``EPYC-Milan``. The thread count that NUM_CORES gives is the only one the flow
uses: ORFS passes ``-threads $(NUM_CORES)`` to every OpenROAD step, and the
project's own OpenROAD calls do the same.

Run ``rel4``'s placement differed from both machines' all the same. Its
machine is gone, its databases were not kept and no tool digest was recorded
for it, so we could not find the stage where it parted or the cause. What is
left is a different build of the tools, which we can neither show nor rule
out. Since commit ``e89c88e`` every ``make signoff`` ends with the stage
digits, with the digests of the programs behind ``openroad``, ``yosys``,
``klayout`` and ``signoff`` and of the platform's libraries and abstracts at
the head of the table. ``make stage-digits DIGITS_COMPARE=FILE`` names the
first stage at which a build parts from a recorded one.

A fresh clone in another folder repeats the slice. Run ``rel5`` (commit
``dd3d33b``, ``/work/rel5``) gives ``b1``'s digits from synthesis to
``3_place.odb``. Its tree stage adds a buffer at each slice clock pin (commit
``b053ecb``), so from there on it parts from ``b1``, as
``scripts/stage_digits.py --compare`` reports::

    tools: PASS, 5 stages equal
    mps_slice: FAIL, first differing stage 4_1_cts.odb (7 of 19 compared differ)

Its ``4_1_cts.odb`` (``a1ac9b14``) is the one that the second clone gave from
``b1``'s placement with the same tree script, in another folder and another
environment.

Runs ``rel5`` and ``rel6``, two fresh clones in different folders started
three hours apart, compare as follows (``runs/digits/rel5.txt`` and
``rel6.txt``; ``rel6`` adds the new fill, and ``rel5``'s slice was built by
its first call)::

    tools: PASS, 5 stages equal
    mps_slice: FAIL, first differing stage 5_1_grt.odb (10 of 36 compared differ)
    mps_top: FAIL, first differing stage 5_3_fillcell.odb (27 of 45 compared differ)

The slice's ``5_1_grt.odb`` files differ in 12 bytes that their DEF files do
not show (the DEF files are equal), and the slice's ``5_2_route.odb`` is equal
again; from the fill step on both levels differ by the fill cells alone. So
the top was built to the same routed database from two builds of the slice,
and sign-off read the same setup (+0.552 ns) and hold (+0.054 ns) on both. A
build on another machine has not been compared yet.

What the slice's ``5_1_grt.odb`` files differ in
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs ``rel7``, ``rel8`` and ``rel9`` built the slice with the same flow up to
its routing (their ``4_cts.odb`` and ``5_2_route.odb`` are equal), and each
pair of their ``5_1_grt.odb`` files differs. ``scripts/odb_segments.py``
walks two OpenDB files and lists the byte segments in which they differ. On
``rel7`` against ``rel8``::

    12 differing segments
    at 16008012 / 16008012: 1 / 1 bytes; id list of 164 / 166 entries, 131 / 131 distinct
    at 16008368 / 16008368: 0 / 8 bytes
    at 16019491 / 16019499: 1 / 1 bytes; id list of 2117 / 2119 entries, 2024 / 2024 distinct
    at 16027515 / 16027523: 0 / 8 bytes
    at 16038445 / 16038461: 1 / 1 bytes; id list of 2117 / 2119 entries, 2024 / 2024 distinct
    at 16046469 / 16046485: 0 / 8 bytes
    at 16254823 / 16254847: 1 / 1 bytes; id list of 987 / 986 entries, 968 / 968 distinct
    ...

Every difference is the length of a list of instance-pin ids in which some
pins appear more than once: one side holds one or two more repeats, and both
hold the same distinct pins. The first list, read in full, holds the ``A``
pins of the input diodes (``input_diode_1``, ``input_diode_2`` and so on),
with ``input_diode_55`` and ``input_diode_57`` once more in ``rel8``. We
also dumped from ``rel8`` and ``rel9``, with short OpenROAD scripts that are
not kept, every instance with its place and orientation, every net with its
pins in order and its route guides, each pin's preferred access points, and
the names and boxes of the router's congestion markers. All are equal. By their content these lists are the pin references that pin access
keeps for access points that many instances share, and how often a pin is
entered depends on the order of the router's threads. We did not read this
in OpenDB's source. Detailed routing works out pin access again, and its
database is equal in all three runs, so a ``5_1_grt.odb`` digest that
differs while ``5_2_route.odb`` is equal is expected and says nothing about
the layout.

Release 1.1 rebuilt (runs ``rel11`` and ``rel13``)
--------------------------------------------------

Release 1.1 (run ``rel10``) was built twice more from fresh clones at
``NUM_CORES=8`` and ``-j 6``: run ``rel11`` on the same day and machine,
and run ``rel13`` after the machine had been stopped and started again,
with an empty ``/var/cache``, running about 1.6 times slower than before
(*Release runs*, Run ``rel13``). Against ``runs/digits/rel10.txt``, both
give equal digits at every stage of both levels, tools, views, SPEF and
GDS included, except the slice's ``5_1_grt.odb``, which differs in each of
the three builds (``rel10`` ``c60595fa``, ``rel11`` ``8c27151b``, ``rel13``
``92b3207c``) while the slice's ``5_2_route.odb`` (``33f8c43e``) and
everything after it are equal. Both passed ``signoff run`` with ``record``
at both levels. Whether ``rel13`` ran on another host of the same kind
we cannot tell; a build on a machine of another kind has not been run.
