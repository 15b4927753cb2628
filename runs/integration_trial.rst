Integration trial of the top's views (integration_trial)
=========================================================

We read the top's hand-off views the way the chip team will, to see that
they work before they go out. ``make integration-trial`` runs ``make views``
and then ``scripts/integration_trial.tcl`` once for each mode (``func``,
``shift``) and corner (slow, typical, fast). The views were those of run
``pass4-clean``, and the sign-off figures beside them come from the top's
sign-off run of the same build (``TRIAL_SIGNOFF`` pointed at its
``timing`` folder). Each session takes a few seconds, and the six took two
minutes with the views.

Set-up
------

The trial reads the kit's technology and cell LEF, the top's abstract
(``mps_top.lef``) and the top's Liberty for the corner. It writes a chip
netlist (``mps_chip``) from the abstract's pins, in which each chip port
drives or reads the top's pin of the same name over an ideal wire. The die is
200 um larger than the top on every side, and the top is placed in it::

    [INFO MPL-0035] Macro u_top placed. Bounding box (201.600um, 211.680um), (4491.360um, 2356.560um). Orientation R0
    die 4692.96 x 2568.24 um, u_top at (201.60, 211.68) R0, LOCKED
    u_top/VDD on chip net VDD (POWER)
    u_top/VSS on chip net VSS (GROUND)

The top's corner sits on a multiple of the site and of the Metal2 and Metal3
pitches, so that every pin stays on the chip's tracks. The supplies are joined
by a global connection to the chip's VDD and VSS, with no stripes. The script
stops when either supply pin is left unconnected. Given a copy of the
abstract whose ``VDD`` pin was renamed (``TRIAL_LEF`` names the abstract to
read), it stopped as it should::

    Error: integration_trial.tcl, 80 u_top/VDD is not connected to the chip's VDD

The chip's constraints mirror the budgets of the top's constraints and of the
sign-off configuration's port entries. They are 13 ns on ``smp_*``, 4.3 ns on
``cmd_*`` and 3.5 ns on ``rpt_*`` (in both modes), 40% of the period on the
scan ports, and the 8.68 ns bound on the resets. The periods, the uncertainty
(260 ps setup, 50 ps hold), the ``sg13g2_buf_2`` drivers and the 10 fF loads
are as in the top's constraints, with ``scan_en`` and ``test_mode`` held at
the mode's values. The chip sets no derates because it has no cells of its
own. The budgets count from two virtual clocks that stand for the chip's
registers, and every port is timed with three clockings:

- *Propagated.* The chip's registers and the top's clock pins see the clock
  together, and the top's arcs keep its whole tree.
- *Balanced.* The chip's registers see the clock when the top's registers do
  on average. That time is the clock's arrival at the top's pin plus the mean
  insertion delay that the flow writes into the Liberty, for example
  0.287 + 3.309 = 3.596 ns for ``clk_core`` and 0.509 + 2.490 = 2.998 ns for
  ``clk_sample`` at slow. This is the clocking that the top's budgets assume,
  and it is the one compared with sign-off.
- *Ideal.* Ideal clocks, for which the timer takes the top's tree out of its
  arcs by the Liberty's clock-tree-path arcs.

Our first version gave the top's clock pins a negative ideal latency instead
of the virtual clocks. The path report showed that the timer had already
taken the tree out for ideal clocks (``macro clock tree delay``), so the
tree was taken out twice. The virtual clocks replaced it.

No port path in the top's sign-off report passes through an SRAM. They start
or end at the top's own registers, and those of the scan ports at the
slices' pins. The kit gives
every SRAM in the design at all three corners, so none of the figures below
rests on a typical-only or abstract SRAM model. The scan figures rest on the
slice's timing views, in sign-off as here.

Results
-------

The tables give the worst slack of each port group in ns, in mode ``func``
where a row names no mode, at slow for setup and at slow and fast for hold.
The column *listed* counts the group's ports that the sign-off report shows.
That report keeps only the worst path of each endpoint, so an input appears
only where it starts such a path, and the difference covers only those
ports. Every port's figures at every corner and mode are in
``build/integration/ports_MODE_CORNER.tsv``.

Samples (``smp_i``, ``smp_q``, ``smp_valid``, 68 inputs on ``clk_sample``):

