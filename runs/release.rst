Release runs (rel1 to rel10)
============================

Run ``rel1``
------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 6 --record"`` in a fresh clone of
commit ``fb876d9`` with an empty ``build/``, one call from 16:45 to
20:58 (15,160 s) UTC, not stopped or repeated. Once the slice's own ``signoff run``
had passed, ``signoff run --release`` (3 cores each) ran on both levels in
the same clone, beside make's run of the top. The top's layout is the same as
run ``pass5``'s (same flow, same slice results, 8 threads), so the paths and
antenna figures of *Fifth pass* hold for it.

Results
-------

``make signoff`` ended with ``make signoff: failed: check-antenna-top``
(exit 2). Every other step passed:

=========================== ====================================================
check                       result
=========================== ====================================================
slice ``signoff run``       SIGNOFF PASS: setup +0.405 ns, hold +0.029 ns
slice ``--release``         SIGNOFF PASS
top ``signoff run``         SIGNOFF PASS: setup +0.510 ns, hold +0.062 ns,
                            DRC with the extra rules 7,630 s
top ``--release``           SIGNOFF FAIL on ``record`` only
flat timing                 pass: setup +0.405 ns, hold +0.029 ns
utilization                 pass: 56.4%
channels                    pass: 19.68 to 20.16 um
IR sum                      pass: VDD 1.36 mV, 0.11%
scan shift                  pass: slice 4 chains, top 20
four-state reset            pass at both levels and on the slice netlist
memory check                pass
read latency                pass: 4 cycles in all 9 figures
strict antenna, slice       pass: no item
strict antenna, top         fail: 240.5 against 220 (SRAM ``A_ADDR[0]``)
slice inner antenna ratio   pass: 99.28 at most, limit 100
self-tests                  each check refused its bad input
=========================== ====================================================

Sign-off of the slice, from its report::

    SIGNOFF PASS mps_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    (--release) SIGNOFF PASS mps_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off of the top::

    SIGNOFF PASS mps_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 7630 s
    (--release) SIGNOFF FAIL mps_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The top's release run failed only its ``record`` check. It compares the
run's figures with ``runs/signoff.csv`` as committed, which still held run
``pass4-clean``'s top (setup +0.020 ns, 5,178 excepted endpoints), while
make's own top run, which records the new figures, was still running beside
it::

    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 5170, recorded as 5178 (within 0.02)
            fail setup_slack_ns: 0.50999, recorded as 0.020195 (within 0.174)

The slice's release run started after the slice's recording run had
finished, and passed. A release run belongs after the recording run, on a
commit that holds its figures. The release DRC of the top left out the
kit's extra rules ("this is a release of over 10,000 cells"); make's own
top run ran them.

The strict antenna check on the top failed at the gate behind the SRAM
``u_decoder/u_context/u_mem`` pin ``A_ADDR[0]`` (240.5 against 220), as in
run ``pass5``. The ECO's antenna margin of ``fb876d9`` did not act on the
kit's cumulative ratios. Commits ``8751f86`` and ``bf741da`` fix that
(*Fifth pass*).

.. image:: pictures/rel1_top_overview.png
   :width: 640

.. image:: pictures/rel1_slice_final.png
   :width: 300

Worst top paths at sign-off (func, slow) beside the flow's figures, from
``make worst-paths-top`` on run ``pass5``, whose top is this run's::

     sign-off    flow    gap  endpoint / startpoint / crossing
        0.510   0.989  0.479  u_peak_select/list_value_q[3][24]$_DFFE_PP_/D from u_profile_sum/cp_rd_data[1]$_DFF_P_/Q; longest net 878 um, fanout 8
        0.517   0.995  0.478  u_peak_select/list_value_q[3][27]$_DFFE_PP_/D from u_profile_sum/cp_rd_data[1]$_DFF_P_/Q; longest net 878 um, fanout 8
        0.536   1.011  0.475  u_peak_select/list_value_q[3][25]$_DFFE_PP_/D from u_profile_sum/cp_rd_data[1]$_DFF_P_/Q; longest net 878 um, fanout 8

Run ``rel2``
------------

The same call from a fresh clone of commit ``bf741da`` (the ECO's antenna
rounds at a cumulative limit of 100, then at the rule), started at 18:03 UTC
beside run ``rel1``. When this record was written its slice had passed
sign-off and its top was in sign-off. Its top ECO ended with no net over the
rule in OpenROAD, and its strict antenna check (run in the background of
``make signoff``) no longer finds the SRAM gate, but finds a new one::

    antenna: 12 items, worst readable ratio 1675.7, 12 over 220 or unread
    ANTENNA FAIL

The gate is ``load_slew13535`` (``sg13g2_buf_1``) at (52.9, 308.5) um in the
strip, on net ``net13531`` from ``wire13536`` to ``u_slice0/smp_i[7]``. The
item is on Metal2 (ratio 1,675.0, diode reached from Metal3). In the slice,
``smp_i[7]`` carries about 302 um2 of Metal2 that reaches the slice's own
gate only over Metal3, so the slice's own check and ``make
check-antenna-inner`` see no unprotected gate on it, and the top's checker
reads the pin without that metal (Metal2 ratio 3.21). Run ``rel1``'s strict
check had no item on this net, whose top wiring differs there.
What stands open is the slice's metal behind each pin as seen from outside:
a diode inside the slice at each input pin, or the partial metal area in
the abstract with a checker that reads it.

All 12 items of that report are this one gate: its two poly shapes, on each
of the six cumulative rules ``Ant.b_Metal2`` to ``Ant.b_TopMetal2``.

Final results of ``rel2``
~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``rel2`` ran to its end, with ``signoff run --release`` on both levels
(3 cores each) started beside it once the slice's sign-off had ended. It
gave no verdict that counts:

=========================== ====================================================
check                       result
=========================== ====================================================
slice ``signoff run``       SIGNOFF FAIL on ``lvs``: one short; setup +0.373 ns,
                            hold +0.029 ns, DRC 0, 38.7 mW
slice ``--release``         SIGNOFF FAIL on ``lvs`` (the same short)
top ``signoff run``         SIGNOFF FAIL on ``drc`` (klayout killed), ``lvs``
                            (slice not clean) and ``levels`` (slice's report
                            FAIL); setup +0.167 ns, hold +0.052 ns
top ``--release``           did not end cleanly (see below)
strict antenna, top         fail: 12 items, one gate, 1,675.7 (above)
own checks                  all others pass, as in ``rel1``
=========================== ====================================================

**Slice short.** Sign-off's LVS of the slice::

    FAIL  lvs   shorts: 1 shorts: u_corr_array/g_corr[15].u_corr/_128_ [u_corr_array/g_corr[15].u_corr/_439_/Y (361.68, 863.73)]
                with u_corr_array/g_corr[15].u_corr/_140_ [u_corr_array/g_corr[15].u_corr/_451_/Y (359.04, 867.51)]

The two nets meet at pins C and B of ``_452_`` (``sg13g2_nor3_1`` at
(361.92, 865.62) um). The router put a Via1 on each pin at off-track
points, x = 363.805 and 363.395 um, so the two 0.19 um cuts stand exactly
0.22 um apart, the kit's minimum (``SPACING 0.22`` of Via1 in the kit's
LEF). The router's checker, the kit's DRC deck (0 items) and a trace of
the metals and cuts of the GDS in that window in KLayout (no shape shared
by the two nets) found nothing. The kit's Magic input rules read each Via1 to
Via4 cut with ``grow 5``, ``grow 105``, ``shrink 105``, so two cuts at
0.22 um touch once grown and merge into one contact, which joins both
pins' Metal1 and Metal2. That is the short that sign-off's extraction reads.
Run ``rel1``'s slice had no such pair. With the cut spacing set to 0.23 um,
the router's checker (``drt::check_drc``) finds exactly this pair in
``rel2``'s slice and none in its top.

Fix (commit ``8ae77fd``): the detailed router works to 0.23 um between cuts
of Via1 to Via4, in the flow's routing stage and in the ECO, and the kit's
0.22 um is put back before each database is written
(``flow/common/cut_spacing.tcl``). The layout only gets more room; the
database keeps the kit's rules.

**Top DRC.** One klayout process of the top's DRC (``extra4``, the kit's
extra rules) was killed by the kernel's out-of-memory killer at 14.2 GB
resident, while both release runs, with their own klayout runs, worked
beside it::

    ERROR drc   run: klayout exited with -9: no output
    Out of memory: Killed process 29356 (klayout.bin) total-vm:16516460kB, anon-rss:14211148kB

A release run must not run beside a recording run of the top: on 47 GB
the two DRC runs of the top do not fit.

