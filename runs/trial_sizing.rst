Tree count from the first synthesis
===================================

The requirements ask for about 50,000 cells as placed, with ``NUM_TREES``
from 2 to 4 set after trial synthesis. The count below is of standard cells
as placed after detailed placement and repair, without tap cells, as the
flow's placement summary gives it (``cells`` in
``build/flow/reports/place_summary.txt``). Synthesis counts are Yosys's, with
flops mapped to DFFHQN and before the scan swap.

.. list-table::
   :header-rows: 1

   * - ``NUM_TREES``
     - Synthesized cells
     - Placed cells
     - Taps
     - Cell area (um2)
     - Macros
     - Placed WNS at SS (ps)
   * - 3
     - 60,438
     - 60,558
     - 5,344
     - 9,069
     - 5, 11,442 um2
     - +0.7
   * - 2
     - 44,861
     - 44,728
     - 4,385
     - 6,762
     - 4, 9,886 um2
     - +9.5

One tree costs about 15,600 cells, of which 1,197 flops hold its node records
and about 8,500 cells form its six levels with their record prefetch. Two
trees give 44,728 placed cells, 5,272 below the target, and three give
60,558, 10,558 above it. ``NUM_TREES`` is therefore set to 2, which is the
nearest. The clock tree, hold repair and scan stitching will add cells, so
the routed count is expected to move towards 50,000. Nothing is padded and no
function is cut. Note that with two trees the block has four SRAM macros
instead of the five that the requirements name for the planned three trees.

The figures for three trees come from the same RTL with ``NUM_TREES = 3``
passed to synthesis (``make place NUM_TREES=3``). The testbench vectors exist
for two, three and four trees, and the testbench picks them by the ``ID``
register.
