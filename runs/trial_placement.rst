Trial netlist through placement
===============================

The first full-size netlists of both levels, synthesized from the RTL at
``HYP_PER_PASS`` = 32 and placed on the planning outlines (slice 900 x 1,490
um, top 3,700 x 1,850 um). The database of each stage is under
``build/flow/results/ihp-sg13g2/LEVEL/base`` (``make place-slice place-top``).
Figures are at the slow corner with ideal clocks, 5% OCV and 260 ps of setup
uncertainty, with scan flops in place.

Cell counts
-----------

``scripts/count_cells.py`` on the synthesized and the placed database:

========== ======================== ======================== ==========
level      synthesis, no buffers    placement, no buffers    plan
========== ======================== ======================== ==========
mps_slice  22,754 (447,153 um2)     23,369 (531,518 um2)     17,000
mps_top    20,218 (321,151 um2)     21,871 (385,790 um2)     12,000
========== ======================== ======================== ==========

The slice already overshoots the planned 17,000 cells at 32 hypotheses per
pass (5,519 scan flops, 40 clock gates), so ``HYP_PER_PASS`` stays at 32, as
the plan's sizing rule says, and the planned size is corrected to the
synthesized one. The top's own logic is 1.7 times its planned 12,000 cells;
most of it is the decoder's search queue, the report queue and the loop's
early and late points. Both counts are inside the limits' ceilings (34,000
and 24,000 placed cells, 1.5 times that at synthesis).

At the planning outline the slice is 63.7% utilized after synthesis against
the 56% target, which is listed in ``signoff/pending``. RTL freeze sets the
outline from the synthesized area.

Timing
------

Slice, first placement (``trial-1``). The reported WNS was -12.65 ns, on
sample-clock paths from ``scan_en`` held to an 8.68 ns bound::

   Startpoint: scan_en (input port clocked by clk_sample)
   Endpoint: u_chipbuf/wr_data_first[9]$_DFF_PN0_
                         19.53   19.53 ^ input external delay
                          8.68    8.68   max_delay
                                -12.65   slack (VIOLATED)

The constraints bound only the first stages of the synchronizers that way.
The floorplan's SDC showed the cause::

   set_max_delay -ignore_clock_latency\
       -from [get_clocks {clk_sample}] 8.6800
   set_false_path -hold\
       -from [get_clocks {clk_sample}]

``scan_replace`` makes new instances, so the two crossing exceptions lost
their ``-to`` pins and widened to every path from ``clk_sample``, both the
8.68 ns bound and the removed hold check. The sign-off constraints were never
affected (``signoff run --early`` reads the committed SDC on the placed
netlist and passed), but the placer repaired against the wrong bound. The
scan replacement hook now drops the clock-started exceptions after the swap
and reads the constraints again.

Slice, second placement (``trial-2``), after that fix: no setup path fails.
The worst slack is +1.06 ns, from the profile macro into its output
register::

   Startpoint: u_dump/u_profile/u_mem
   Endpoint: u_dump/profile_out[15]$_DFF_PN0_
                                    1.06   slack (MET)

Hold at the fast corner is -0.52 ns before the clock tree and hold repair,
on the write data of ``u_bank0`` and ``u_profile``.

Top (``trial-2``, on the slice view of ``trial-2``). The top's own
registers meet with +0.93 ns::

   Startpoint: u_rst_core_sync/release_stage[1]$_DFF_PN0_
   Endpoint: u_dll/diff_high_q[14]$_DFF_PN0_
                                    0.93   slack (MET)

The worst path runs from ``scan_in[1]`` into ``u_slice0`` at -3.82 ns
(TNS -43 ns). The slice's timing view was written from the placed slice
before its clock tree, and the top reads a macro clock tree delay of about
-5.1 ns from it, which also gives -4.88 ns of hold on the slice outputs. We
have not traced where that figure comes from in the view. The top's figures
on slice ports wait for a slice view with a built clock tree, and this
target stays open at the top.

Pictures
--------

Cell density after detailed placement (``scripts/layout_picture.py``; macros
and slices grey):

.. image:: pictures/trial_slice_place.png

.. image:: pictures/trial_top_place.png

Not run
-------

Clock tree, routing, the congestion map beside ``u_bank1`` (global route) and
every sign-off check after placement. ``signoff run --early`` passed on the
placed slice and on the top's netlist (lock, sdc, constrained, exceptions).