=========== ========== ======== ====== ======== ====== ===================
check       propagated balanced ideal  sign-off listed balanced - sign-off
=========== ========== ======== ====== ======== ====== ===================
setup, slow 21.025     18.027   19.153 17.602   68     +0.39 to +0.45
hold, slow  -2.128     0.870    -0.118 0.536    68     +0.29 to +0.34
hold, fast  -0.998     0.339    0.029  0.194    68     +0.14 to +0.16
=========== ========== ======== ====== ======== ====== ===================

Commands (``cmd_valid`` and ``cmd_data`` in, ``cmd_ready`` out):

========================== ========== ======== ====== ======== ====== ===================
port, check                propagated balanced ideal  sign-off listed balanced - sign-off
========================== ========== ======== ====== ======== ====== ===================
inputs, setup, slow        4.957      1.361    3.552  0.669    3      +0.44 to +0.69
inputs, hold, slow         -2.833     0.762    0.963  0.483    13     +0.03 to +0.30
inputs, hold, fast         -1.368     0.285    -0.579 0.108    24     +0.08 to +0.23
``cmd_ready``, setup, slow -1.433     2.163    2.364  1.971    1      +0.19
``cmd_ready``, hold, slow  5.318      1.722    3.913  1.710    1      +0.01
``cmd_ready``, hold, fast  2.411      0.757    1.760  0.641    1      +0.12
========================== ========== ======== ====== ======== ====== ===================

Reports (``rpt_ready`` in, ``rpt_valid`` and ``rpt_data`` out):

========================== ========== ======== ====== ======== ====== ===================
port, check                propagated balanced ideal  sign-off listed balanced - sign-off
========================== ========== ======== ====== ======== ====== ===================
``rpt_ready``, setup, slow 4.823      1.227    3.419  0.427    1      +0.80
``rpt_ready``, hold, slow  -1.555     2.040    2.241  1.859    1      +0.18
``rpt_ready``, hold, fast  -0.844     0.810    -0.054 0.608    1      +0.20
outputs, setup, slow       -0.957     2.639    2.839  2.340    65     +0.04 to +0.30
outputs, hold, slow        4.158      0.562    2.754  0.536    65     -0.04 to +0.03
outputs, hold, fast        1.865      0.212    1.214  0.190    65     +0.02 to +0.11
========================== ========== ======== ====== ======== ====== ===================

Scan (20 chains, 40% of the period on each side):

================================ ========== ======== ====== ======== ====== ===================
port, check                      propagated balanced ideal  sign-off listed balanced - sign-off
================================ ========== ======== ====== ======== ====== ===================
``scan_in``, setup, slow         6.534      2.938    5.130  2.405    20     +0.40 to +0.53
``scan_in``, hold, fast          -1.381     0.272    -0.592 0.080    20     +0.07 to +0.20
``scan_out``, setup, slow        -1.425     2.171    2.371  1.948    20     +0.01 to +0.22
``scan_out``, hold, fast         1.962      0.382    1.060  0.323    20     +0.05 to +0.15
``scan_in``, shift, setup, slow  24.463     21.465   22.590 20.971   20     +0.40 to +0.53
``scan_out``, shift, setup, slow 17.367     20.963   21.044 20.740   20     +0.01 to +0.22
================================ ========== ======== ====== ======== ====== ===================

Resets (8.68 ns bound, no hold check):

======================= ========== ======== ===== ======== ====== ===================
port, mode              propagated balanced ideal sign-off listed balanced - sign-off
======================= ========== ======== ===== ======== ====== ===================
``rst_core_n``, func    4.855      4.855    4.855 7.780    1      -2.92
``rst_sample_n``, func  5.125      5.125    5.125 8.170    1      -3.04
``rst_core_n``, shift   4.855      4.855    4.855 1.056    1      +3.80
``rst_sample_n``, shift 5.125      5.125    5.125 3.273    1      +1.85
======================= ========== ======== ===== ======== ====== ===================

In mode ``shift`` the functional ports give the same differences as in
``func``, because only the periods change. At typical the balanced figures
are within -0.01 to +0.36 ns of sign-off and at fast within -0.07 to
+0.23 ns, resets aside.

Differences and their causes
----------------------------

*Propagated.* With the top's clock pins clocked together with the chip's
registers, every figure moves by about the top's insertion delay. Inputs gain
setup slack and lose hold slack (-2.8 ns on the commands at slow), and
outputs lose setup slack (-1.4 ns on ``cmd_ready``). The fault lies in this
clocking and not in the views, because the top's budgets count from its
registers. The chip's tree must reach the top's clock pins early by the insertion delay in the
Liberty (``clk_core`` 3.309, 2.151 and 1.531 ns, ``clk_sample`` 2.490, 1.596
and 1.125 ns at slow, typical and fast).