**Top release run.** Beside it, besides the DRC above, its ``rtl`` check
read 39 registers and 8 macro inputs as different from the RTL
(``u_dll.diff_*``, the slices' ``ctl_readout`` and ``ctl_track``), with 7
RTL registers unpartnered. The same netlist passed ``rtl`` in the recording
run beside it, and run ``rel1``'s release run passed it (7 of 7 items) on
the same RTL and synthesis. We have not found the cause; the item is listed
open until a release run that runs alone passes it.

**Antenna fix** (commit ``8ae77fd``, ``flow/mps_slice/antennas.tcl``):
before global routing, the slice puts an ``sg13g2_antennanp`` in the first
row beside each of its 100 inputs other than the two clocks, so that the router joins it to
the pin's wire on the lowest metals. The slice's clock inputs are left out:
``clk_core``'s net in ``rel2`` reaches its root buffer over Metal2, and
``clk_sample``'s climbs at once to Metal4 (712 um) without a gate on
Metal2 or Metal3. The top's strict check judges both through the merged
layout; a diode on them is open as a weakness.

Top setup at sign-off was +0.167 ns in ``rel2`` against +0.510 ns in
``rel1``. Sign-off's worst path (func, slow) in ``rel2`` is
``res_bin[96]$_DFF_PN0_/Q`` to ``u_profile_sum/sum23_q[28]$_DFF_P_/D``;
in ``rel1`` it was ``u_profile_sum/cp_rd_data[1]`` to
``u_peak_select/list_value_q[3][24]``. The top's ECO log gives its own
worst setup slack (nominal extraction) before and after the round:

======= ============ =========== ==========
run     ECO before   ECO after   sign-off
======= ============ =========== ==========
rel1    +0.52 ns     +0.89 ns    +0.510 ns
rel2    +0.28 ns     +0.62 ns    +0.167 ns
======= ============ =========== ==========

So the two tops differ already as routed, before the ECO (their slices'
results differ, and with them the top's placement), the ECO's repair does
not reach its aim of 0.8 ns in ``rel2``, and sign-off's slow corner reads
about 0.4 ns less than the ECO in both runs. The spread between builds is
open.

.. image:: pictures/rel2_top_overview.png
   :width: 640

Run ``rel2``'s routed top (``scripts/layout_picture.py`` with the slice's
database): slices in green with their SRAMs in grey, the strip's cells in
blue, the strip's three SRAMs in grey.

Run ``rel3``
------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 6 --record"`` in a fresh clone of
commit ``8ae77fd`` with an empty ``build/``, one call from 22:05 to 01:58
UTC (13,972 s), not stopped or repeated, with nothing else running beside it
but the two release runs below. Commit ``8ae77fd`` adds the cut spacing
margin and the slice's input diodes (*Run rel2*), and ``make signoff`` now
runs the slice's sign-off beside the top's flow. ``signoff run --release``
ran on the slice once its recording run had ended (3 cores, beside the top's
flow and sign-off, no DRC of the top yet running) and on the top once its
recording run had ended (8 cores, beside the project's own checks).

Results
~~~~~~~

``make signoff`` ended with ``make signoff: failed: signoff:mps_top`` (exit
2). Every other step passed:

=========================== ====================================================
check                       result
=========================== ====================================================
slice ``signoff run``       SIGNOFF PASS: setup +0.384 ns, hold +0.023 ns,
                            LVS clean, 38.7 mW
slice ``--release``         SIGNOFF PASS
top ``signoff run``         SIGNOFF FAIL on ``drc`` only (one TM2.bR item);
                            setup +0.518 ns, hold +0.045 ns, 192.5 mW
top ``--release``           SIGNOFF FAIL on ``drc`` only (the same item);
                            ``rtl``, ``lvs`` and ``record`` pass
flat timing                 pass: setup +0.384 ns, hold +0.023 ns
utilization                 pass: 56.5%
channels                    pass: 19.68 to 20.16 um
IR sum                      pass: 1.52 mV, 0.13%
scan shift                  pass: slice 4 chains, top 20
four-state reset            pass at both levels and on the slice netlist
memory check                pass
read latency                pass: 4 cycles in all 9 figures
strict antenna, slice       pass: no item
strict antenna, top         pass: no item
slice inner antenna ratio   pass: 96.16 at most (``ctl_track``), limit 100
self-tests                  each check refused its bad input
=========================== ====================================================

Sign-off of the slice, from its reports::

    SIGNOFF PASS mps_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lvs          11 of 11 items passed, 636 s
    (--release) SIGNOFF PASS mps_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off of the top::

    FAIL  drc          3 of 4 items passed, 6810 s
            fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one
            line is wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um' at (929.42, 308.95) in mps_top
    SIGNOFF FAIL mps_top (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record
    (--release) PASS  rtl  7 of 7 items passed;  PASS  record  18 of 18 items passed
    (--release) SIGNOFF FAIL mps_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The strict antenna checks::

    (top)   antenna: 0 items, worst readable ratio 0.0, 0 over 220 or unread
    (slice) antenna: 0 items, worst readable ratio 0.0, 0 over 220 or unread

**The DRC item.** The only signal wire on TopMetal2 in the top's final
database is net ``eco_datanet_7113797``, a net that the top's ECO made when it
buffered a data net: 392 um along y = 306.0 um from x = 733.3 to 1,125.5 um,
3.9 um from the edge of the 6 um ``VDD`` strap centred at y = 313.9 um. The
kit's rule TM2.bR asks for 5.0 um there, and the router does not know it.
The flow kept signals off TopMetal2 only by a global-route adjustment of 1.0,
and the ECO routes with ``-allow_congestion``, which may still use a layer
without capacity. Fix (commit ``9aef476``): the top's highest routing layer
is TopMetal1 (``MAX_ROUTING_LAYER``), so TopMetal2 carries only the supply
straps. It needs a new ``make signoff``; see *Top flow on commit 9aef476*
below for how far it was run.

**Antennas.** With a diode beside each of the slice's 100 non-clock inputs
(``Slice input diodes: 100``) and the ECO's margin acting on the cumulative
ratios, the strict check finds nothing at either level, and the top's own
inputs now keep at most 95.44 (``smp_valid[1]``, Metal3) behind any input,
none over 100, against 196.19 and 39 inputs over 100 in run ``rel1``.

**Cut spacing.** Both detailed routes and both ECOs ran with the 0.23 um
cut spacing (``Cut spacing: 4 rules from 220 to 230 for routing`` and back
to 220 before each write); sign-off's LVS found no short at either level.

**Top setup.** The ECO's own figure went from +0.14 ns before the round to
+0.70 ns after it; sign-off read +0.518 ns at the slow corner (+0.510 in
``rel1``, +0.167 in ``rel2``). The ECO's clock-sink slew ended at 0.1536 ns
at ``u_slice0/clk_core``, with 4 sinks over its aim of 0.15 ns; sign-off's
clock slew check reads the top's 3,610 register clock pins (worst within its
150 ps), not the slices' clock pins, and its ``electrical`` check of the
Liberty limits passed.

.. image:: pictures/rel3_top_overview.png
   :width: 640

.. image:: pictures/rel3_slice_final.png
   :width: 300

Run ``rel3``'s routed top (slices green with their SRAMs grey, the strip
blue) and its slice.

Top flow on commit ``9aef476``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Not a sign-off run. In run ``rel3``'s clone, checked out at commit
``9aef476`` with a copy of ``rel3``'s build (the slice's results and its
sign-off report unchanged), ``make final-top NUM_CORES=8`` rebuilt the top
from its floorplan (02:03 to 02:46 UTC), then ``make check-antenna-top`` and
``signoff run signoff/mps_top.toml --release -j 8`` ran on it, the latter
against run ``rel3``'s record:

- no signal wire on TopMetal2 in the final DEF (0 segments; 16 on
  TopMetal1);
- the top's ECO: +0.74 ns before its round and +0.75 ns after (its own
  nominal figure); clock-sink slew 0.162 ns at ``u_slice0/clk_core``, 3 sinks
  over its aim of 0.15 ns;
- strict antenna check: ``ANTENNA PASS``, no item;
- the release run: every check passes but ``record``; its DRC (the kit's
  deck without the extra rules, which a release of over 10,000 cells leaves
  out) passes::

      PASS  drc          3 of 3 items passed, 997 s
      FAIL  record       16 of 18 items passed, 0 s
              fail setup_slack_ns: 0.27926, recorded as 0.51778 (within 0.174)
              fail wire_length_um: 2.7158e+06, recorded as 2.4948e+06 (within 4.99e+04)
      SIGNOFF FAIL mps_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

