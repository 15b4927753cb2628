REMBANG-MPS integration
=======================

The chip sees REMBANG-MPS as one hard block, ``mps_top``, 4,289.76 x
2,144.88 um, with the four antenna slices already placed inside it. Samples and
commands enter on the west edge, finger reports leave on the east edge, and
the core clock and the test pins are on the south edge. The block is fed on
its own TopMetal2 straps and leaves no routing layer free over its outline.
``make views`` writes everything below under ``build/handoff/mps_top`` (and
the slice's own views under ``build/handoff/mps_slice``, which the chip does
not need). What is seen at the ports, packets and reports included, is
specified in *REMBANG-MPS interface*.

Every figure below names the run it was taken from. Most are from run
``rel16``, the release run of release 1.2: a ``make signoff`` of commit
``c1e1960`` on stages built in the same clone, in which both levels passed
the ``signoff`` command and their ``signoff run --release`` (run record
*Release runs*, Run ``rel16``). Those that ``make signoff`` does not produce name
an older run. The read-back of the SDC files and the settling time of
``scan_en`` are from run ``pass4-clean``, a ``make signoff`` of commit
``9855c8f``. The antenna ratios behind the top's inputs are from run
``rel10``, the release run of release 1.1, a ``make signoff`` from a fresh
clone of commit ``056b0f8`` (run record *Release runs*). The integration
trial ran on the views of runs ``pass4-clean`` and ``rel16`` (run record
*Integration trial of the top's views*).

Release 1.2
-----------

Release 1.2 changes what the block reports in three cases (*REMBANG-MPS
interface*):

- A tracking slot whose move is refused at position 0 or 1023 reports move
  2 (blocked) where release 1.1 reported 0, so the rake's finger manager can
  tell a finger held at the end of the delay range from a slot that made no
  decision (Tracking and the TRACK report).
- A sample reset now retires every search whose profile read-out has not
  begun with DONE status 2, one whose last pass has already started
  included. Release 1.1 could end such a search with status 0 and peaks of
  overwritten samples, and assign fingers from them (Resets and sample
  epoch).
- A sample reset that reaches the four slices around a ``clk_core`` edge
  no longer splits their epoch counts. In release 1.1 such a split left
  every later search and tracking slot waiting until ``WAIT_TIMEOUT``
  (status 3) until the next core reset.

Nothing else at the ports changes: the other status codes and fields, the
report order and every cycle count are release 1.1's.

The top is laid out anew (run ``rel16``), and its synthesis now uses the
stock ABC script, so the whole strip is placed and routed again. The slices
are release 1.1's, the same files byte for byte. The outline, the pin edges,
layers and shapes, the straps and the keep-outs are release 1.1's, but the
pin placer put some pins at other positions along their edge (*Pins*), and
the GDS, LEF, Liberty views, netlist, SPEF and SDC are all new files. The
figures in this document are release 1.2's, from run ``rel16``, where that
run gives them, and name their run otherwise.

Pins
----

Coordinates are in um from the lower-left corner of the outline, from the
abstract of run ``rel16``. Every signal pin sits on the outline edge.
West and east pins are 0.72 x 0.20 um on Metal3, south pins 0.20 x 0.72 um
on Metal2. For a bus the table gives the range from its lowest to its highest
bit position.

================ ===== ===== ===== ========= ============================
pin              dir   width edge  layer     position (um)
================ ===== ===== ===== ========= ============================
``cmd_valid``    in    1     west  Metal3    y 222.6
``cmd_ready``    out   1     west  Metal3    y 223.4
``smp_valid``    in    4     west  Metal3    y 231.8 to 236.0
``rst_sample_n`` in    1     west  Metal3    y 232.7
``rst_core_n``   in    1     west  Metal3    y 234.4
``clk_sample``   in    1     west  Metal3    y 236.9
``cmd_data``     in    32    west  Metal3    y 237.7 to 263.8
``smp_i``        in    32    west  Metal3    y 264.6 to 290.6
``smp_q``        in    32    west  Metal3    y 291.5 to 317.5
``rpt_ready``    in    1     east  Metal3    y 126.0
``rpt_valid``    out   1     east  Metal3    y 126.8
``rpt_data``     out   64    east  Metal3    y 127.7 to 180.6
``scan_out``     out   20    south Metal2    x 1,845.1 to 2,115.8
``scan_in``      in    20    south Metal2    x 1,846.1 to 2,124.5
``scan_en``      in    1     south Metal2    x 1,862.4
``test_mode``    in    1     south Metal2    x 1,864.3
``clk_core``     in    1     south Metal2    x 2,135.0
``VDD``          inout       over  TopMetal2 42 straps, y 63.9 + 50k
``VSS``          inout       over  TopMetal2 42 straps, y 38.9 + 50k
================ ===== ===== ===== ========= ============================

The LEF gives the exact shape of every bit, and the chip's pin placement
should take it from there rather than from this table.

Clocks and port budgets
-----------------------

============== ============== ============================== ==============================
clock          period         registers at the block's pins  latency inside the block,
                                                             run ``rel16``
                                                             (slow, typical, fast)
============== ============== ============================== ==============================
``clk_core``   8.68 ns        ``cmd_*``, ``rpt_*``           2.98, 1.92, 1.34 ns
``clk_sample`` 32.55 ns       ``smp_*``                      2.29, 1.49, 1.03 ns
both in shift  40 ns (25 MHz) ``scan_*``
============== ============== ============================== ==============================

The two clocks are asynchronous and are never divided. The latency is the
mean arrival at the block's registers, and the chip's tree should reach the
block's clock pins that much earlier than its own registers. The Liberty views
carry it as one pair of clock-tree-path arcs on each clock pin. Views written
before commit ``dd3d33b`` carried two pairs: ours without a timing sense,
which the timer drops, and the timer's own, from the latest register (2.213
ns for the slice's ``clk_core`` at slow in run ``b1``, against a mean of 2.025
ns), which is the one the tree builder read. The chip should time the block
with propagated clocks and a tree balanced to the mean latency in the table,
as in the integration trial (run record *Integration trial of the top's
views*).