*Balanced.* These agree with sign-off to within -0.07 and +0.80 ns, and the
trial comes out higher almost everywhere. We see three causes, which were not
separated:

- The Liberty carries no OCV. ``write_timing_model`` sets the derates aside
  while it writes the arcs, and the chip has no cells to derate. Sign-off
  derates late paths up and early ones down by 5%, on data and clock alike.
- The views were written with the flow's nominal extraction, and sign-off
  extracts again at each corner. The top's mean clock arrival moves little
  between the two (3.309 and 3.350 ns for ``clk_core`` at slow, both without
  the port's driver). The effect on the data paths was not measured. Larger
  wires at slow and smaller ones at fast would fit the fast corner giving the
  only negative differences.
- Sign-off counts the budgets from one register near the mean arrival, which
  its report gives at 3.824 ns for ``clk_core`` at slow, and the trial from
  the mean itself (3.596 ns).

The largest differences are on ``rpt_ready`` (+0.80 ns) and ``cmd_valid``
(+0.69 ns). They enable many registers (the report output registers and the
skid buffer) and have the least setup slack of the inputs, so their paths
carry the most delay to derate.

*Ideal.* For ideal clocks the timer takes the top's tree out of its arcs with
the Liberty's min and max clock-tree-path arcs (1.117 and 3.509 ns for
``clk_core`` at slow), which span all of the top's registers, and not with
the latency that went into each arc. Input setup comes out up to 3.0 ns above
sign-off, and input hold at fast 0.7 ns below it (``cmd_data``, -0.579 against
+0.108). A chip team should time the top with propagated clocks and a
balanced tree, not with ideal clocks.

*Two pairs of clock-tree-path arcs.* Every clock pin of the top's and the
slice's Liberty carries two pairs of clock-tree-path arcs. One pair is the mean
that ``flow/common/abstract.tcl`` adds (3.3086 ns for ``clk_core`` at slow).
The other is the min and max pair (1.117 and 3.509 ns) that this OpenROAD's
``write_timing_model`` now writes itself, although the comment in
``abstract.tcl`` says that it leaves them out. In the ideal case the timer
used the second pair. We did not check which pair the top's tree builder used
for the slices. A change to ``abstract.tcl`` would give the slice a new
abstract and so synthesize the top again, so it was left for the next pass.

*Resets.* The reset arcs are not fit for the chip's reset bound. The Liberty
is written in the flow's mode, in which ``test_mode`` is free, so the arcs of
``rst_core_n`` and ``rst_sample_n`` include the bypass around the reset
synchronizers to every register. In that mode the worst path from
``rst_core_n`` runs through the synchronizer's bypass gates and 13 buffers of
the reset tree to ``u_dll``, 6.51 ns at slow, and the Liberty holds a setup
arc of 3.81 ns for that port. Like every check arc of the model, the reset
arcs also have the top's clock latency taken out, which a bound with
``-ignore_clock_latency`` cannot put back. In ``func`` the bypass is off, and the trial shows 2.9 ns less slack
than sign-off. In ``shift`` the bypass is the path, and the trial shows 3.8 ns
more (4.855 against 1.056 ns). The chip team must take the reset figures from
the top's sign-off and time the chip's resets only up to the top's pins.

Hand-off SDC read back
----------------------

``make views`` now writes each mode's constraints as plain SDC
(``mps_top_func.sdc``, ``mps_top_shift.sdc``), resolved by the timer on the
final database so that they no longer need the sign-off helper that places
the budgets at the mean clock arrival. We read them back in ``sta`` with the
hand-off netlist, the nominal SPEF and the slow Liberty, once with the
written SDC and once with the committed constraints. Both gave the same
result in each mode::

    func:  worst slack max 0.58, worst slack min 0.11
    shift: worst slack max 1.47, worst slack min 0.11

Both also gave the same warnings: the two resets have no input delay, being
bounded by ``set_max_delay``, and in ``shift`` the slices' eight reset pins
are unconstrained endpoints.

What was not run
----------------

The trial stops at timing. No chip-level routing, supply stripes, IR drop,
DRC or LVS was run on the chip, and the slice's views were not tried as a
macro on their own. Only one extraction corner was handed off, because the
kit's OpenRCX rules hold a single model. The SPEF is named nominal, and the
Liberty of every corner was written on that extraction, while the sign-off
figures above come from sign-off's own extraction at each corner. The
trial's own figures are no sign-off result.