So the TM2.bR item is gone, but the run is no sign-off: its DRC left out
the extra rules, its layout is a new one whose figures were not recorded,
and the top's setup slack at sign-off fell to +0.279 ns (hold +0.056 ns),
another step in the spread between builds that stays open. The next
``make signoff`` from a fresh clone records this layout's figures.

Run ``rel4``: release 1.0
-------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 6 --record"`` in a fresh clone of
commit ``d601215`` with an empty ``build/``, one call from 03:41 to 07:23
UTC on 2026-12-25 (13,326 s), not stopped or repeated. Commit ``d601215``
holds the flow of commit ``9aef476`` (the top routes signals up to
TopMetal1 only) and run ``rel3``'s records. ``signoff run --release`` ran on
the slice once the slice's recording run had ended (3 cores, 04:59 to 05:17,
beside the top's flow) and on the top once the top's recording run had ended
(8 cores, 07:05 to 07:21, beside the project's own checks). Each release run
compared against the record that its level's recording run had just written
into the clone's ``runs/signoff.csv``, which is the file committed with this
record. Beside the run, two top-only experiments ran on a copy of another
build (*ECO parasitics at sign-off's corners*, at most 8 threads) and
read-only scripts on finished databases (the path trace, the top's inner
antenna ratios, layout pictures), and no DRC ran beside the top's. After
``make signoff`` had ended, ``make integration-trial`` ran in the same clone
(*Integration trial of the top's views*).

Results
~~~~~~~

``make signoff`` ended with exit 0. Every step passed:

=========================== ====================================================
check                       result
=========================== ====================================================
slice ``signoff run``       SIGNOFF PASS: setup +0.384 ns, hold +0.023 ns,
                            LVS clean, 38.7 mW
slice ``--release``         SIGNOFF PASS (``rtl``, ``drc``, ``record`` pass)
top ``signoff run``         SIGNOFF PASS: setup +0.279 ns, hold +0.056 ns,
                            DRC with the extra rules, LVS clean, 192.4 mW
top ``--release``           SIGNOFF PASS (``rtl``, ``drc``, ``lvs``,
                            ``record`` pass)
flat timing                 pass: setup +0.279 ns (func, slow), hold +0.015 ns
                            (func, fast)
utilization                 pass: 56.5%
channels                    pass: 19.68 to 20.16 um
IR sum                      pass: 1.40 mV, 0.12%
scan shift                  pass: slice 4 chains, top 20
four-state reset            pass at both levels and on the slice netlist
memory check                pass
read latency                pass: 4 cycles in all 9 figures
strict antenna, slice       pass: no item
strict antenna, top         pass: no item
slice inner antenna ratio   pass: 96.16 at most (``ctl_track``), limit 100
self-tests                  each check refused its bad input
=========================== ====================================================

From the reports::

    (slice)  PASS  lvs          11 of 11 items passed, 582 s
    (slice)  PASS  drc          3 of 3 items passed, 1979 s
    (slice)  SIGNOFF PASS mps_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    (slice --release)  PASS  record       17 of 17 items passed, 0 s
    (slice --release)  SIGNOFF PASS mps_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    (top)    PASS  lvs          13 of 13 items passed, 1090 s
    (top)    PASS  drc          3 of 3 items passed, 6621 s
    (top)    SIGNOFF PASS mps_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    (top --release)  PASS  drc          3 of 3 items passed, 927 s
    (top --release)  PASS  record       18 of 18 items passed, 0 s
    (top --release)  SIGNOFF PASS mps_top: 31 passed; not applicable: frozen, rebuilt, faults
    (top, strict)    antenna: 0 items, worst readable ratio 0.0, 0 over 220 or unread
    (slice, strict)  antenna: 0 items, worst readable ratio 0.0, 0 over 220 or unread

The top's recording run's DRC ran the kit's deck with its extra rules (6,621
s, no marker in any part); the release run's DRC left the extra rules out, as
it does for a layout of over 10,000 cells.

**Repeatability.** The build repeats the earlier ones exactly where their
inputs are the same. The slice's final netlist is byte for byte run
``rel3``'s, all 30,253 instances sit where they sat in ``rel3`` after global
routing, and the slice's figures are ``rel3``'s. The top's final netlist is
byte for byte that of the top flow on commit ``9aef476`` (*Top flow on commit
9aef476*), and its sign-off figures are the ones that that run's release
check read (setup +0.279 ns, wire length 2.7158e+06 um), so this time
``record`` passed.

**Top setup.** +0.279 ns at sign-off, against the ECO's own +0.75 ns. The ten
worst paths and the cause of the gap (sign-off's slow corner reads the
extraction rules' capacitance times 1.12, the ECO read it nominal) are in
*ECO parasitics at sign-off's corners*, with a fix that is not part of this
release: it lifts the same top to +0.734 ns in a timing-only run.

**Flat timing.** The worst hold path across a slice edge is
``u_slice1/u_dump/res_bin[0]`` to the top's ``res_bin[32]``, +0.015 ns at
fast; the worst setup figure, +0.279 ns, is the top's own path.

**Clock slew.** The ECO ended with 0.162 ns at ``u_slice0/clk_core``, 3
slice clock pins over its aim of 0.15 ns. Sign-off's clock check reads the
top's register clock pins (worst 54.3 ps) and its Liberty limit check
passed.

.. image:: pictures/rel4_top_overview.png
   :width: 640

.. image:: pictures/rel4_slice_final.png
   :width: 300

Run ``rel4``'s routed top (slices green with their SRAMs grey, the strip
blue) and its slice (``scripts/layout_picture.py``).

Runs ``rel5`` and ``rel6``: towards release 1.1
-----------------------------------------------

Both are ``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 6 --record"`` in a fresh
clone with an empty ``build/``, on a machine of the same kind as run
``rel4``'s but not that machine (15 cores, 47 GB).

- ``rel5``: clone of commit ``dd3d33b``, started 16:30 UTC. It stopped
  after the slice's flow and views on a fault of ``make views`` (the slice's
  list of hand-off Liberty files was empty), which commit ``a41f95b`` fixed.
  ``git pull`` to ``a41f95b`` and a second ``make signoff`` in the same clone
  from 17:53 then took the slice's stages as built (their inputs' digests
  had not changed) and redid the slice's views and everything after. So
  ``rel5`` is not one uninterrupted call, and it has the old fill.