The port budgets below are the chip's share of each path, counted from that
mean arrival. Every input goes into a register near its pin (``cmd_valid``
and ``cmd_data`` into a two-entry skid buffer), except ``rpt_ready``, which
selects the load enable of the report output registers through one mux level.
Every output comes straight from a register. The block was signed off with an
``sg13g2_buf_2`` driving every input and 10 fF on every output.

==================================== ============ ============ =========================
ports                                input delay  output delay setup slack left (slow),
                                                               run ``rel16``
==================================== ============ ============ =========================
``smp_*`` on ``clk_sample``          13.0 ns                   +16.29 ns
``cmd_valid``, ``cmd_data``          4.3 ns                    +0.86 ns
``cmd_ready``                                     4.3 ns       +2.26 ns
``rpt_ready``                        3.5 ns                    +1.11 ns
``rpt_valid``, ``rpt_data``                       3.5 ns       +2.50 ns
``scan_in`` (shift)                  40% (16 ns)               +21.32 ns
``scan_out`` (shift)                              40% (16 ns)  +20.37 ns
==================================== ============ ============ =========================

The slack is the worst of each group in the top's sign-off, mode ``func``
for the functional ports and ``shift`` for the scan ports. The clock
uncertainty is 260 ps for setup and 50 ps for hold. Hold was closed with a
minimum external delay of 0 on every port, at the fast and the slow corner.

Resets
------

``rst_core_n`` and ``rst_sample_n`` are active low and asynchronous. Each is
asserted at once and released through a two-stage synchronizer on its own
clock in the block, plus one release register inside each slice, so all of
the block leaves reset in the same cycle. Each reset must be held low for at
least two cycles of its own clock with that clock running: 17.4 ns for
``rst_core_n`` and 65.1 ns for ``rst_sample_n``. Either reset may be applied
alone.

After the release:

- ``cmd_ready`` and ``rpt_valid`` stay low until the third ``clk_core`` edge
  after the release of ``rst_core_n``. The first command word moves in the
  first cycle with ``cmd_ready`` high.
- Samples are dropped until the third ``clk_sample`` edge after the release
  of ``rst_sample_n``. From the fourth edge the first valid sample is the
  first half of chip 0.
- The finger table is cleared in the first 256 ``clk_core`` cycles, and no
  search assigns fingers before that walk ends.

A reset of one domain alone, and both together, behave as *REMBANG-MPS
interface*, Resets and sample epoch, describes.