The trial on run ``rel4``'s views
---------------------------------

``make integration-trial NUM_CORES=4`` ran again in run ``rel4``'s clone
after its ``make signoff`` had ended (*Release runs*, ``rel4``), on that
run's views and against that run's top sign-off (``TRIAL_SIGNOFF`` left at
``build/signoff/mps_top/timing``). All six sessions ran, and both supply pins
were joined. Balanced clocking against sign-off, mode ``func``, the worst slack
of each group in ns (the column *balanced - sign-off* covers the ports that
the sign-off report lists):

================= ======== ======== ======== ===================
group, check      balanced sign-off listed   balanced - sign-off
================= ======== ======== ======== ===================
``smp_*`` setup   17.997   17.530   68       +0.40 to +0.47
``smp_*`` hold    0.857    0.501    68       +0.31 to +0.36
``cmd_valid`` su  1.320    0.588    1        +0.73
``cmd_data`` hold 0.798    0.437    9        +0.26 to +0.36
``cmd_ready`` su  2.570    2.421    1        +0.15
``rpt_ready`` su  1.499    0.651    1        +0.85
``rpt_ready`` ho  2.081    2.473    1        -0.39
``rpt_*`` out su  2.430    2.103    65       +0.06 to +0.33
``rpt_*`` out ho  0.643    0.627    65       -0.04 to +0.04
``scan_in`` su    2.980    2.447    20       +0.37 to +0.58
``scan_out`` su   2.474    2.295    20       +0.04 to +0.19
================= ======== ======== ======== ===================

(slow corner; *su* setup, *ho* hold.) At fast, hold comes out +0.03 to
+0.23 ns above sign-off on every listed group, and setup -0.07 to +0.19 ns.
The resets differ as described above (-2.7 ns in ``func`` at slow). The
differences are those of run ``pass4-clean`` but one: ``rpt_ready``'s hold at
slow is now 0.39 ns below sign-off (+0.18 above it in ``pass4-clean``). Its
cause was not traced; hold at slow is not the corner that limits hold, and at
fast ``rpt_ready``'s hold is +0.11 ns above sign-off. The trial's figures are
no sign-off result.

Views by mode and corner, on run b1's top
-----------------------------------------

The views were rewritten (commits ``19bb2cd`` to ``a41f95b``): each mode and
corner in a session of its own, from that mode's constraints without input
drivers or port budgets, on the corner's parasitics as sign-off reads them,
with one pair of clock-tree-path arcs, and for the top in a late and an early
copy matched to the top's own timing with OCV (``flow/common/view_calibrate.tcl``,
*REMBANG-MPS integration*, Views). The trial reads the late copy with
``read_liberty -max`` and the early one with ``-min``, and its balanced
clocking now puts sign-off's 5% OCV on the chip's latency, because sign-off
counts the budgets from one of the top's registers and derates the clock path
to it.

We tried this on the routed top of run ``b1`` (*Rebuilds of release 1.0*),
which is commit ``8865a1b``'s layout, in a second clone at commit ``a41f95b``:
``make views`` and ``make integration-trial``, with the sign-off figures from
``signoff run signoff/mps_top.toml --only timing`` on the same database (setup
+0.336 ns, hold +0.022 ns; it read the slice through its new flow view). This
is a trial of the method on an older layout, not of a release.

