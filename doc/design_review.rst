Design review of the plan
=========================

The plan was reviewed against the product requirements before design work
began, each reviewer hunting one kind of fault: ordinary operation, limits,
errors and mode changes, and the budgets. Every finding below has a failing
case, and the plan was fixed before the RTL was written. The last column names
the testbench run (``+test=NAME``) or flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 3840-wide stream runs with ``ENABLE`` at 0 while software writes leaf words. The pipeline and the read-modify-write both need the single leaf-store port in one cycle.
     - Serious
     - Every patch carries a ``processed`` bit. The pipeline drives ``ce_in`` only for a valid, processed patch, and the configuration bridge owns the port in every other cycle.
     - ``tables``: every leaf word written and read back under an unprocessed stream with continuous valid, then a processed frame against the model. An assertion in ``sr_leaf_store`` checks that the two users never meet.
   * - R2
     - A core reset of a few cycles during a pending node write leaves an orphaned acknowledge that completes the next access with stale data. A pulse shorter than a ``pclk`` period is never seen and the APB side hangs.
     - Serious
     - ``rst_n`` clears the APB side's ``core_ready`` synchronizer asynchronously. The APB side ends the open transfer with ``pslverr`` and starts no request until ``core_ready`` and the acknowledge allow it. The core serves no request until it has seen the request low.
     - ``reset_core``: reset widths of 1 to 30 cycles at several phases against ``pclk`` during a pending node write and a pending leaf read, each followed by an access in the first allowed cycle and a readback.
   * - R3
     - ``rst_n`` is low for 16 cycles with ``vin_valid`` low. Gates that follow valid stop the clock, so the flags stay unknown and counters keep old values.
     - Serious
     - Every gate enable includes the domain's reset. S0 and the slot generator run every cycle. Valid, flags and ``processed`` are enabled by valid in or valid out.
     - ``reset_core``: a reset in horizontal blanking mid-frame and a W x H block count at the minimum vertical blanking. ``make reset-xcheck``: the four-state Icarus run with the reset applied while ``vin_valid`` is low, on the RTL and the placed netlist.
   * - R4
     - A processed frame stops at line 1000 and no flush follows, so ``BUSY`` stays high and every table access fails until a core reset.
     - Serious
     - Writing ``ENABLE`` to 0 ends a processed frame. Later patches are not processed, and ``BUSY`` falls when the last processed patch leaves S16.
     - ``enable``: a processed frame stopped mid-way, ``ENABLE`` cleared, a leaf word loaded and read back within the stated time, then a new frame against the model.
   * - R5
     - Clock gates at the root put ``dout_valid`` and ``dout_detail`` on different branches, beyond the 47 ps port window, and unbalance every stage.
     - Serious
     - Every register has a gating depth of two, with group gates near the root and local gates with their registers. No register is on an ungated branch.
     - The post-tree branch latency report of the clock tree stage, then sign-off's clocks check and setup and hold at SS and FF in both modes.
   * - R6
     - At W = 3 with no blanking a line buffer needs two accesses in one cycle. W = 1 needs a read and a write every cycle.
     - Moderate
     - Legal widths are 8 to 6144. A narrower line is malformed.
     - ``geometry`` at W = 8 with no blanking, ``malformed`` with lines of 1 to 7 samples.
   * - R7
     - A 6145-sample line, or a missing first ``vin_eol``, wraps the line-buffer address and corrupts word 0.
     - Moderate
     - The 6145th sample of a line makes the stream malformed.
     - ``geometry`` at W = 6144, ``malformed`` with a 6145-sample line and a missing first ``vin_eol``.
   * - R8
     - At the minimum vertical blanking the last patches of a frame are still in the pipeline at the next ``vin_sof``. A frame-wide processing flag would give them the new frame's ``ENABLE``.
     - Moderate
     - The per-patch ``processed`` bit of R1.
     - ``enable``: blanking of exactly W + 8 with ``ENABLE`` toggled on alternate frames, each block checked against its own frame.
   * - R9
     - Flat synthesis merges the per-tree sample copies, so one register drives all tree bands and the clone list is empty.
     - Moderate
     - Per-tree registers are kept distinct in synthesis, and high-fanout registers are cloned after global placement by their loads' locations, in a stage that writes the clone list.
     - ``make clone-count``: each tree's own copies in the synthesized netlist and the clones of each tree in the placement stage's clone list.
   * - R10
     - M6 and M8 both run horizontally, so the upper mesh reaches the lower grid only through thin M5 straps and drops 4.3% over a leaf store.
     - Moderate
     - M7 straps on reserved tracks, with pitches derived from the 21 mV budget.
     - The CI check for an unconnected supply, then sign-off's grid and ir checks with 3 mW per line buffer and 5 mW per leaf store.
   * - R11
     - A trailing-slot block leaves 17 cycles after its last real sample, and a flush block has no real sample below it.
     - Moderate
     - Latency is 16 cycles from the slot, S0 to S16, with no spare stage. The specification states how trailing and flush blocks are counted.
     - ``workload``: every block's latency from its slot, asserted constant, with the trailing blocks' latency from their last real sample reported.
