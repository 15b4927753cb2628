Release 1.2 ECO: the blocked move
=================================

Release 1.2 makes a refused move at position 0 or 1023 report move 2
(blocked) in the TRACK report, where release 1.1 reports 0 (*REMBANG-MPS
interface*, Tracking). In ``mps_dll`` this is the two ``move_q``
assignments of the UPDATE state. It was asked for as an ECO: release 1.1's
RTL and scripts stay as they are, the change is made on release 1.1's
routed top, and the slices are not touched.

This record is of the ECO as it ran, up to commit ``db84d42``. Release 1.2
is now laid out anew (*Release runs*, Run ``rel16``), with the blocked move
and the sample-epoch repairs in the RTL, so the Makefile and CI no longer
run the ECO. Its script, patch and configuration stay in the tree as they
were (``flow/mps_top/eco_blocked.tcl``, ``eco/track_blocked.patch``,
``eco/mps_top.json``, ``eco/mps_top_blocked.toml``, the last one moved from
``signoff/``). The ECO could not serve the new layout in any case: on a
netlist of commit ``5010a81``'s RTL (release 1.1's ``mps_dll``) synthesized
with the stock ABC script, which the top now uses, its net search stopped
with "ECO: no net carries earlier and not later".

Release 1.1 has no spare cells, so the ECO cannot be metal-only. It adds two
cells on fill sites, which changes the base layers under them, and routes
the nets whose pins change.

The change at gate level
------------------------

Only bit 1 of ``move_q`` changes. In the UPDATE state its next value was
``earlier_only & (pos != 0)`` and is now ``earlier_only | (later & pos ==
1023)``, where ``later`` and ``earlier_only`` are the loop's bound
comparisons (``earlier_only`` is earlier and not later). Bit 0 keeps
``(later & pos != 1023) | (earlier_only & pos != 0)``. In release 1.1's
netlist the register's input gate ``u_dll/_8339_`` (``a21oi``) takes on B1
the inverted old value gated by UPDATE. The ECO drives that pin from two new
cells instead:

==================== ============ ===============================================
cell                 master       function
==================== ============ ===============================================
``eco_blocked_end``  ``nor2b_1``  ``later & pos == 1023``, from the ``later``
                                  net and move_q[0]'s ``later & pos != 1023``
``eco_blocked_next`` ``nor3_1``   ``UPDATE & !(earlier_only | later & pos ==
                                  1023)``
==================== ============ ===============================================

``flow/mps_top/eco_blocked.tcl`` finds the nets by function, not by their
generated names. It traces the input logic of both ``move_q`` registers back
to registers and ports (132 nets), simulates it over 4,096 register states
(the position register all ones in a quarter of them and all zeros in
another), and compares every net with the RTL's expressions, which it
evaluates from the named register nets in the same states. It stops unless
move_q[1]'s input is release 1.1's function before the change and the new
RTL's after it, and move_q[0]'s is unchanged::

    ECO: 132 nets in the input logic of u_dll/move_q
    ECO: not UPDATE is u_dll/_4092_
    ECO: later is u_dll/_4051_
    ECO: later and not at 1023 is u_dll/_4119_
    ECO: earlier and not later is u_dll/_4082_
    ECO: old term u_dll/_4098_ at u_dll/_8339_/B1
    ECO: u_dll/move_q[1]'s input matches the new RTL in 4096 states

The netlist difference between release 1.1's top and the ECO's, from
sign-off's ``frozen`` check (``start.v`` and ``final.v``), fill aside, is the
whole change::

    >  wire eco_blocked_end_net;
    >  wire eco_blocked_next_net;
    >  sg13g2_nor2b_1 eco_blocked_end (.A(\u_dll/_4119_ ),
    >     .B_N(\u_dll/_4051_ ),
    >     .Y(eco_blocked_end_net));
    >  sg13g2_nor3_1 eco_blocked_next (.A(\u_dll/_4082_ ),
    >     .B(eco_blocked_end_net),
    >     .C(\u_dll/_4092_ ),
    >     .Y(eco_blocked_next_net));
    <     .B1(\u_dll/_4098_ ));
    >     .B1(eco_blocked_next_net));

From it the ECO's own targets (``signoff/mps_top_blocked.toml``):

- cells added, at most 2: the two cells above;
- cells moved, 0: every other cell keeps its place;
- nets routed again, at most 7: the two new nets, the four nets that gain a
  load (``_4051_``, ``_4082_``, ``_4092_``, ``_4119_``) and ``_4098_``,
  which loses one and still drives move_q[0]'s input gate.

The fill taken out is not among them. Sign-off's placement comparison
leaves fill out, and fill names listed under ``except`` fail as matching no
change (trial ``blk1``), so the frozen table lists none.

Trial ``blk1``
--------------

