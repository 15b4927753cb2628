Fifth pass: antennas across the slice edges, top setup margin (pass5)
=====================================================================

The top from the frozen RTL (commit ``8719e94``) with the flow of commit
``49a8bcc``, 8 threads, in the working build: the top again from its
floorplan, on the slice of run ``pass4`` with its final stage run again
(the ECO script changed, the slice's result did not). Run ``pass4-clean``
had left two items open behind its SIGNOFF PASS: the project's strict
antenna check failed at two gates, and the top's setup slack at sign-off
had fallen to +0.020 ns while the flow's ECO aimed at 0.5 ns.

Antennas across the slice edges
-------------------------------

We traced both gates of ``pass4-clean`` in its top database
(``6_final.odb``) and with OpenROAD's ``check_antennas -verbose``.

- **Top gate at (1,193.2, 296.4) um, 718.1.** The input of ``place11108``
  (``sg13g2_buf_2``) on net ``slice_tap[22]``, driven by ``res_tap[22]`` of
  ``u_slice0``, whose pin is on Metal2 at x = 432.0 um. The net runs 760 um
  east on Metal3 to the buffer. Its diode ``slice_diode_122``, placed one row
  below the gate, was joined over a Metal4 jog at x = 1,193.28 um, so on
  Metal3 the gate has no diode (Metal3 ratio 715.9). OpenROAD passed the net
  because the slice's abstract gave ``res_tap[22]`` the diffusion area of
  the slice's driver on the pin's layer, Metal2. Inside the slice that
  driver joins its pin only over a higher metal.
- **Gate inside ``u_slice1`` at (1,257.7, 341.0) um, 224.9.** The gate
  behind ``ctl_xstate[4]``, on the top's net ``eco_datanet_313654`` from the
  ECO's buffer ``eco_databuf_313659`` (912.5, 306.2 um) to the pin and to
  ``eco_repeater_313658`` (1,885.9, 306.2 um). Its diode
  ``slice_diode_225`` also joins over Metal4. OpenROAD read a cumulative
  ratio of 199.15 on Metal3 against 200, from the top's wires alone. The
  slice's own Metal1 and Metal2 behind the pin add 25.8 (33.4 in the strict
  deck against the top's 7.6 on Metal2), which the top's checker cannot see.

Three changes follow from this.

- The slice's abstract no longer gives an output pin any diffusion area
  (``scripts/abstract_antenna.py``). A gate driven across the edge is then
  judged by the top's own diodes, layer by layer.
- The diode for a gate that a slice output drives goes into the gate's own
  row, beside it (``flow/mps_top/antennas.tcl``).
- The top's ECO repairs antennas to half the rule (``ECO_ANTENNA_MARGIN =
  50``). A new check, ``make
  check-antenna-inner``, reads the slice's own cumulative ratio behind each
  input on the layers where no diode joins, and fails over 100. Its largest
  is 99.28 at ``smp_q[5]``, so the margin covers every slice input::

      smp_q[5]                        99.28
      smp_q[3]                        79.07
      smp_q[7]                        76.21
      antenna inner: 100 input pins, largest unprotected cumulative ratio 99.28 at smp_q[5]

The top's antenna repairs in this pass, from its logs::

    Slice edge diodes: 724
    [INFO GRT-0012] Found 83 antenna violations.
    [INFO GRT-0302] Inserted 58 jumpers for 49 nets.
    [INFO GRT-0015] Inserted 37 diodes.
    (detailed routing) [INFO GRT-0015] Inserted 8 diodes.
    (ECO, margin 50%)  [INFO GRT-0012] Found 9 antenna violations.
    (ECO, margin 50%)  [INFO GRT-0015] Inserted 21 diodes.

The strict check on this pass's top (``make check-antenna-top``, 25
minutes) no longer finds either gate of ``pass4-clean``, but it still fails
at one gate::

    antenna: 16 items, worst readable ratio 240.5, 10 over 220 or unread
    ANTENNA FAIL

The 240.5 is a gate 33 um inside the top's SRAM ``u_decoder/u_context/u_mem``
at (832.5, 50.2) um, the same spot as in run ``pass4``. A netlist probe on a
flat copy of the layout around the SRAM (KLayout, Metal1 to Metal3) puts it
on the SRAM's ``A_ADDR[0]``: 10.72 um2 of Metal2 from the gate out through
the pin, and a 187 um Metal3 wire at y = 91.1 um east to its driver
``u_decoder/u_context/place11746`` (``sg13g2_buf_2`` at x = 1,021 um), which
joins it only over Metal4. OpenROAD reads that net at a cumulative Metal3
ratio of 194.96 against 200 from the SRAM's own LEF figures, so it passes.
The other gate, in the strip at (119.2, 293.6) um, is at 200.05, under the
bar. The slice's own GDS passes the same deck with no item (``make
check-antenna-slice``).

The ECO's 50% margin had not acted on that net. ``repair_antennas
-ratio_margin`` narrows only the partial ratios, and the kit's LEF gives its
metals cumulative ratios alone (``ANTENNACUMAREARATIO 200``; the partial
ratio reads 0). On this pass's routed top, ``repair_antennas -ratio_margin
50`` found no violation, and the same call with each metal's cumulative
limit set to 100 found 181. The ECO now lowers the cumulative limits by
``ECO_ANTENNA_MARGIN`` for its repair rounds and restores them before it
writes the database (commit ``8751f86``).

The top's final stage was run again on this pass's routed database with
that ECO (run ``pass5b``, commit ``8751f86``). Its repair at a cumulative
limit of 100 found 188, 22 and 5 nets in three rounds and added 480 diodes::

    [INFO GRT-0012] Found 188 antenna violations.
    [INFO GRT-0015] Inserted 436 diodes.
    [INFO GRT-0012] Found 22 antenna violations.
    [INFO GRT-0015] Inserted 37 diodes.
    [INFO GRT-0012] Found 5 antenna violations.
    [INFO GRT-0015] Inserted 7 diodes.

