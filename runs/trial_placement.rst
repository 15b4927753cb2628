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

Slice. The worst functional setup path is the bank read into its output
register, +0.34 ns::

   Startpoint: u_chipbuf/u_bank0/u_mem
   Endpoint: u_chipbuf/bank_out[9]$_DFF_PN0_
                                    0.34   slack (MET)

The reported WNS of -12.65 ns comes from the flow-only constraints of
``scan_en``, which is left free during implementation and is given the sample
clock's 19.5 ns input budget and an 8.68 ns bound together::

   Startpoint: scan_en (input port clocked by clk_sample)
   Endpoint: u_chipbuf/wr_data_first[9]$_DFF_PN0_
                         19.53   19.53 ^ input external delay
                          8.68    8.68   max_delay
                                -12.65   slack (VIOLATED)

These paths do not exist in either sign-off mode (``scan_en`` is constant in
``func`` and the period is 40 ns in ``shift``), and ``signoff run --early``
passes the constraints, but they steer the placer's timing repair. The fix is
in the flow constraints and is open. The hold figure (-0.44 ns, profile write
data into ``u_profile``) is before the clock tree and hold repair.

Top. The worst path runs from ``scan_in[1]`` into ``u_slice0``. The slice's
timing view was written from the placed slice before its clock tree, and it
carries a macro clock tree delay of -5.14 ns, which gives -3.08 ns of setup
and -4.79 ns of hold on slice ports. Register to register the top meets with
+1.47 ns::

   Startpoint: u_rst_core_sync/release_stage[1]$_DFF_PN0_
   Endpoint: u_scheduler/sch_rpt_data[49]$_DFFE_PN0P_
                                    1.47   slack (MET)

The top's figures on slice ports wait for a slice view with a built clock
tree.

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