The first ECO put each cell on the fill cell nearest to the cells that it
joins. On release 1.1's top as rebuilt in run ``rel13`` (every stage of the
top equal to run ``rel10``'s) it took ``FILLER_48_6044`` and
``FILLER_49_5977``, routed clean, and the changed top passed sign-off's
equivalence, timing, gatesim and routing checks. Its ``frozen`` check
failed on two counts::

    fail listed: 2 frozen.except names that match no change: FILLER_48_6044, FILLER_49_5977
    fail nets_rerouted: 8 (at most 7)

The eighth net is ``u_finger_mgr/_0540_``, whose Metal2 jog ran at x =
2,923.20 um over the new ``nor2b``'s pins. To reach them the router moved
the jog to x = 2,924.16 um::

    -      NEW Metal2 ( 2923200 198660 ) ( * 204540 )
    +      NEW Metal2 ( 2924160 198660 ) ( * 204540 )

The ECO now passes over any fill site under another net's Metal1 or Metal2
wire or via, and the ``except`` list went. A trial of that script in a
scratch build folder changed the wires of exactly the seven nets (DEF of
the start and of the result compared net by net), and run ``blk2`` was then
built with it. ``blk1``'s sign-off run was stopped once its frozen check had
failed.

Run ``blk2``
------------

``make eco-top eco-picture NUM_CORES=8`` on commit ``9790594``'s flow, in
the build of run ``rel13``, from 16:56:50 to 17:05:28 UTC on 2026-12-26.
The ECO script took about six minutes, most of it in global and detailed
routing over the whole top, the final report two and the GDS the rest::

    ECO: eco_blocked_end in place of FILLER_45_6082 (sg13g2_fill_8) at (2939.52 189.00), 36.0 um from the centre of its nets
    ECO: eco_blocked_next in place of FILLER_51_5975 (sg13g2_fill_8) at (2888.16 211.68), 11.4 um from the centre of its nets
    ECO: 4 fill cells put back
    ECO: nets routed again: eco_blocked_end_net eco_blocked_next_net u_dll/_4051_ u_dll/_4082_ u_dll/_4092_ u_dll/_4098_ u_dll/_4119_
    [INFO DRT-0199]   Number of violations = 0.

Each cell stands left-aligned on a former ``fill_8``, in its row and
orientation, and a ``fill_2`` and a ``fill_1`` fill the rest of each site.
The ECO repeats: the scratch trial at 4 threads and run ``blk2`` at 8 gave
the same ``6_1_fill.odb`` byte for byte, and so did two runs of ``blk1``'s
script.

.. image:: pictures/blk2_eco_area.png
   :width: 640

The layout around the change (``make eco-picture``), 130 x 65 um centred
between the two cells: the new cells filled green, their two nets yellow,
the five nets routed again cyan, every other cell outlined and fill hidden.
``eco_blocked_end`` is the cell on the right; the free site nearest its nets
lay 36 um away, because the strip is dense with Metal2 around ``u_dll``.

Sign-off
~~~~~~~~

``signoff run signoff/mps_top_blocked.toml -j 10 --record`` in the same
build, from 17:06:54 to 18:28:47 UTC (4,913 s), beside the start of run
``rel14``, ended with exit status 0::

    PASS  frozen       6 of 6 items passed, 277 s
    PASS  gatesim      22 of 22 items passed, 527 s
    PASS  mutants      2 of 2 items passed, 1660 s
    PASS  rtl          7 of 7 items passed, 1716 s
    PASS  lvs          13 of 13 items passed, 1864 s
    PASS  drc          3 of 3 items passed, 4903 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mps_top_blocked: 31 passed; not applicable: rebuilt, faults, record

Its figures are in ``runs/signoff.csv`` under ``mps_top_blocked``. Beside
release 1.1's top (run ``rel10``, the same in ``rel13``):

=============================== ================ ================
figure                          release 1.1      release 1.2
=============================== ================ ================
setup slack, worst               +0.757 ns        +0.757 ns
hold slack, worst                +0.033 ns        +0.033 ns
``move_q[1]/D`` setup, slow      +3.567 ns        +3.244 ns
``move_q[1]/D`` hold, fast       +0.287 ns        +0.283 ns
cell area                        474,587 um2      474,605 um2
wire length                      2.4660e6 um      2.4662e6 um
power, workload                  192.0 mW         192.0 mW
IR drop, worst rail              0.067%           0.067%
clock slew at the registers      57.9 ps          57.9 ps
coverage, lines and branches     98.3%, 96.1%     98.3%, 96.8%
mutants, all and control         96.7%, 85%       96.7%, 85%
cells added, moved, nets routed  --               2, 0, 7
=============================== ================ ================