- ``rel6``: clone of commit ``c646c47`` (fill cells widest first), one call
  from 18:49 UTC, not stopped or repeated. ``rel5``'s top DRC ran beside it.

Neither is a release run: ``rel5`` was interrupted, and ``rel6``'s commit is
not the one that holds its records, and no ``signoff run --release`` ran.

Results
~~~~~~~

Figures of ``rel6`` (``rel5``'s are the same where not given):

=========================== ====================================================
check                       result
=========================== ====================================================
slice ``signoff run``       SIGNOFF PASS: setup +0.413 ns, hold +0.030 ns,
                            38.7 mW, DRC with the extra rules 1,059 s
                            (``rel5``: 2,734 s)
top ``signoff run``         SIGNOFF PASS: setup +0.552 ns, hold +0.054 ns,
                            DRC with the extra rules 2,394 s (``rel5``:
                            7,197 s), LVS clean, 192.5 mW
flat timing                 pass: setup +0.413 ns (func, slow), hold +0.030 ns
                            (fast); across a slice edge +1.059 and +0.078 ns
utilization                 pass: 56.48%
channels                    pass: 19.68 to 20.16 um
IR sum                      pass: 1.52 mV, 0.13%
scan shift                  pass: slice 4 chains, top 20
four-state reset            pass at both levels and on the slice netlist
memory check                pass
read latency                pass: 4 cycles in all 9 figures
strict antenna, slice       fail: 2 items a layer from Metal4 up, 248.5
                            against 220 (see below)
strict antenna, top         fail: the same slice item in every slice
slice inner antenna ratio   pass: 76.40 at most (``smp_i[3]``), limit 100
self-tests                  each check refused its bad input
=========================== ====================================================

``make signoff`` ended with ``make signoff: failed: check-antenna-slice
check-antenna-top`` (exit 2); ``rel5`` gave the same two.

**Strict antenna.** Both levels fail on one gate inside the slice's profile
SRAM ``u_dump/u_profile/u_mem``, at (834.0, 157.0) um, with a cumulative ratio
of 248.5 (Metal2 80.3, Metal3 65.8, Metal4 101.5) and no diode. Sign-off's
antenna check passed at both levels. Run ``rel4`` had no item; its slice was
routed otherwise (its clock tree had no pin buffer). Not fixed in these runs.

Correction, from a later trace on ``rel6``'s slice GDS (klayout's netlist
extraction on the deck's layers, probed at the gate): the gate is behind
``A_ADDR[5]`` (net ``u_dump/u_profile/net8363``), not behind the tied
``A_BIST_ADDR[5]`` named here first, which was read from the pin nearest the
gate. The net runs 356 um on Metal2 to Metal5 from its buffer
``u_dump/u_profile/place8368``, whose diffusion (0.71 um2) joins it only over
Metal5; 69.7 of its Metal2 figure is the SRAM's own wire, which
``check_antennas`` leaves out (it read 177.9 against 200 on Metal4). The fix
is in *Run rel7* below.

**Top setup.** The ECO now reads sign-off's corner parasitics. It ended at
+0.55 ns setup and +0.05 ns hold by its own figures (from -0.07 and -0.00
before its round), and sign-off read +0.552 ns (func, slow) and +0.054 ns
(fast): the ECO's figure is sign-off's within 0.01 ns, where in run ``rel4``
it was +0.75 against +0.279. Release 1.0 had +0.279 and +0.056 ns. The round
stopped short of its 0.8 ns aim. ``rel5`` and ``rel6`` give the same top
timing: their tops are the same database up to detailed routing
(``5_2_route.odb``), and differ only in the fill.

**Clock slew.** Each slice clock pin now loads the top with 0.019 pF (from
0.168 pF on ``clk_core`` and 0.087 pF on ``clk_sample``). The ECO's clock
sinks start at up to 0.265 ns and end at 0.130 ns, with none over its aim of
0.15 ns (run ``b1``, the old slice: 0.518 before and 0.162 after, at
``u_slice0/clk_core``).

**Slice.** The ECO's round ended at +0.41 ns and +0.03 ns, as sign-off read
it (+0.413 and +0.030). Utilization 56.42%.

**Repeatability.** ``rel6`` against ``rel5`` (``scripts/stage_digits.py
--compare``): the slice is equal from synthesis to ``4_cts.odb`` and again at
``5_2_route.odb``; its ``5_1_grt.odb`` files differ in 12 bytes of data that
the DEF does not carry (their DEF files are equal). From ``5_3_fillcell.odb``
on they differ by the fill. The top is equal from synthesis to
``5_2_route.odb``, fill apart, although each read its own build of the slice.
The two clones sat in different folders and ran at different times.

**DRC time.** With the widest fill first, the slice's DRC with the extra
rules took 1,059 s against 2,734 s in ``rel5``, and the top's ``extra4``
deck 17 minutes (``rel5``: 100 minutes for ``extra4`` and 107 for ``extra0``,
7,197 s for the whole DRC).

.. image:: pictures/rel5_top_overview.png
   :width: 640

.. image:: pictures/rel5_slice_final.png
   :width: 300

Run ``rel5``'s routed top and slice (``scripts/layout_picture.py``; ``rel6``'s
differ only in the fill, which the pictures do not show).

