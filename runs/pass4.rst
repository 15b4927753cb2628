Fourth pass: one ECO script, antenna figures in the abstract (pass4)
====================================================================

Both levels from the frozen RTL (commit ``8719e94``) with the flow of commit
``9855c8f``, 8 threads throughout. The slice is run ``pass3``'s routed
database with its final stage run again. The top is built again from
synthesis on the slice's new abstract. Run ``pass3`` had left four misses:
the slice's utilization by 0.02 points, the top's antenna ratios at two
slice inputs, one ``M3.d`` item in the top's DRC and a top sign-off run that
never finished.

One ECO script
--------------

The top's copy of the sign-off ECO (pins for places, nets picked by their
margin to each limit, repeaters on far loads, setup before hold, a fanout
split after timing, rerouting of every net whose pins changed) is now
``flow/common/eco.tcl`` for both levels, and the top's copy is gone. The
slice no longer runs ``repair_design`` in its ECO. The margins are settings
of each level: setup 0 at the slice and 0.5 ns at the top, hold 0.03 ns at
the slice and 0.05 ns at the top.

Run ``pass3``'s sign-off read the slice's hold 0.01 ns below the ECO's own
figure, and the SDC already holds the 50 ps of hold uncertainty, so the
slice's ECO repairs hold to 0.03 ns instead of the flow's 0.05. From the
slice's ECO log::

    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    ECO: 27 new, resized or moved cells; wires of 27 nets removed for routing again
    ECO after: worst clock-sink slew 0.1407 ns at u_chipbuf/wr_count[5]$_DFFE_PN0P_/CLK, 0 sinks over 0.15 ns

=========================== ================== ==================
slice figure                ``pass3``          ``pass4``
=========================== ================== ==================
ECO hold buffers            111                8
cells after routing         30,269             30,076
utilization                 56.52%             56.40%
sign-off setup / hold       +0.401 / +0.040 ns +0.405 / +0.029 ns
power                       38.7 mW            38.7 mW
verdict                     SIGNOFF PASS       SIGNOFF PASS
=========================== ================== ==================

The slice's ``signoff run --record`` (3 cores) passed all 28 checks, and
``make check-utilization`` passes (56.4% against 56% within 0.5 points).

.. image:: pictures/pass4_slice_final.png
   :width: 300

Antenna figures in the slice's abstract
---------------------------------------

``write_abstract_lef`` gives a hardened block's pins no antenna figures, so
the top's router and antenna repair saw each slice input as a net with no
gate. In run ``pass3`` two of them ended on long top-level Metal3 wires
(cumulative ratios of 1,636 and 264 in the project's strict antenna check,
at ``ctl_chip[11]`` of ``u_slice1`` and ``ctl_ystate[7]`` of ``u_slice2``), and the top's diodes beside the pins joined those nets only
through Metal4. The make step that writes the abstract now adds to each
input pin the gate area that its net reaches inside the slice, and to each
output pin its drivers' diffusion area, from the cells' own LEF figures
(``scripts/abstract_antenna.py``)::

    build/flow/results/ihp-sg13g2/mps_slice/base/mps_slice.lef: gate area on 102 inputs, diffusion area on 81 outputs

With that abstract, OpenROAD's ``check_antennas`` on run ``pass3``'s routed
top found the same two nets and no others (cumulative Metal3 ratios of 1,619
and 246 against 200), where it had found none before. In this pass the top's global
routing found and repaired them with the others::

    [INFO GRT-0012] Found 74 antenna violations.
    [INFO GRT-0302] Inserted 47 jumpers for 40 nets.
    [INFO GRT-0015] Inserted 34 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

Top
---

Global routing ended with no overflow and setup +0.35 ns, detailed routing
with no violation after 14.6 minutes. The ECO added 8 clock buffers (one per
slice clock pin), 196 data buffers and repeaters, 26 hold buffers and one
fanout buffer, rerouted 235 nets, and its antenna round added 41 diodes. After
it, OpenROAD reports five nets over the kit's fanout limit of 8. Four of them
are ECO buffers' nets with 4 to 10 diodes among their 9 to 13 loads (the
fifth, from ``res_bin[52]``, was not traced); sign-off counts a diode as load
and not as fanout, and passes fanout.

=========================== ================== ==================
top figure                  ``pass3``          ``pass4``
=========================== ================== ==================
global routing overflow     0                  0
setup at global route       +0.23 ns           +0.35 ns
router violations           0                  0
cells after routing         27,727             27,862
without buffers             21,813             21,812
=========================== ================== ==================

