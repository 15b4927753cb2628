REMBANG-MPS integration
=======================

The chip sees REMBANG-MPS as one hard block, ``mps_top``, 4,289.76 x
2,144.88 um, with the four antenna slices already placed inside it. Samples and
commands enter on the west edge, finger reports leave on the east edge, and
the core clock and the test pins are on the south edge. The block is fed on
its own TopMetal2 straps and leaves no routing layer free over its outline.
``make views`` writes everything below under ``build/handoff/mps_top`` (and
the slice's own views under ``build/handoff/mps_slice``, which the chip does
not need). Figures are from run ``pass4-clean``, a ``make signoff`` from a
clean checkout in which both levels passed the ``signoff`` command. They will
be replaced by the figures of the release run. What is seen at the ports,
packets and reports included, is specified in *REMBANG-MPS interface*.

Pins
----

Coordinates are in um from the lower-left corner of the outline. Every signal
pin sits on the outline edge. West and east pins are 0.72 x 0.20 um on
Metal3, south pins 0.20 x 0.72 um on Metal2. For a bus the table gives the
range from its lowest to its highest bit position.

================ ===== ===== ===== ========= ============================
pin              dir   width edge  layer     position (um)
================ ===== ===== ===== ========= ============================
``cmd_valid``    in    1     west  Metal3    y 222.6
``cmd_ready``    out   1     west  Metal3    y 223.4
``rst_sample_n`` in    1     west  Metal3    y 231.8
``rst_core_n``   in    1     west  Metal3    y 232.7
``smp_valid``    in    4     west  Metal3    y 233.5 to 236.0
``clk_sample``   in    1     west  Metal3    y 236.9
``cmd_data``     in    32    west  Metal3    y 237.7 to 263.8
``smp_i``        in    32    west  Metal3    y 264.6 to 290.6
``smp_q``        in    32    west  Metal3    y 291.5 to 317.5
``rpt_data``     out   64    east  Metal3    y 127.7 to 180.6
``rpt_valid``    out   1     east  Metal3    y 283.9
``rpt_ready``    in    1     east  Metal3    y 293.2
``scan_out``     out   20    south Metal2    x 1,845.1 to 2,114.9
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
clock          period         registers at the block's pins  latency inside the block
                                                             (slow, typical, fast)
============== ============== ============================== ==============================
``clk_core``   8.68 ns        ``cmd_*``, ``rpt_*``           3.31, 2.15, 1.53 ns
``clk_sample`` 32.55 ns       ``smp_*``                      2.49, 1.60, 1.13 ns
both in shift  40 ns (25 MHz) ``scan_*``
============== ============== ============================== ==============================

The two clocks are asynchronous and are never divided. The latency is the
mean arrival at the block's registers. The Liberty views carry it as
clock-tree-path arcs on the clock pins, so a chip tree that balances on these
arcs delivers the clock to the block's registers together with its own.

The port budgets below are the chip's share of each path, counted from that
mean arrival. Every input goes into a register near its pin (``cmd_valid``
and ``cmd_data`` into a two-entry skid buffer), except ``rpt_ready``, which
selects the load enable of the report output registers through one mux level.
Every output comes straight from a register. The block was signed off with an
``sg13g2_buf_2`` driving every input and 10 fF on every output.

==================================== ============ ============ =========================
ports                                input delay  output delay setup slack left (slow)
==================================== ============ ============ =========================
``smp_*`` on ``clk_sample``          13.0 ns                   +17.60 ns
``cmd_valid``, ``cmd_data``          4.3 ns                    +0.67 ns
``cmd_ready``                                     4.3 ns       +1.97 ns
``rpt_ready``                        3.5 ns                    +0.43 ns
``rpt_valid``, ``rpt_data``                       3.5 ns       +2.34 ns
``scan_in``, ``scan_out`` (shift)    40% (16 ns)  40% (16 ns)
==================================== ============ ============ =========================

The clock uncertainty is 260 ps for setup and 50 ps for hold. Hold was closed
with a minimum external delay of 0 on every port, at the fast and the slow
corner.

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
west over the whole core (x 20.16 to 4,269.60 um) at a pitch of 50 um. ``VSS``
straps are centered at y = 38.9 + 50k um and ``VDD`` straps at y = 63.9 + 50k
um, for k = 0 to 41. The straps feed TopMetal1 straps of the block and of each
slice, and everything below. The chip connects to each strap, at least at both
of its ends. As the LEF stands this is not possible, because its
TopMetal2 obstruction also covers the 20.16 um between the outline and the
strap ends (see *Keep-outs*). This is open, and the chip team should tell us
how it means to reach the straps.