The strict check on ``pass5b``'s top no longer finds the SRAM gate, nor the
strip gate at 200.05. It finds one net, and OpenROAD finds the same one at
the rule itself after the ECO's last reroute (``u_profile_sum/_0040_`` into
``sum23_q[15]``, cumulative Metal3 ratio 377.09 in OpenROAD, 378.0 in the
strict deck, at (1,521.3, 280.4) um). Sign-off's antenna check would fail
it. The strict deck and OpenROAD now agree on every gate of the top. The
ECO's repair rounds therefore go on at the rule once the margin rounds end
(commit ``bf741da``), which the release run uses.

=========================== ================ ============= =============
strict antenna check        ``pass4-clean``  ``pass5``     ``pass5b``
=========================== ================ ============= =============
gates over 220              2                1             1
worst cumulative ratio      718.1            240.5         378.0
where                       slice edge       SRAM input    strip net
OpenROAD at the rule        pass             pass          1 net over
=========================== ================ ============= =============

Top setup margin
----------------

``make worst-paths-top`` lists sign-off's ten worst setup endpoints of the
top (func, slow) and times each in the flow, on the final database with the
flow's own extraction (``flow/common/worst_paths.tcl``). In run
``pass4-clean`` all ten start at ``res_tap_valid[0]``, slice 0's tap-valid
register in the strip, and end at ``u_dll/point_q``::

     sign-off    flow    gap  endpoint / startpoint / crossing
        0.020   0.584  0.564  u_dll/point_q[3][7]$_DFFE_PP_/D from res_tap_valid[0]$_DFF_PN0_/Q; longest net 1291 um, fanout 8
        0.046   0.608  0.562  u_dll/point_q[3][6]$_DFFE_PP_/D from res_tap_valid[0]$_DFF_PN0_/Q; longest net 1291 um, fanout 8
        0.065   0.628  0.563  u_dll/point_q[3][12]$_DFFE_PP_/D from res_tap_valid[0]$_DFF_PN0_/Q; longest net 1291 um, fanout 8
        ...
        0.252   0.778  0.526  u_dll/point_q[6][5]$_DFFE_PP_/D from res_tap_valid[0]$_DFF_PN0_/Q; longest net 1291 um, fanout 8

These paths cross no slice pin and no SRAM. They are long wires: the four
tap-valid bits are ORed into ``tap_any``, which enables the 152 ``point_q``
registers, so the bit from slice 0 runs from an ``inv_1`` at x = 489 um through two
``buf_4`` to a ``nand4_1`` at x = 3,031 um and comes back through a
``nor2_1`` and two ``buf_1`` to the registers at x = 2,500 um. The
``inv_1`` and one ``buf_1`` each drive about 0.2 pF. Sign-off's slow corner takes
the wire capacitance of the kit's extraction rules times 1.12 (its own note:
the rules are nominal only), where the flow's extraction is nominal, so every
wire-bound stage is slower at sign-off and the path ends 0.56 ns worse. The
flow had repaired setup only to zero after the clock tree and to 0.5 ns in
the ECO, and read this path at +0.58 ns, so it never sized these drivers.

The top now repairs setup to 0.8 ns past zero after its clock tree and in
its ECO (``SETUP_SLACK_MARGIN``, ``ECO_SETUP_MARGIN``). The repair after the
clock tree took 10 s. The slow wires are still there, but their drivers are
sized for them, and the worst paths moved to ``u_profile_sum/cp_rd_data`` to
``u_peak_select/list_value_q``, with a gap of 0.48 ns::

     sign-off    flow    gap  endpoint / startpoint / crossing
        0.510   0.989  0.479  u_peak_select/list_value_q[3][24]$_DFFE_PP_/D from u_profile_sum/cp_rd_data[1]$_DFF_P_/Q; longest net 878 um, fanout 8
        0.517   0.995  0.478  u_peak_select/list_value_q[3][27]$_DFFE_PP_/D from u_profile_sum/cp_rd_data[1]$_DFF_P_/Q; longest net 878 um, fanout 8
        ...
        0.576   1.004  0.428  u_profile_sum/sum23_q[29]$_DFF_P_/D from res_bin[96]$_DFF_PN0_/Q; longest net 1188 um, fanout 3

=========================== ================== ==================
top figure                  ``pass4-clean``    ``pass5``
=========================== ================== ==================
setup after the clock tree  (not recorded)     +0.833 ns
setup before the ECO        +0.28 ns           +0.52 ns
setup after the ECO         +0.58 ns           +0.89 ns
sign-off setup (func, slow) +0.020 ns          +0.510 ns
sign-off hold               +0.044 ns          +0.062 ns
global routing overflow     0                  0
router violations           0                  0
=========================== ================== ==================

The flow's figures are its extraction at the slow corner; sign-off's are
from ``signoff run --only timing,antenna,electrical`` on this pass's top
(``antenna``, ``electrical`` and every timing check passed; the run is no
sign-off).

Supply straps at the outline
----------------------------

The top's TopMetal2 straps, its supply pins, ended 20 um inside the outline,
and the abstract's TopMetal2 obstruction covers that margin, so a chip's
router could not reach them. They now run out to the outline
(``-extend_to_boundary`` in ``flow/mps_top/pdn.tcl``).

What was not run
----------------

This pass was not signed off as a whole: DRC, LVS, power, IR and the
function checks ran only in the release run (*Release runs*). The slice was
not rebuilt from synthesis here.