Each reset pin is bounded by one core period (8.68 ns) to the registers that
it reaches, with no hold check. In ``func`` these are its synchronizer's, and
in ``shift`` every register of its domain through the bypass. The Liberty
views of each mode carry the recovery and removal arcs of exactly those
registers (written as setup and hold arcs by the timer), so the ``func`` view
has no arc through the bypass. They are arcs against the clock pin with the
block's latency inside them, not the bound, so the chip should still take the
bound's figures below from the block's sign-off.

================ ======================== ===================================
reset            ``func`` (synchronizers) ``shift`` (bypass to the registers)
================ ======================== ===================================
``rst_core_n``   +7.54 ns                 +1.38 ns
``rst_sample_n`` +8.18 ns                 +2.87 ns
================ ======================== ===================================

These are the worst setup or recovery slacks against the 8.68 ns bound at
slow in the top's sign-off of run ``rel16``.

Handshakes
----------

Commands and reports are valid/ready streams. A word moves in a cycle in which
valid and ready are both high. The sender raises valid without waiting for
ready and holds the word while valid is high and ready is low. ``cmd_ready``,
``rpt_valid`` and ``rpt_data`` come straight from registers. The receiver of
reports may hold ``rpt_ready`` low for as long as it needs, and no report is
dropped. The samples have no handshake: a sample is taken in every
``clk_sample`` cycle with its bit of ``smp_valid`` high.

Power
-----

The supply pins are the block's TopMetal2 straps, 6 um wide, running east to
west across the whole outline (x 0 to 4,289.76 um) at a pitch of 50 um.
``VSS`` straps are centered at y = 38.9 + 50k um and ``VDD`` straps at
y = 63.9 + 50k um, for k = 0 to 41. The straps feed TopMetal1 straps of the
block and of each slice, and everything below. The chip joins each strap at
both of its ends, on TopMetal2 just outside the west and east edges. The
abstract's TopMetal2 obstruction covers the whole width (see *Keep-outs*), so
the edge is the only place where a chip router can reach a strap. In the
abstract of run ``rel16`` each strap is one pin shape over the full width,
plus a 2 um shape at each edge.

The straps reach the outline in builds from commit ``49a8bcc`` on. In earlier
runs, ``pass4-clean`` among them, they ended at the core (x 20.16 to
4,269.60 um) under the obstruction, so those views cannot be fed by a chip
router and must not go to the chip.

The specification allows 3% static IR drop per rail (36 mV at 1.2 V), split
2.0% for the slice and 1.0% for the top, so by budget the block takes the
whole 3% and leaves the chip nothing. The measured drops on ``VDD`` in the
sign-off of run ``rel16`` are far below the budget: 0.62 mV in a slice and 0.95
mV in the top, 1.57 mV (0.13%) added together by the project's own IR sum
(``make check-ir-sum``), which takes each level's worst rail for both rails
(``VSS`` alone: 0.35 and 0.81 mV). Each level
was analysed with ideal supplies along all of its supply pins, which for the
top means every TopMetal2 strap held at the supply over its whole length. If
the chip accepts the measured figure, it has 2.87% (34.4 mV) for its own grid
up to the straps, including the drop along each strap from the point where the
chip feeds it. The sign-off power figure of the block over the bench workload
in run ``rel16`` is 192.0 mW, of which 155.3 mW is counted on its macros,
mostly the four slices at 38.7 mW each.

Keep-outs
---------

The LEF blocks Metal1 to TopMetal2 over the outline from y = 0 to 2,124.36
um, so the chip routes nothing over the block. The signal pins can be reached
only from outside the outline on their own layer, and the supply straps only
at the west and east edges on TopMetal2. The LEF leaves the north strip of
20.52 um (y 2,124.36 to 2,144.88) unobstructed. We have not checked the
layout there, so the chip should treat it as blocked as well. The block's
core is inset from the outline by 20.16 um on the west and east, 18.9 um on
the south and 20.52 um on the north, and the margin holds only pin wires and
the ends of the straps. The block asks for no placement halo from the chip
beyond room to reach the pins and the strap ends on their layers. These
figures are from the abstract of run ``rel16``.

Antennas
--------

Each input pin of the abstract carries the gate area that its net reaches
inside the block (``ANTENNAGATEAREA``), so the chip's antenna check sees the
gates behind the block's inputs. Output pins carry no diffusion area. Inside
the block a driver often joins its pin only through a metal above the pin's
layer, and a checker would credit its diffusion to the pin's layer and pass a
long wire there without a diode. The chip should therefore treat a net driven
by one of the block's outputs as having no diode at the block's end. The
abstract of run ``rel16`` gives gate area on all 128 inputs and no diffusion
area. Abstracts built before commit ``de61b8b``, such as that of run
``pass4-clean``, still give their outputs a diffusion area.