Run ``rel7``: the strict antenna item, and utilization
------------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 6 --record"`` in a fresh clone of
commit ``44433a7`` with an empty ``build/``, one call from 22:54 to 01:03 UTC
(7,716 s), not stopped or repeated. Commit ``44433a7`` holds run ``rel6``'s
records and the slice's ECO at half the antenna rule on every net
(``ECO_ANTENNA_MARGIN = 50``). ``signoff run --release`` ran on the slice
once its recording run had ended (3 cores, 23:43 to 00:00, beside the top's
flow), and on the top once its recording run had ended (8 cores, 00:41 to
00:58, beside the project's own checks), each with its own ``--out``. Then
``make integration-trial NUM_CORES=4`` ran in the same clone (01:03 to
01:05). A klayout run of the strict antenna check on a copy of the slice's
GDS (23:25 to 23:32) and read-only scripts ran beside it.

An earlier clone of commit ``ac57886`` (a diode beside each tie cell that
drives an SRAM input, from a wrong reading of the ``rel6`` item) was stopped
six minutes in, in synthesis, once the item's net had been traced (commit
``14d2ae9`` corrects the ``rel6`` record above); ``41a7a97`` reverts it.

Results
~~~~~~~

=========================== ====================================================
check                       result
=========================== ====================================================
slice ``signoff run``       SIGNOFF PASS: setup +0.402 ns, hold +0.030 ns,
                            38.75 mW, clock slew 114.6 ps, IR 0.052%, DRC
                            with the extra rules 1,000 s
slice ``--release``         SIGNOFF PASS (30 passed, ``record`` 17 of 17)
top ``signoff run``         SIGNOFF PASS: setup +0.641 ns, hold +0.037 ns,
                            192.1 mW, clock slew 58.8 ps, IR 0.084%, DRC with
                            the extra rules 2,299 s, LVS clean
top ``--release``           SIGNOFF PASS (31 passed, ``record`` 18 of 18; its
                            DRC 949 s)
flat timing                 pass: setup +0.402 ns (func, slow), hold +0.030 ns
                            (fast); across a slice edge +0.589 and +0.139 ns
utilization                 **fail: 56.58%** against 56% within 0.5 points
channels                    pass: 19.68 to 20.16 um
IR sum                      pass: 1.63 mV, 0.14%
scan shift                  pass: slice 4 chains, top 20
four-state reset            pass at both levels and on the slice netlist
memory check                pass
read latency                pass: 4 cycles in all 9 figures
strict antenna, slice       pass: no item
strict antenna, top         pass: no item
slice inner antenna ratio   pass: 76.40 at most (``smp_i[3]``), limit 100
self-tests                  each check refused its bad input
=========================== ====================================================

``make signoff`` ended with ``make signoff: failed: check-utilization`` (exit
2). From ``build/flow/reports/check-utilization.log``::

    cells         30627 standard cells, 653725 um2 (no fill or decap)
    utilization   56.6%, target 56% within 0.5 points
    FAIL utilization: 56.6% against 56%