The specification allows 3% static IR drop per rail (36 mV at 1.2 V), split
2.0% for the slice and 1.0% for the top, so by budget the block takes the
whole 3% and leaves the chip nothing. The measured drops are far below the
budget: 0.62 mV in a slice and 0.79 mV in the top, 1.41 mV (0.12%) summed on
``VDD``. Each level was analysed with ideal supplies along all of its supply
pins, which for the top means every TopMetal2 strap held at the supply over
its whole length. If the chip accepts the measured figure, it has 2.88% (34.6
mV) for its own grid up to the straps, including the drop along each strap
from the point where the chip feeds it. The sign-off power figure of the
block over the bench workload is 192.5 mW, of which 155.0 mW is counted on
its macros, mostly the four slices at 38.7 mW each.

Keep-outs
---------

The LEF blocks Metal1 to TopMetal2 over the outline from y = 0 to 2,124.36
um, so the chip routes nothing over the block. The pins can be reached only
from outside the outline on their own layer. The LEF leaves the north strip
of 20.52 um (y 2,124.36 to 2,144.88) unobstructed. We have not checked the
layout there, so the chip should treat it as blocked as well. The block's core is inset from the outline by 20.16 um on the
west and east, 18.9 um on the south and 20.52 um on the north, and the margin
holds only pin wires. The block asks for no placement halo from the chip
beyond room to reach the pins on their layers.

Scan
----

The block has 20 scan chains, all with ``scan_in`` and ``scan_out`` on the
south edge.

=========== ============== ========== ==================
chains      clock          owner      flops per chain
=========== ============== ========== ==================
4a to 4a+2  ``clk_core``   slice a    1,783, 1,784, 1,886
4a+3        ``clk_sample`` slice a    66
16 to 18    ``clk_core``   top        1,179
19          ``clk_sample`` top        68
=========== ============== ========== ==================

The longest chain has 1,886 flops, so one load takes 75.4 us at 25 MHz. No
chain mixes the two clocks, and the scan shift simulation of run
``pass4-clean`` shifted all 20. ``test_mode`` high forces every clock gate
open and passes the reset pins straight to the registers, past the
synchronizers, which are not on a chain. ``scan_en`` high selects shift.

Neither control is timed while it changes. Sign-off holds both constant in
each mode, and only the implementation flow checks their transitions (see
*REMBANG-MPS plan*, Constraints). Two rules follow for the tester:

- Change ``scan_en`` at least 40 ns before the next edge of either clock.
  ``scan_en`` settles at every scan flop about 13 ns after the pin at the
  slow corner.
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
     - only the outline, the pins and one obstruction per layer; each pin
       carries the gate or diffusion area behind it for the antenna check
   * - ``mps_top_slow.lib``
     - chip setup timing (1.08 V, 125 C)
     - a model of the ports only, with no internal paths and no power; the
       input driver is left out, so the chip times its own driver; the
       ``scan_en`` and ``test_mode`` arcs are written with both controls free
   * - ``mps_top_typ.lib``
     - typical timing
     - as the slow view
   * - ``mps_top_fast.lib``
     - chip hold timing (1.32 V, -40 C)
     - as the slow view
   * - ``mps_top.v``
     - chip netlist, gate-level simulation
     - no supply pins; each slice is an instance of ``mps_slice``, whose
       netlist is ``build/handoff/mps_slice/mps_slice.v``
   * - ``mps_top.spef``
     - the top's own wires for the chip's timing
     - one extraction with the flow's nominal rules for the kit, not one per
       corner; the slices' wires are in their own SPEF
   * - ``mps_top.sdc``
     - the block's own constraints, for reference
     - one file for all modes, see below

The SDC selects its mode from the environment variable ``SIGNOFF_MODE``
(``func`` or ``shift``). Without it the file is in the implementation flow's
mode, which is not a sign-off mode. It reads the mean clock arrival through a
helper that comes with the sign-off installation (``at_mean_arrival``), so it
cannot be read on its own elsewhere. The chip's constraints should take the
budgets from the table above instead.
