ECO parasitics at sign-off's corners (runs eco1, eco2)
======================================================

The top's setup slack at sign-off moved between builds of the same RTL
(+0.020, +0.510, +0.167, +0.518 and +0.279 ns) while the ECO's own figure
stayed near its aim. This record traces the worst paths of the last of those
builds, the top flow of commit ``9aef476`` over run ``rel3``'s slice (*Release
runs*, *Top flow on commit 9aef476*, here ``rel3b``), and tries a fix on a
copy of that build. Runs ``eco1`` and ``eco2`` are not sign-off runs: only
``signoff run --only timing`` ran on them.

The worst paths
---------------

``make worst-paths-top`` on ``rel3b`` (sign-off's ten worst setup endpoints,
func, slow, each timed again by the flow on its final database with the
flow's own extraction)::

     sign-off    flow    gap  endpoint / startpoint / crossing
        0.279   0.873  0.594  u_profile_sum/rd_done$_DFF_PN0_/D from res_bin_valid[0]$_DFF_PN0_/Q; longest net 665 um, fanout 5
        0.301   0.819  0.518  u_profile_sum/sum23_q[24]$_DFF_P_/D from res_bin[67]$_DFF_PN0_/Q; longest net 767 um, fanout 3
        0.384   0.862  0.478  u_profile_sum/sum23_q[28]$_DFF_P_/D from res_bin[67]$_DFF_PN0_/Q; longest net 1174 um, fanout 3
        0.393   0.900  0.507  u_scheduler/fq_entry[7]$_DFFE_PN0P_/D from u_decoder/queue_read[1]$_DFFE_PN0P_/Q; longest net 735 um, fanout 8
        0.433   0.938  0.505  u_profile_sum/sum23_q[26]$_DFF_P_/D from res_bin[67]$_DFF_PN0_/Q; longest net 730 um, fanout 3
        0.467   1.037  0.570  u_dll/point_q[3][13]$_DFFE_PP_/D from res_tap_valid[0]$_DFF_PN0_/Q; longest net 1429 um, fanout 9
        0.588   0.816  0.228  u_decoder/skid_word[19]$_DFFE_PN0P_/D from cmd_valid; longest net 440 um, fanout 8
        0.591   0.819  0.228  u_decoder/skid_word[16]$_DFFE_PN0P_/D from cmd_valid; longest net 440 um, fanout 8
        0.600   0.825  0.225  u_decoder/skid_word[29]$_DFFE_PN0P_/D from cmd_valid; longest net 440 um, fanout 8
        0.600   1.014  0.414  u_scheduler/permit[174]$_DFFE_PN0P_/D from u_decoder/queue_read[1]$_DFFE_PN0P_/Q; longest net 338 um, fanout 8

(``flow/common/worst_paths.tcl`` stopped with STA-2201 on this OpenROAD
before this record: with propagated clocks a path's points begin at the
clock port, and for a path from an input port ``get_cells`` returned the
port's loads. It now starts at the path's startpoint and skips ports.)

None of the ten crosses a slice pin or an SRAM. Six are the profile sum and
the tap-valid OR: the top's registers of each slice's read-out
(``res_bin_valid[0..3]`` at x = 806, 1,425, 2,016 and 1,549 um, near the
slices' pin edge) feed ``u_profile_sum``, whose cells spread from x = 983 to
2,427 um, since the pair sums of slices 0 and 1 and of slices 2 and 3 meet in
one adder tree that ends at ``u_cprofile`` at the west end of the strip. The
path from ``res_bin[67]`` starts with an ``sg13g2_sdfrbpq_1`` driving
194.8 fF (slew 1.23 ns, 1.17 ns of delay) and ends with a ``buf_2`` driving
204.4 fF; the path from ``res_bin_valid[0]`` has an ``inv_1`` and a
``nor2b_1`` on about 125 fF each. The three paths from ``cmd_valid`` are the
skid buffer's load enable.

**Why the flow and sign-off differ.** Sign-off's own note says:
``IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance
times 1.12 and 0.88``. The ECO read the same rules at their nominal figure at
both of its corners: the Q net of ``res_bin[67]`` is 175.1 fF in the flow's
timing and 194.8 fF in sign-off's (1.11 times, the pin loads unscaled), and the last wire
of the path is 0.092 ns against 0.103 ns. Every wire-bound stage is slower at
sign-off, so a path that the ECO repairs to +0.75 ns reads +0.28 ns there.

**Why it moves between builds.** A build repeats exactly at the same commit
and thread count: run ``rel4``'s slice (commit ``d601215``, 8 threads) has
every one of its 30,253 instances where run ``rel3``'s had it after global
routing, and the same final netlist. Between ``rel3`` and ``rel3b`` only the
top's routing layers changed, yet 23,283 of the 26,163 instances of the
placed top moved, because placement reads the global router's layers for its
routability and timing passes. Each flow change therefore draws the top
anew, and the wire-bound paths of the strip, repaired only to their nominal
figure, land anywhere between +0.02 and +0.52 ns at sign-off.

The fix
-------

``flow/common/eco_spef.tcl``: with ``ECO_SLOW_CAP_FACTOR`` and
``ECO_FAST_CAP_FACTOR`` set, the ECO extracts once for each corner, scales
the wire capacitance by that corner's factor (OpenRCX ``adjust_rc``) and reads
each SPEF at its own corner, before and after its round; with neither set it
reads the nominal SPEF at both corners as before. The factors are 1.12 and
0.88, sign-off's own. Neither level's configuration sets them yet, so the flow
at this commit draws the same layout as commit ``d601215``, the commit of
release run ``rel4``; the top takes them with its next release run.

Runs ``eco1`` and ``eco2``
--------------------------

Each ran on a copy of ``rel3b``'s build, from the same routed database: the
top's final stage again (fill, the ECO's extraction, the ECO, the final
report and GDS; 8 threads, 1,351 and 1,308 s), then ``signoff run
signoff/mps_top.toml --only timing -j 4`` (every check it ran passed:
parasitics, electrical, slack, corners, exceptions, constrained, clocks, sdc).

=============================== ============== ============== ==============
figure                          ``rel3b``      ``eco1``       ``eco2``
=============================== ============== ============== ==============
factors slow / fast             none           1.12 / none    1.12 / 0.88
ECO's own setup before / after  +0.74 / +0.75  +0.20 / +0.71  +0.20 / +0.73
ECO's own hold before / after   -0.00 / +0.05  -0.03 / +0.05  -0.02 / +0.04
cells the ECO added or changed  374            527            518
sign-off setup (all modes)      +0.279 ns      +0.674 ns      +0.734 ns
sign-off hold (all modes)       +0.056 ns      +0.042 ns      +0.046 ns
sign-off's worst setup path     profile sum,   ``cmd_valid``  ``u_cprofile``
                                ``rd_done``    to skid word   ``A_DOUT[2]``
=============================== ============== ============== ==============

With both factors the ECO's own figures match sign-off's (+0.73 against
+0.734 ns setup, +0.04 against +0.046 ns hold), and the profile-sum paths
leave the ten worst. The worst setup path is now the SRAM read of
``u_cprofile`` into ``cp_rd_data``.

.. image:: pictures/eco2_top_overview.png
   :width: 640

Run ``eco2``'s routed top (``scripts/layout_picture.py`` with the slice's
database).

What was not run
----------------

DRC, LVS, antennas, power, IR and the function checks did not run on
``eco1`` or ``eco2``, and neither is recorded in ``runs/signoff.csv``.
The ECO's hold repair in ``eco2`` stopped at +0.04 ns against its margin of
0.05 ns.

Since commit ``433d978`` both levels' configurations set the factors (1.12
at slow, 0.88 at fast), and the views' corner SPEF use the same two
(``flow/common/corner_spef.tcl``). Run ``rel5`` is the first full build with
them.