The worst setup and hold paths of the top are release 1.1's, far from the
change. The path through the new cells (``make eco-paths``, on sign-off's
slow parasitics and effective SDC of the functional mode) starts at
``u_decoder/cfg_dll_threshold[2]``, runs through the loop's bound
comparison to the ``later`` net (``u_dll/_8289_``) and ``u_dll/_8367_``,
then through both new cells into ``move_q[1]``::

     5    0.042    0.553    0.528    7.094 ^ u_dll/_8289_/Y (sg13g2_nor2b_1)
     2    0.009    0.145    0.215    7.309 v u_dll/_8366_/Y (sg13g2_inv_1)
     4    0.033    0.450    0.438    7.747 ^ u_dll/_8367_/Y (sg13g2_a21oi_1)
     1    0.018    0.201    0.286    8.033 v eco_blocked_end/Y (sg13g2_nor2b_1)
     1    0.007    0.227    0.268    8.301 ^ eco_blocked_next/Y (sg13g2_nor3_1)
     1    0.003    0.087    0.108    8.408 v u_dll/_8339_/Y (sg13g2_a21oi_1)
                   0.087    0.000    8.409 v u_dll/move_q[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                     3.244   slack (MET)

The two cells add 0.55 ns to it, and the 36 um to ``eco_blocked_end``
shows in its 0.018 pF. The shortest paths through them hold by 1.43 ns
(from ``u_dll/pos_q[9]``) and 1.35 ns (from ``u_dll/state_q[0]``) at the
slow corner.

``rtl`` proved 3,721 of 3,742 registers' next states against the patched
RTL and left the rest, as for release 1.1, to 64 random runs of 20,000
cycles, with no difference. ``equiv`` proved all 3,610 registers, 66
outputs and 1,068 macro inputs against the patched RTL resynthesized
(``make eco-synth``). ``gatesim`` ran every bench run, ``test=blocked``
among them, on that netlist and on the ECO's. The mutant draw on the
patched RTL is release 1.1's 53 mutants with the same verdicts (survivors
2, 92 and 102 as before), and none lies on the changed lines. The
patched bench's run ``test=blocked`` failed on release 1.1's ``mps_dll``
(``make check-eco-old-rtl``, *Verification notes*).

Own checks
~~~~~~~~~~

Run in the same build after the ECO, each ending with its PASS line:

=============================== ================================================
check                           result
=============================== ================================================
``check-eco-flat-timing``       setup +0.415 ns (func, slow), hold +0.030 ns
                                (fast), as release 1.1
``check-eco-scan``              20 of 20 chains shift, with the slices' netlists
``check-eco-reset-x``           no control output unknown after reset, patched
                                RTL
``check-eco-latency``           4 cycles in all 9 figures, patched copy
``check-eco-old-rtl``           ``test=blocked`` fails on release 1.1's
                                ``mps_dll``, as it must
``check-eco-antenna``           0 items over 220 on the merged top
``check-eco-ir-sum``            1.42 mV, 0.12% (slice 0.62, top 0.81 mV)
``check-eco-channels``          19.68 to 20.16 um
=============================== ================================================

``check-eco-ir-sum`` first failed, because ``scripts/check_ir_sum.py``
asked for a report named ``mps_top``. It now takes the top's configuration
name (``--top-name``), and passed. The reset, latency and old-RTL checks
ran on the patched copy while the first ECO's database stood in the build;
they read only the RTL and bench, which did not change after.

The views of the changed top (``make views-eco``) have release 1.1's LEF
byte for byte and the same Liberty pins and arcs, whose figures moved by
0.13 ps at most (*REMBANG-MPS integration*, Release 1.2).

``make integration-trial-eco`` on those views and run ``blk2``'s sign-off
timing ended as release 1.1's trial does (exit status 2), and its twelve
summary lines are the same, word for word, as on run ``rel13``'s views.
At the fast corner::

    views above sign-off by more than 0.02 ns: cmd_data setup +0.067, cmd_valid setup +0.051, rpt_ready setup +0.048, rst_core_n setup +1.325, rst_sample_n setup +1.180, scan_in setup +0.040
    views not compared, no sign-off figure: cmd_data setup (31 of 32), cmd_data hold (10 of 32), rpt_ready hold (1 of 1)

So the ECO neither closed nor added any item of that list.

Spare cells for the next derivative
-----------------------------------

A metal-only ECO needs spare cells in the base layers before the change is
known. For this block that means, placed after global placement and before
the tree:

- small clusters of free gates (``inv``, ``nand2``, ``nor2``, ``nor2b``,
  ``nor3``, ``a21oi``, ``o21ai``, ``mux2`` and a ``buf_4``) along the top's
  strip, about one cluster every 100 um and denser around ``u_dll``,
  ``u_finger_mgr`` and ``u_decoder``, whose control logic is where a
  report or command change lands. With eight to ten cells each that is
  about 1,000 cells and 10,000 um2, about 2% of the top's cell area and
  well inside the strip's fill;
- their inputs tied through tie cells, their outputs open, and
  ``dont_touch`` on the gates only. A spare flop with ``dont_touch`` stops
  the tree builder, so spare flops would stay free and be clocked, and the
  ECO would then list its use under ``except`` for ``clock_tree``;
- the same in each slice if a slice change is to be possible, at the cost
  of the slice's 56% utilization target, which leaves about 0.5 points;
- a ``[frozen]`` table with ``base_layers`` kept, so that sign-off holds
  the ECO to metal.

This change would have needed one ``nor2b`` and one ``nor3`` within about
40 um of ``u_dll/_8339_``.