**Antennas.** The slice's ECO found 134 nets over half the rule and put in
329 diodes, then 15 more in a second round (``6_1_eco.log``: ``GRT-0015``),
and its later rounds at the rule found none. The strict check then read no
item at either level, where ``rel6`` had 248.5 behind ``A_ADDR[5]``. The 344
diodes (1,786 um2 more cell area than ``rel6``'s 651,939 um2) took the
slice's utilization from 56.48% to 56.58%, over the 0.5-point band. The
slice's routed database before the ECO is ``rel6``'s (``5_2_route.odb`` has
the same digest in ``runs/digits/rel6.txt`` and ``runs/digits/rel7.txt``).

**Top.** Synthesized again on the new slice views, the top's ECO ended at
+0.64 ns setup and +0.03 ns hold by its own figures, and sign-off read
+0.641 and +0.037 ns (release 1.0: +0.279 and +0.056 ns; ``rel6``: +0.552
and +0.054). Excepted endpoints 5,174 (``rel6``: 5,198), wire 2.503e6 um.

The integration trial on these views is in ``runs/integration_trial.rst``
(*Run rel7's views*). Run ``rel7``'s routed top:

.. image:: pictures/rel7_top_overview.png

Slice ECO with the margin on SRAM nets only (``t8``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check_antennas`` sees every net whole but the SRAM's own Metal2, so only
nets into SRAM inputs need the margin. On ``rel6``'s routed slice, at half
the rule, 1 of the 731 nets into SRAM inputs is over it
(``u_dump/u_profile/net8363``), against 125 nets in all. Commit ``0f5ea6f``
gives the ECO a step 3b: each net into an SRAM input that is over
``ECO_SRAM_ANTENNA_MARGIN`` (50 in the slice) percent under the rule gets a
diode beside the SRAM pin, which the ECO's legalisation places; the net is
then routed again with the ECO's other nets. ``ECO_ANTENNA_MARGIN`` is 0 in
the slice again.

Trial ``t8`` ran the slice's final stage alone with commit ``0f5ea6f``'s
flow (ORFS ``do-6_1_fill``, ``eco_extract.tcl``, ``eco.tcl``,
``do-6_final.sdc do-6_report do-gds`` at 8 threads) on a copy of run
``rel7``'s slice databases up to ``5_route``, 01:05 to 01:23 UTC, then
``scripts/check_utilization.py`` and ``scripts/antenna_strict.sh`` on its
result. Not a ``make`` run and no sign-off run: the top was not rebuilt on
it. From its log::

    ECO SRAM antenna: u_dump/u_profile/net8363 into u_dump/u_profile/u_mem/A_ADDR[5] gets eco_sram_diode_0
    ECO SRAM antenna: 1 diodes for 731 nets into SRAM inputs
    [INFO GRT-0015] Inserted 11 diodes.
    worst slack max 0.41
    worst slack min 0.03
    cells         30295 standard cells, 651918 um2 (no fill or decap)
    PASS utilization: 56.5% against 56%
    antenna: 0 items, worst readable ratio 0.0, 0 over 220 or unread
    ANTENNA PASS

The 11 diodes are the ECO's rounds at the rule after its reroute (8 nets),
as in earlier runs. Its slice:

.. image:: pictures/t8_slice_final.png

Run ``rel8``: the top's tree stage stops
----------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 6 --record"`` in a fresh clone of
commit ``4a7025d`` (commit ``0f5ea6f``'s flow with run ``rel7``'s records)
with an empty ``build/``, from 01:23 UTC. Its slice repeated trial ``t8``:
the same ECO lines, and ``6_final.odb`` and ``6_final.gds`` with the same
digests as ``t8``'s (``scripts/stage_digits.py``); the slice's databases
equal run ``rel7``'s up to ``5_route`` (``5_1_grt.odb`` apart, whose digest
has differed between every pair of runs while ``5_2_route.odb`` stayed
equal). The slice's ``signoff run`` gave SIGNOFF PASS: setup +0.415 ns, hold
+0.031 ns, 38.73 mW, cell area 651,920 um2; ``scripts/check_utilization.py``
on its ``6_final.odb`` read 56.48% (pass).

The top's tree stage stopped at 02:05 (``4_1_cts.log``)::

    Macro clock: macro_clock_u_finger_mgr_u_fingers_u_mem_A added on clknet_6_60_0_clk_core_regs beside clkbuf_leaf_227_clk_core_regs
    Error: cts.tcl, 90 no room on the clock tree for u_profile_sum/u_cprofile/u_mem/A_CLK

``flow/common/macro_clock.tcl`` hangs each SRAM's clock pin, after the tree,
on a buffer on the parent of its registers' commonest leaf, or on the leaf
itself; here both had their 8 sinks, and the script stopped. The top's
placement differs from run ``rel7``'s because its slice views differ (one
SRAM-net diode and 11 at the rule, against 344). ``make signoff`` went on
to the top's sign-off on a missing database; the run, with the slice's
release run that had started beside it, was stopped at 02:20. Not a release
run.

Commit ``c7c254b`` makes the attach try each leaf in the same order, then
the nets above the first leaf, nearest first; where the first leaf or its
parent has room the choice is the one made before, so the slice's tree and
every earlier top are unchanged. Trial ``t9`` ran the top's tree stage alone
(ORFS ``do-cts`` at 8 threads) with that commit's flow on a copy of
``rel8``'s databases, 02:17 to 02:19::

    Macro clock: macro_clock_u_profile_sum_u_cprofile_u_mem_A added on clknet_6_21_0_clk_core_regs beside clkbuf_leaf_88_clk_core_regs
    Macro clock: u_profile_sum/u_cprofile/u_mem/A_CLK on macro_clock_u_profile_sum_u_cprofile_u_mem_A_net
    worst slack max 0.752
    worst slack min 0.051

Run ``rel9``: stopped before its end
------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 6 --record"`` in a fresh clone of
commit ``c7c254b`` with an empty ``build/``, from 02:20 UTC, with the
release runs to follow as in ``rel7``. It was stopped at 03:35, in the top's
ECO, so that this record could be committed in time; it is no release run.
Up to then:

- slice ``signoff run``: SIGNOFF PASS, setup +0.415 ns, hold +0.031 ns, the
  same figures as ``rel8``'s (cell area 651,920 um2, wire 1.6075e6 um);
- slice ``signoff run --release`` (3 cores, 03:16 to 03:34): SIGNOFF PASS,
  30 passed, ``record`` 17 of 17 against the record that the slice's
  recording run had just written;
- top: the tree stage passed with the fixed macro clock attach (after the
  tree +0.752 ns setup, +0.051 ns hold, as in trial ``t9``), global and
  detailed routing ended, and the ECO had begun (before its round +0.34 ns
  setup, -0.00 ns hold by its own figures). No top sign-off ran.

Run ``rel10``: release 1.1
--------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 6 --record"`` in a fresh clone of
commit ``056b0f8`` (commit ``c7c254b``'s flow with run ``rel7``'s records)
with an empty ``build/``, one call from 03:53:00 to 06:28:42 UTC on
2026-12-26 (9,342 s), not stopped or repeated. ``signoff run --release``
ran on each level in the same clone once that level's recording run had
ended, each with its own ``--out``: the slice from 04:49 to 05:09 (3 cores,
beside the top's flow), the top from 06:03 to 06:23 (8 cores, after the
top's recording run). ``make integration-trial NUM_CORES=4`` followed at
06:29. ``make signoff`` ended with exit status 0:

=========================== ====================================================
check                       result
=========================== ====================================================
slice ``signoff run``       SIGNOFF PASS: setup +0.415 ns, hold +0.031 ns,
                            DRC with the extra rules 1,174 s
slice ``--release``         SIGNOFF PASS, ``record`` 17 of 17, DRC 695 s
top ``signoff run``         SIGNOFF PASS: setup +0.757 ns, hold +0.033 ns,
                            DRC with the extra rules 2,867 s
top ``--release``           SIGNOFF PASS, ``record`` 18 of 18, DRC 1,090 s
flat timing                 pass: setup +0.415 ns, hold +0.030 ns; across a
                            slice edge +0.955 and +0.067 ns
utilization                 pass: 56.48% (651,918 um2 of cells)
channels                    pass: 19.68 to 20.16 um
IR sum                      pass: 1.42 mV, 0.12% (slice 0.62, top 0.81 mV)
scan shift                  pass: slice 4 chains, top 20
four-state reset            pass at both levels and on the slice netlist
memory check                pass
read latency                pass: 4 cycles in all 9 figures
strict antenna, slice       pass: no item
strict antenna, top         pass: no item
slice inner antenna ratio   pass: 76.40 at most, limit 100
self-tests                  each check refused its bad input
=========================== ====================================================

From the reports::

    SIGNOFF PASS mps_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mps_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    (--release) PASS  record       17 of 17 items passed, 0 s
    (--release) SIGNOFF PASS mps_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    (--release) PASS  record       18 of 18 items passed, 0 s
    (--release) SIGNOFF PASS mps_top: 31 passed; not applicable: frozen, rebuilt, faults

Its record is ``runs/signoff.csv``, written by the two recording runs, and
its stage digits are ``runs/digits/rel10.txt``. Against release 1.0 (run
``rel4``), the top's sign-off setup is +0.757 ns against +0.279 ns and its
hold +0.033 ns against +0.056 ns; flat timing is +0.415 and +0.030 ns
against +0.279 and +0.015 ns.

**Repeats.** The slice repeats runs ``rel8`` and ``rel9``: against
``runs/digits/rel8.txt`` (``scripts/stage_digits.py --compare``) only
``5_1_grt.odb`` differs, 1 of 36 stages, for the reason given in
*Rebuilds of release 1.0*, What the slice's ``5_1_grt.odb`` files differ in. Its
``6_final.odb`` is ``5b1cfa82`` in all three. The top's databases equal
run ``rel9``'s from synthesis to ``5_2_route.odb`` (``rel9`` was stopped in
the ECO, so nothing after that can be compared).

**ECO.** The top's ECO read sign-off's corner parasitics and ended at +0.76
ns setup and +0.00 ns hold by its own figures, where sign-off read +0.757
and +0.033 ns. The slice's ended at +0.41 and +0.03 ns (sign-off +0.415 and
+0.031). The top's ECO put 363 cells in, resized or moved, and routed 265
nets again.