The abstract carries no metal area behind a pin, so the chip's checker cannot
see the block's own wires between an input pin and its gates. The chip's wire
on the pin's layer adds to them, and the chip must keep its own cumulative
ratio at each input below the kit's rule of 200 less the block's own ratio,
or place a diode beside the pin. The block's own figure is the largest
cumulative ratio behind the pin on a layer where no diode of the block joins.

================ ========================= =============================
inputs           largest own ratio,        pin and layer
                 run ``rel10``
================ ========================= =============================
``scan_in``      73.69                     ``scan_in[1]``, Metal3
``rpt_ready``    72.62                     Metal3
``smp_i``        69.37                     ``smp_i[0]``, Metal3
``smp_q``        65.81                     ``smp_q[30]``, Metal5
``cmd_data``     58.80                     ``cmd_data[11]``, Metal3
``smp_valid``    47.75                     ``smp_valid[0]``, Metal3
``rst_core_n``   47.65                     Metal3
``rst_sample_n`` 37.95                     Metal3
``cmd_valid``    32.56                     Metal3
``scan_en``      0.81                      Metal2
``test_mode``    0.00
================ ========================= =============================

The check leaves out the two clock pins. It was not run on the new top of
run ``rel16``, so these ratios are those of release 1.1's layout. In run
``rel10`` no input is over 100 (run ``rel4``: at most 95.06), so the chip
keeps a cumulative ratio of at least 126 at every input. The top's ECO
repairs antennas to half the rule's cumulative ratios since commit
``8751f86``; in run ``rel1``, before it, the largest was 196.19 at
``smp_q[18]`` and 39 of the 126 inputs were over 100. A chip whose own wire
at an input would use up that margin should place a diode beside the pin.
The figures come from the top's final
database::

    DB=build/flow/results/ihp-sg13g2/mps_top/base/6_final.odb \
      openroad -exit -no_init -threads 2 scripts/antenna_inner.tcl >antenna_inner_top.log
    python3 scripts/antenna_inner.py antenna_inner_top.log

``make check-antenna-inner`` runs the same check on the slice, whose inputs
the top drives.

Scan
----

The block has 20 scan chains, all with ``scan_in`` and ``scan_out`` on the
south edge.

=========== ============== ========== ==================
chains      clock          owner      flops per chain
=========== ============== ========== ==================
4a to 4a+2  ``clk_core``   slice a    1,783, 1,784, 1,886
4a+3        ``clk_sample`` slice a    66
16 to 18    ``clk_core``   top        1,177
19          ``clk_sample`` top        68
=========== ============== ========== ==================

The chain lengths are those of run ``rel16``. The longest chain has 1,886
flops, so one load takes 75.4 us at 25 MHz. No chain mixes the two clocks, and
the scan shift simulation of run ``rel16`` shifted all 20. ``test_mode`` high
forces every clock gate open and passes the reset pins straight to the
registers, past the synchronizers, which are not on a chain. ``scan_en`` high
selects shift.

Neither control is timed while it changes. Sign-off holds both constant in
each mode, and only the implementation flow checks their transitions (see
*REMBANG-MPS plan*, Constraints). Two rules follow for the tester:

- Change ``scan_en`` at least 40 ns before the next edge of either clock.
  ``scan_en`` settles at every scan flop about 13 ns after the pin at the
  slow corner, on the sign-off parasitics of run ``pass4-clean``.
