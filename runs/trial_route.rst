Clock tree and global route with two trees
==========================================

The two-tree design was taken past placement in a build of its own
(``make global_route FLOW_BUILD=build/flow2``, eight threads, commit
``0415fcd``): scan stitching, the clock tree with repair, and global
routing with repair. Detailed routing was started and stopped unfinished
after about 16 minutes, when the session had to end, so fill, GDS and the
full sign-off run were not reached.

Scan
----

7,638 SDFH flops form eight chains of 955 or 954 flops, ordered by location,
with 1.2 to 3.8 mm of stitch wire per chain. SDFH has only QN, so each flop
inverts the shifted data. The six flops that keep an asynchronous reset (the
reset synchronizers and the ``core_ready`` synchronizer) stay off the chains,
and no chain ends on a synchronizer's first stage. The floorplan and scan
check passes on the stitched database.

Clock tree
----------

The macros' clock pins and the APB clock multiplexer's ``clk`` leg were
taken off before the tree was built and hung on the register tree after it,
clock wires were estimated on M5, and the branches were balanced with delay
buffers before the constraints were read again with ``clock_tree_built``
set. The branch report, read at SS with the late derate, gives:

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - Mean insertion delay on ``clk``
     - 567.3 ps
     - 298.3 ps
   * - Branches against the mean
     - -37.4 to +23.8 ps
     - -19.9 to +16.4 ps
   * - Line-buffer macro clock pins against the mean
     - +95 and +82 ps
     - 

The report fails on one branch, ``u_line_buffer.u_hold_gate``, at -37.4 ps
against the 30 ps bound, because the balancing loop stopped after four
rounds. The flow now allows six rounds, which no run has tried yet::

  FAIL branch u_line_buffer.u_hold_gate.u_icg of clk is -37.4 ps from the mean
  clock tree check failed: 1 problems

Repair after the tree added 2,514 hold buffers, and global routing another
1,622.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before repair
     - After repair
   * - Setup WNS at SS
     - -24.6 ps
     - +0.4 ps (TNS 0)
   * - Hold WNS at FF
     - -288.9 ps
     - +3.4 ps
   * - Overflow
     - 
     - 0 on every layer (19.1% of the resources used)
   * - Wire length
     - 
     - 492,263 um
   * - Antenna violations
     - 
     - 0
   * - Instances (with taps and macros)
     - 
     - 58,621

Not checked
-----------

Shift-mode hold is not repaired: with ``scan_en`` held at 1, OpenSTA passes
no clock through the clock gates, so the shift constraints gave no usable
mean arrival. The flow adds a setup false path from ``scan_en`` to ``pclk``
after the tree, because the crossing bound fails by the insertion delay on a
path that only scan shift uses; it has no proof yet. The group gate of the
pipeline has the worst enable path after the tree (-203 ps before repair),
because its clock arrives well ahead of its registers. The line-buffer
macros are clocked about 80 to 95 ps late. Detailed routing, DRC, LVS, IR
drop and the full sign-off run were not reached.