**A clock sink over the ECO's aim.** The top's ECO ended with one clock
sink over its own aim of 0.15 ns::

    ECO before: worst clock-sink slew 0.2219 ns at u_slice0/clk_core, 2 sinks over 0.15 ns
    ECO clock: 1 sinks of clknet_1_0_5_clk_core (u_slice0/clk_core) get eco_clkbuf_0 at (107.5 321.7)
    ECO clock: 1 sinks of clknet_1_1_5_clk_sample (u_slice3/clk_sample) get eco_clkbuf_1 at (3235.7 321.7)
    ECO after: worst clock-sink slew 0.1514 ns at u_slice3/clk_core, 1 sinks over 0.15 ns

``u_slice2/clk_core`` and ``u_slice3/clk_core`` hang on one ``buf_16`` at
x = 2,510 um. Timed at slow on the ECO's own parasitics, in a separate
OpenROAD session after the run, ``u_slice3/clk_core`` read 0.1500 ns
before the ECO, which is not over the aim, so the ECO left it; the buffer's
own output slew then rose from 0.1006 to 0.1023 ns, because the ECO's other
clock buffer changed the tree above it, and the pin came out at 0.1514 ns.
The ECO takes its list of clock sinks once, before its changes, with no
margin under the aim. Sign-off's clock slew check reads register clock pins
only, and passed at 57.9 ps for the top. Runs ``rel5``, ``rel6`` and
``rel7`` ended at 0.130 to 0.138 ns. This stays open; the flow was not
changed after the release build.

**DRC time.** The top's DRC with the extra rules took 2,867 s, against
2,299 s in ``rel7``, with the strict antenna deck running beside it as in
every ``make signoff``; it stays under half of sign-off's 180-minute time-out.
``patience`` is at its default.

**Integration trial.** The views of this run, with the trial script as it
stands from commit ``c7e1c2c``, are in *Integration trial of the top's
views*, Run ``rel10``'s views.

Run ``rel10``'s routed top (slices green with their SRAMs grey, the strip
blue):

.. image:: pictures/rel10_top_overview.png

What a second build must show: a fresh clone of the commit that holds this
record, built at the same thread count on a later day (which may be on
another machine), must pass ``signoff run`` at both levels with ``record``
against this ``runs/signoff.csv``, and its stage digits are compared with
``runs/digits/rel10.txt``. Until then release 1.1 rests on one build.

Run ``rel11``: release 1.1 built again on the same day
------------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 6"`` (no ``--record``, so each
level's ``signoff run`` compares its figures with ``runs/signoff.csv``) in
a fresh clone of commit ``25a3f03``, which holds run ``rel10``'s record, with
an empty ``build/``, one call from 06:35:41 to 08:57:10 UTC (8,489 s), not
stopped or repeated, on the same machine as ``rel10`` and with nothing but
the local CI run of commit ``fe9293a`` beside it for its first 9 minutes.
It is not the build on a later day that the release asks for. It ended
with exit status 0::

    SIGNOFF PASS mps_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mps_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       18 of 18 items passed, 0 s

Sign-off read the same figures as in ``rel10`` (slice +0.415 / +0.031 ns,
top +0.757 / +0.033 ns) and every own check passed again. ``make
stage-digits DIGITS_COMPARE=runs/digits/rel10.txt`` on it::

    tools: PASS, 5 stages equal
    mps_slice: FAIL, first differing stage 5_1_grt.odb (1 of 36 compared differ)
    mps_top: PASS, 45 stages equal

The slice's ``5_1_grt.odb`` differs from ``rel10``'s in the same three
kinds of id list as in *Rebuilds of release 1.0* (``scripts/odb_segments.py``:
164 against 166, 2,117 against 2,119 and 986 against 987 entries, the same
distinct ids); every other stage, views and GDS included, is equal at both
levels. Its stage digits are ``runs/digits/rel11.txt``. The top's DRC with
the extra rules took 2,216 s here against 2,867 s in ``rel10``, on the same
layout, so that figure moves by a quarter between runs of the same input on
this machine.