- Set ``test_mode`` before the resets are released and hold it for the whole
  test.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - use
     - what it leaves out or estimates
   * - ``mps_top.gds``
     - chip assembly, DRC and LVS
     - nothing; slices and SRAMs are included
   * - ``mps_top.lef``
     - floorplan and routing of the chip
     - only the outline, the pins and one obstruction per layer; inputs carry
       the gate area behind them, outputs no diffusion area, and no pin the
       metal area behind it (see *Antennas*)
   * - ``mps_top_MODE_CORNER_max.lib``
     - the chip's late timing (``read_liberty -max``) in mode ``func`` or
       ``shift``, at ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) or
       ``fast`` (1.32 V, -40 C)
     - a model of the ports only, with no internal paths and no power; the
       block's OCV is inside the arcs, so the chip must not derate this cell
       again; the input driver is left out
   * - ``mps_top_MODE_CORNER_min.lib``
     - the chip's early timing (``read_liberty -min``), same modes and corners
     - as the late view; the two differ in their clock-to-output arcs, the
       earliest arrival here and the latest in the late view
   * - ``mps_top.v``
     - chip netlist, gate-level simulation
     - no supply pins; each slice is an instance of ``mps_slice``, whose
       netlist is ``build/handoff/mps_slice/mps_slice.v``
   * - ``mps_top_CORNER.spef``
     - the top's own wires at each corner
     - the slices' wires are in their own SPEF
   * - ``mps_top_func.sdc``
     - the block's own constraints in mode ``func``, for reference
     - budgets referred to one register of each clock (see below)
   * - ``mps_top_shift.sdc``
     - the same in mode ``shift``
     - as the ``func`` view

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session
of its own for its mode and corner, from that mode's constraints with its case
analysis on ``scan_en`` and ``test_mode``, and on that corner's SPEF. The
typical SPEF is the kit's extraction, and the slow and fast ones have its wire
capacitance times 1.12 and 0.88, which is how sign-off reads it
(``flow/common/corner_spef.tcl``). ``write_timing_model`` leaves out the
constraints' 5% derates, and its clock-to-output arcs follow the tree's
earliest register. So each arc is then moved to the block's own figure in the
same session, derates included, from the clock edge at the block's pin
(``flow/common/view_calibrate.tcl``): setup and recovery at late data and early
clock, hold and removal the other way round, and clock to output at the
latest arrival in the late view and the earliest in the early one. The shape
of each table over load and input edge is the timer's. Uncertainty stays out
of the arcs, since the chip applies its own.

How far the views stand from the block's sign-off was tried in an empty chip
(run record *Integration trial of the top's views*). With the chip's
registers clocked at the mean latency of the table in *Clocks and port
budgets*, derated by 5% as sign-off derates it, the views of run ``rel16``
read the ports in the table below more than 0.02 ns above sign-off, the same
in both modes. A dash marks a corner at which the port reads no more than
0.02 ns above sign-off. Every output check that the table does not list
reads 0.02 to 1.38 ns below sign-off.

=============== ===== ========= ========= =========
ports           check slow      typical   fast
=============== ===== ========= ========= =========
``cmd_ready``   hold  +0.597 ns +0.285 ns +0.084 ns
``cmd_data``    hold  -         +0.034 ns -
``smp_i``       hold  +0.049 ns +0.063 ns -
``smp_q``       hold  +0.025 ns +0.039 ns -
``smp_valid``   hold  +0.025 ns -         -
``smp_i``       setup +0.026 ns -         +0.022 ns
``smp_q``       setup +0.026 ns -         +0.036 ns
``smp_valid``   setup +0.026 ns -         +0.029 ns
``scan_in``     setup +0.031 ns -         +0.051 ns
=============== ===== ========= ========= =========

A chip should keep those amounts as margin on the ports named. Sign-off's
report gives no figure for ``rpt_ready`` hold, for ``cmd_valid`` hold at
slow and for most ``cmd_data`` bits (31 of 32 for setup, 22 to 25 of 32 for
hold), because it lists the worst path at each endpoint, so those were not
compared on run ``rel16``'s views. The reset arcs are recovery and removal
checks, not sign-off's bound, so their figures come from the table in
*Resets*.

The two SDC files are plain SDC, one per sign-off mode, which any timer can
read. ``flow/common/mode_sdc.tcl`` reads the committed constraints on the
final database with all three corners loaded and writes what the timer
resolved. Each port budget is given against the clock pin of one register
near the mean clock arrival (``-reference_pin``), in run ``rel16``
``u_dll/diff_high_q[11]`` for ``clk_core`` and ``sample_q[10]`` for
``clk_sample``. The files hold the mode's case
analysis on ``scan_en`` and ``test_mode``, the 5% OCV derates, the
``sg13g2_buf_2`` drivers and the 10 fF loads. Read back in ``sta`` on the
hand-off netlist, SPEF and slow Liberty of run ``pass4-clean``, they gave the
same worst slack in each mode as the committed constraints (run record
*Integration trial of the top's views*). This read-back is not part of
``make signoff`` and was not repeated on the views of run ``rel16``. They describe the block on its own,
so the chip's constraints should take the budgets from the table in *Clocks
and port budgets* instead.