.. image:: pictures/pass4_top_routing.png
   :width: 600

Own checks on the top
---------------------

The strict antenna check (``make check-antenna-top``) no longer finds
anything at the slice edges. It first printed a pass, which was wrong: its
report reader took the largest value named ``*_ratio`` and so left out the
cumulative sums that the kit's ``Ant.b`` rule judges. Read again with the
corrected reader (commit ``3c7e5c6``), the report holds one gate inside the
top's SRAM ``u_decoder/u_context/u_mem``, 33 um in from its pin edge at x =
832.5 um, with a cumulative Metal3 ratio of 240.1 (each layer's own ratio is
under 200) against the check's bar of 220. Its net is not yet traced; it
lies among the SRAM's clock, enable and BIST pins at x = 831 to 838 um, and
the flow's own antenna check, which reads the SRAM's LEF figures, passes it.

The edge minimum-area check (``make check-edge-area``, below) passes: 1,545
polygons within 2 um of the four slice outlines, none under the kit's
minimum.

The ``M3.d`` item of run ``pass3``
----------------------------------

Sign-off's DRC checks the top with each slice as a black box, since the
slice passed DRC and LVS on its own. In its checked copy of run ``pass3``'s
top (``drc/checked.gds``), the slice's interior is gone and, along its edge,
its Metal2 and Metal3 wires remain without the via cells that they end on. At
the item, the slice's own GDS has a Metal3 wire from (197.19, 322.04) to
(197.76, 322.24) um and, over it, the Metal3 pads of a ``Via2_YX`` and a
``Via3_XY`` out to x = 197.905 um; the checked copy has the wire alone,
0.114 um2 against the kit's 0.144 (``M3.d``). The merged layout that the top
hands off draws the full 0.146 um2. No slice cell in the top's GDS differs in
shape from the slice's own, so no name clash is involved.

The project's own check of minimum metal area along the slice edges
(``scripts/edge_min_area.py``) reads the full merged layout instead. It
passes on run ``pass3``'s top as well as on this one, and fails on a 0.09 um2
stub at a test block's edge (``make check-edge-area-selftest``, in CI).

Sign-off of the top (``pass4``)
-------------------------------

``signoff run signoff/mps_top.toml --record`` (6 cores, 2 hours, 7,516 s of
it DRC) found no DRC marker in any part of the deck, extra rules included,
and passed every other check (setup +0.193 ns, hold +0.048 ns). It still
ended in SIGNOFF FAIL, because the pending list held the ``mps_top:drc`` row
of run ``pass3`` and sign-off fails a row under which nothing fails::

    FAIL  drc          3 of 4 items passed, 7516 s
            fail pending/*: nothing fails under the pending row mps_top:drc: remove the row

The row was removed (commit ``292d03b``).

From a clean checkout (``pass4-clean``)
---------------------------------------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran in a fresh clone of commit
``9855c8f`` with an empty ``build/``, 9,228 s in all. The antenna report
reader of commit ``3c7e5c6`` was pulled into the clone before its own checks
started. The slice's layout differs slightly from run ``pass4``'s, whose
stages before the final one came from run ``pass2``: 30,108 cells after
routing against 30,076, and 6 ECO hold buffers against 8. The top's ECO
added 54 hold buffers.

The top's ``signoff run`` in it was stopped after 14 minutes, once run
``pass4``'s verdict showed that it would read the stale pending row, and was
run again by hand in the same clone after commit ``292d03b``, with ``--out
build/signoff_rerun/mps_top``. The IR sum was run on that report.

=========================== ================================================
check                       result
=========================== ================================================
slice ``signoff run``       SIGNOFF PASS: setup +0.363 ns, hold +0.021 ns
top ``signoff run``         SIGNOFF PASS: setup +0.020 ns, hold +0.044 ns
flat timing                 pass: setup +0.020 ns, hold +0.021 ns
utilization                 pass: 56.47%
channels                    pass: 19.68 to 20.16 um
IR sum                      pass: VDD 1.41 mV, 0.12%
scan shift                  pass: slice 4 chains, top 20
four-state reset            pass at both levels and on the slice netlist
memory check                pass
edge minimum area           pass
strict antenna check        fail: 224.9 and 718.1 against 220
self-tests                  each check refused its bad input
=========================== ================================================

The strict antenna check's two gates are one just inside ``u_slice1`` at
(1,257.7, 341.0) um (224.9) and one in the top's strip at (1,193.2, 296.4) um
(718.1). Their nets were not traced before this record was written, and
sign-off's own antenna check passes both levels.