Balanced clocking against sign-off, the largest amount by which a port's view
slack exceeds its sign-off slack in each group, in ns, before (run ``rel4``'s
views, ``func``, slow) and after (run ``b1``'s top, both modes alike):

================= ============ ============== ============== ==============
group, check      before, slow after, slow    after, typical after, fast
================= ============ ============== ============== ==============
``smp_*`` setup   +0.47        +0.045         +0.023         +0.024
``smp_*`` hold    +0.36        +0.037         +0.019         +0.009
``cmd_valid`` su  +0.73        +0.005         +0.001         +0.047
``cmd_data`` hold +0.36        +0.012         +0.008         -0.002
``cmd_ready`` su  +0.15        -0.402         -0.254         -0.125
``rpt_ready`` su  +0.85        +0.011         +0.006         +0.072
``rpt_ready`` ho  -0.39        -0.279         -0.150         -0.119
``rpt_*`` out su  +0.33        -0.352         -0.225         -0.086
``rpt_*`` out ho  +0.04        -0.210         -0.145         -0.122
``scan_in`` su    +0.58        +0.028         +0.016         +0.038
``scan_in`` hold  (not given)  +0.016         +0.010         +0.003
``scan_out`` su   +0.19        -0.364         -0.232         -0.114
================= ============ ============== ============== ==============

The sessions' summary lines list, over the 0.02 ns bar:

- at slow, ``smp_i``, ``smp_q`` and ``smp_valid`` (setup up to +0.045, hold up
  to +0.037) and ``scan_in`` setup (+0.028);
- at typical, ``smp_*`` setup (+0.020 to +0.023);
- at fast, ``rpt_ready`` setup (+0.072), ``cmd_valid`` setup (+0.047),
  ``scan_in`` setup (+0.038) and ``smp_q`` setup (+0.024);
- in every session, the two resets (+1.0 to +5.2 ns), which the trial bounds
  as sign-off does, with ``set_max_delay 8.68 -ignore_clock_latency``, while
  the views now carry their recovery and removal arcs: the two are not the
  same check, and the reset figures must still come from the top's sign-off.

The rest are cases we have not closed. A chip's timer drives an input of the
view into the pin's lumped capacitance, where sign-off drives the RC network
of the block's own wire, and the calibration takes one figure at the
constraints' load and input edge for tables that the timer reads at other
ones. Outputs read 0.1 to 0.5 ns below sign-off in setup and hold alike. Sign-off
counts each budget from one of the top's registers and gives credit for the
clock path that this register shares with the one at the port; the chip, which
sees neither, gets no such credit. ``rpt_ready``'s hold, 0.39 ns below
sign-off on ``rel4``'s views, is 0.28 ns below here; its path ends at the
report output registers, like the outputs', and we took it for the same
cause, but on run ``rel5``'s views it is within 0.01 ns of sign-off, so that
is not shown. All of these are on the safe side, and we have left them.

Run ``rel5``'s views
--------------------

``make integration-trial NUM_CORES=4`` in run ``rel5``'s clone (commit
``a41f95b``), once the top's sign-off run had written its timing, gave the
largest excess of view over sign-off in each group, balanced clocking, mode
``func`` (``shift`` gave the same for every group but the resets), in ns:

================= ========= ========= =========
group, check      slow      typical   fast
================= ========= ========= =========
``smp_*`` setup   +0.037    +0.020    +0.021
``smp_*`` hold    +0.028    +0.015    +0.007
``cmd_valid`` su  +0.015    +0.008    +0.045
``cmd_data`` su   +0.010    +0.005    +0.068
``cmd_data`` hold -0.004    +0.001    -0.017
``cmd_ready`` su  -0.358    -0.227    -0.115
``rpt_ready`` su  +0.017    +0.009    +0.074
``rpt_ready`` ho  -0.008    +0.008    -0.008
``rpt_*`` out su  -0.328    -0.210    -0.074
``rpt_*`` out ho  -0.186    -0.130    -0.107
``scan_in`` su    +0.031    +0.018    +0.035
``scan_in`` hold  +0.015    +0.009    +0.003
``scan_out`` su   -0.343    -0.219    -0.104
``scan_out`` hold +0.074    +0.008    -0.051
================= ========= ========= =========

Over the 0.02 ns bar, besides the resets (+1.3 to +4.6 ns, not the same
check): at slow ``smp_*`` (setup +0.037, hold +0.028), ``scan_in`` setup
(+0.031) and ``scan_out`` hold (+0.074); at fast ``rpt_ready`` setup
(+0.074), ``cmd_data`` setup (+0.068), ``cmd_valid`` setup (+0.045),
``scan_in`` setup (+0.035) and ``smp_q`` setup (+0.021); at typical nothing.
On these views ``rpt_ready``'s hold comes within 0.01 ns of sign-off at every
corner. The causes of what is left are those given for run ``b1``'s top; the
``scan_out`` hold at slow, a clock-to-output figure of the early copy, has not
been traced further.

Run ``rel7``'s views
--------------------

``make integration-trial NUM_CORES=4`` in run ``rel7``'s clone (commit
``44433a7``), after its ``make signoff``, gave the largest excess of view
over sign-off in each group, balanced clocking, in ns (``func``; ``shift``
gives the same for every group but the resets and ``scan_out`` setup at fast,
-0.102):

