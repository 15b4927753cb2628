Top on the routed slice (pass2)
===============================

The top from the trial RTL on the timing views and abstract of the routed
slice of run ``pass2`` (``make final-top``, 8 threads), on the outline of
4,289.76 x 2,144.88 um.

Slice views
-----------

Each view was written in a session of its own corner, from an SDC without the
input driver, and carries the slice's mean clock arrival as clock-tree-path
arcs on its clock pins (2.007 ns for ``clk_core`` at the slow corner). The
tree builder then clocked the slice pins early by about that much::

    Slice clock u_slice0/clk_core: 1.887 ns (slow, late)
    Slice clock u_slice1/clk_core: 1.539 ns (slow, late)

against top registers such as ``u_scheduler/ctl_pass[2]`` at about 3.5 ns,
so the slices' registers and the top's port registers see the clock within
a few hundred ps of each other.

Floorplan and global routing
----------------------------

With ``u_cprofile`` in the middle of the strip, global routing left 2,014 of
horizontal overflow over it and beside it at iteration 20 (x 1,900 to 2,400
um), because Metal1 to Metal4 are blocked over the SRAM and the strip above
it is only 113 um high, while everything between the west and the east end
crosses there. With ``u_cprofile`` beside ``u_context`` at the west end the
overflow fell to 19 (Metal3 4, Metal5 15), east of the SRAM under slice 1's
pins. A first tree with the flow's double-spacing rules made global routing
drop them net by net in rounds of 30 iterations, so the tree is now built
without them, as in the slice.

========================= ====================== ======================
figure                    u_cprofile in middle   u_cprofile west
========================= ====================== ======================
placed cells, no buffers  21,871                 21,871
tree stage setup / hold   +0.19 / +0.05 ns       +0.08 / +0.03 ns
hold buffers (tree)       289                    455
global routing overflow   2,014 (iteration 20)   12 (30 iterations)
========================= ====================== ======================

The run with 12 of overflow went on (``-allow_congestion``), but the
incremental route after repair stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A second run skipped the repair at global routing (``SKIP_INCREMENTAL_REPAIR``)
to let the detailed router clear the overflow, but the flow's incremental
route after power recovery, which runs either way, stopped on the same 12 of
overflow::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

That setting is not kept. The overflow lies east of ``u_cprofile``, under
slice 1's pins, where the slice's nets turn down into the strip beside the
SRAM. The next run moves ``u_cprofile`` clear of the slices' pin spans (or
narrows those spans) and judges the result at global routing again.

Not run
-------

Detailed routing, GDS, the hand-off views and the ``signoff run`` of the top,
and the own checks that need the routed top (flat timing, channel width, the
IR sum and the top-level scan shift), had not been run when this record was
written.
