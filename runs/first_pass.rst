First full pass, slice global routing
=====================================

The first pass took the slice from the trial netlist (RTL as in the trial,
``HYP_PER_PASS`` = 32) to global routing. Six attempts were needed before
global routing finished without overflow. Each one changed the floorplan or
the scan stitching, never the RTL. All figures are from ORFS's global router
(FastRoute, 30 congestion iterations, layer adjustments 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above) at 8 threads, except the two five-iteration probes.

========= ============================================= ========== ============== ===========
attempt   change                                        overflow   wirelength um  HPWL um
========= ============================================= ========== ============== ===========
A1        trial outline 900 x 1,490 um, banks west      8,713      3,591,136      2,035,737
A2        freeze outline 1,055 x 1,822 um, no cells     690        3,066,444      not kept
          in the column east of the banks
A3        scan channel loop, stitched after global      not ended  (probe 41,685  not kept
          placement                                     after 45   at 5 iter.)
                                                        min
A4        placement density 0.50, no clock NDR          54,722     6,360,940      2,830,529
A5        scan snake sorted by band first               480        2,260,375      1,207,282
A6        banks centred, a cell-free column each side   0          2,163,729      1,290,394
========= ============================================= ========== ============== ===========

A1. The overflow (Metal4 5,381, Metal2 2,626) lay in a band across the slice
at the height of ``u_bank1`` (y 950 to 1,200 um). Metal1 to Metal4 are
blocked over the banks, and Metal2 and Metal4 are the only vertical layers,
so every net between the read channel and the rest of the slice must pass
the 200 um gap east of ``u_bank1``, which the placer had filled with 3,200
cells of the correlator array and the dump. The planned outline was also
63.7% utilized against 56%. The outline was set to the freeze outline (see
*REMBANG-MPS plan*, Floorplan) and the columns beside the banks were kept
free of cells.

A2. 690 of overflow were left, all vertical over ``u_bank1``, on 23 nets,
nearly all scan links from flops in the read channel to flops south of the
bank, which the stitcher had made wherever a chain's strip met the banks.
The stitcher now collects the channel's flops (an island that the floorplan
names) into one loop that enters and leaves at the south end of the column.

A3 and A4. With the stitching moved after global placement, global routing
no longer converged: a five-iteration probe showed vertical overflow over
the whole correlator array. A lower placement density (A4) made it worse.
The vertical extent of each net in ``3_place.odb``, summed by the unit that
drives it (a one-off query, not kept in the repository), showed the cause::

    ('u_corr_array', 'scan') 702445 um vertical over 1,793 nets
    ('u_delay_line', 'scan') 611808 um vertical over 1,632 nets
    ('u_dump', 'scan')       554893 um vertical over 1,558 nets

The scan snake sorted its flops by x first and by band second, because the
band sort was done first and Tcl's lsort is stable, so each chain ran up and
down its whole strip from one flop to the next. This fault was in the trial
runs too. With the sort keys in the right order (A5) the placed HPWL fell
from 2.83 to 1.21 million um.

A5. 480 of overflow were left on 16 nets over ``u_bank1`` at x 300 to 450
um, between bank output registers or sample write registers in the channel
and logic straight below the bank. With the banks against the west edge the
one column was up to 700 um from such a net's ends, and the global router
did not detour that far. The banks were centred (A6), with a cell-free
column on each side (165 um wide), and global routing finished without
overflow. The same floorplan had been tried at 6 threads first, where it
also reached zero overflow and then detailed routing with no violation.

Other faults found on the way
-----------------------------

- The first clock-tree run hung the write ports of the banks (``A_CLK``) on
  a clock gate's output net, because their data registers sit behind a gate.
  The macro would have lost its clock whenever the gate was off. The SRAM
  clock hook now walks up to the first net with no gate above it.
- Stitching twice (before and after global placement) left a port buffer,
  which the placer had put on the old chain end, driving nothing. The scan
  shift simulation reported it as a fork in chains 2 and 3, and the
  stitcher now removes such buffers.

What was not run here
---------------------

Detailed routing, the final report and sign-off of A6 are in their own run
records. Attempts A1 to A5 stopped at global routing.