================= ========= ========= =========
group, check      slow      typical   fast
================= ========= ========= =========
``smp_*`` setup   +0.004    +0.003    +0.015
``smp_*`` hold    -0.002    -0.001    -0.001
``cmd_valid`` su  -0.393    -0.230    -0.086
``cmd_data`` su   +0.015    +0.008    +0.049
``cmd_data`` hold +0.010    +0.006    -0.019
``cmd_ready`` su  -0.328    -0.210    -0.125
``rpt_ready`` su  +0.009    +0.005    +0.064
``rpt_*`` out su  -0.320    -0.206    -0.095
``rpt_*`` out ho  -0.109    -0.088    -0.101
``scan_in`` su    +0.017    +0.009    +0.048
``scan_in`` hold  +0.010    +0.006    +0.011
``scan_out`` su   -0.335    -0.215    -0.103
``scan_out`` hold -0.019    -0.036    -0.071
================= ========= ========= =========

Over the 0.02 ns bar, besides the resets (+1.2 to +5.2 ns, not the same
check): at fast ``rpt_ready`` setup (+0.064), ``cmd_data`` setup (+0.049)
and ``scan_in`` setup (+0.048); at slow and typical nothing. Against run
``rel5``'s views, ``smp_*`` and ``scan_out`` hold at slow and ``cmd_valid``
at fast are now under the bar. ``rpt_ready`` hold and ``cmd_valid`` hold were
not compared: the trial found no sign-off figure for them in this run's
sign-off reports (a ``-`` in its table), and why was not traced. This is a
miss of the trial, not a pass. The causes of the fast-corner setup excess
are those given for run ``b1``'s top.

Run ``rel10``'s views
---------------------

``make integration-trial NUM_CORES=4`` ran in run ``rel10``'s clone (commit
``056b0f8``) after its ``make signoff``, with the trial script of that
commit. The same six runs were then made again on the same views and
sign-off reports with the script of commit ``c7e1c2c``, which also names
every group that the views time where sign-off's report gives no figure.
Both gave the same excesses. The largest excess of view over sign-off in
each group, balanced clocking, in ns, with the number of ports compared
where sign-off gives a figure for only some of them (``func``; ``shift``
gives the same to within 0.001 ns for every group but the resets):

================= ========== ========== ==========
group, check      slow       typical    fast
================= ========== ========== ==========
``smp_*`` setup   +0.007     +0.004     +0.015
``smp_*`` hold    +0.001     +0.000     -0.001
``cmd_valid`` su  +0.016     +0.008     +0.051
``cmd_valid`` ho  +0.013     +0.007     -0.009
``cmd_data`` su   +0.014     +0.007     +0.067
                  (2 of 32)  (2 of 32)  (1 of 32)
``cmd_data`` hold -0.036     +0.006     -0.008
                  (12 of 32) (16 of 32) (22 of 32)
``cmd_ready`` su  -0.465     -0.289     -0.139
``rpt_ready`` su  +0.010     +0.005     +0.048
``rpt_*`` out su  -0.350     -0.223     -0.111
``rpt_*`` out ho  -0.305     -0.197     -0.169
``scan_in`` su    +0.017     +0.010     +0.040
``scan_in`` hold  +0.014     +0.008     +0.011
``scan_out`` su   -0.343     -0.218     -0.102
``scan_out`` hold -0.010     -0.031     -0.081
================= ========== ========== ==========

Over the 0.02 ns bar, besides the resets (+1.2 to +4.6 ns, not the same
check): at fast ``cmd_data`` setup (+0.067, on the one port that sign-off
reports), ``cmd_valid`` setup (+0.051), ``rpt_ready`` setup (+0.048) and
``scan_in`` setup (+0.040); at slow and typical nothing. The causes are
those given for run ``b1``'s top: the calibration moves each arc to the
block's own figure at the constraints' load and input edge, and the fast
tables are read at other ones.

Not compared, from the script of commit ``c7e1c2c``::

    views not compared, no sign-off figure: cmd_data setup (30 of 32), cmd_data hold (20 of 32), rpt_ready hold (1 of 1)    (func, slow)
    views not compared, no sign-off figure: cmd_data setup (31 of 32), cmd_data hold (10 of 32), rpt_ready hold (1 of 1)    (func, fast)

Sign-off's report gives the worst path at each endpoint, so a port has a
figure only where it starts the worst path of some endpoint. Most
``cmd_data`` bits and ``rpt_ready`` start none; ``cmd_valid`` hold, which had
no figure in run ``rel7``, has one here. For those ports this trial shows
nothing either way. ``make integration-trial`` now fails when any group is
over the bar or not compared, so it fails on these views, and this is
listed as a miss of the views and of the trial, not a pass.
