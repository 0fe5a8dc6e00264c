Design review of the plan
=========================

The plan was reviewed against the product requirements before design work
began, each reviewer hunting one kind of fault: ordinary operation, limits,
errors and mode changes, and the budgets. Every finding below has a failing
case, and the plan was fixed before the RTL was written. The last column names
the testbench run (``+test=NAME``) or flow run that covers the finding, and
the planted fault under ``tests/cases/faults/`` that undoes its fix and must
fail that run.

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
     - ``tables``: every leaf word written and read back under an unprocessed stream with continuous valid, then a processed frame against the model. An assertion in ``sr_leaf_store`` checks that the two users never meet. The planted fault ``r1_pipeline_takes_leaf_port.patch`` fails ``tables``.
   * - R2
     - A core reset of a few cycles during a pending node write leaves an orphaned acknowledge that completes the next access with stale data. A pulse shorter than a ``pclk`` period is never seen and the APB side hangs.
     - Serious
     - ``rst_n`` clears the APB side's ``core_ready`` synchronizer asynchronously. The APB side ends the open transfer with ``pslverr`` and starts no request until ``core_ready`` and the acknowledge allow it. The core serves no request until it has seen the request low.
     - ``reset_core``: reset widths of 1 to 30 cycles at several phases against ``pclk`` during a pending node write and a pending leaf read, each followed by an access in the first allowed cycle and a readback. The planted faults ``r2_transfer_kept_over_core_reset.patch``, ``r2_core_serves_old_request.patch`` and ``r2_short_core_reset_unseen.patch`` each fail ``reset_core``. Its fix held only at the tested clock ratio: the APB side dropped an open request as soon as it saw the core reset, and a core on a slower clock could still take and acknowledge it, which completed the next read with that request's data (``ratio`` at 1.5 ns and slower). The handshake was changed for release 1.1 (H1 to H7 below), and ``r2_release_1_0_handshake.patch`` restores the first fix and fails ``ratio``.
   * - R3
     - ``rst_n`` is low for 16 cycles with ``vin_valid`` low. Gates that follow valid stop the clock, so the flags stay unknown and counters keep old values.
     - Serious
     - Every gate enable includes the domain's reset. S0 and the slot generator run every cycle. Valid, flags and ``processed`` are enabled by valid in or valid out.
     - ``reset_core``: a reset in horizontal blanking mid-frame and a W x H block count at the minimum vertical blanking. ``make reset-xcheck``: the four-state Icarus run with the reset applied while ``vin_valid`` is low, on the RTL and the placed netlist. The planted fault ``r3_input_stage_follows_valid.patch`` fails both ``reset_core`` and ``make reset-xcheck``.
   * - R4
     - A processed frame stops at line 1000 and no flush follows, so ``BUSY`` stays high and every table access fails until a core reset.
     - Serious
     - Writing ``ENABLE`` to 0 ends a processed frame. Later patches are not processed, and ``BUSY`` falls when the last processed patch leaves S16.
     - ``enable``: a processed frame stopped mid-way, ``ENABLE`` cleared, a leaf word loaded and read back within the stated time, then a new frame against the model. The planted fault ``r4_enable_keeps_frame_processed.patch`` fails ``enable``.
   * - R5
     - Clock gates at the root put ``dout_valid`` and ``dout_detail`` on different branches, beyond the 47 ps port window, and unbalance every stage.
     - Serious
     - Every register has a gating depth of two, with group gates near the root and local gates with their registers. No register is on an ungated branch.
     - The post-tree branch latency report of the clock tree stage, then sign-off's clocks check and setup and hold at SS and FF in both modes. There is no planted fault, because RTL simulation has no clock tree.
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
     - ``make clone-count``: each tree's own copies in the synthesized netlist and the clones of each tree in the placement stage's clone list. The planted fault ``clone_count_merged_copies`` fails it.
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

Second review
-------------

A second reading of the plan against the requirements raised four more
cases, after the RTL was written. Each was checked by a directed test on the
RTL as it stood (``review``, and ``reset_core`` and ``reset_apb`` for S3).

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - Id
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - Read literally, the rule that every gate enable includes the domain's reset opens the gates of the node records and the request payload, which have no reset, so a core or APB reset would load them from the shared write bus.
     - Serious
     - Already handled. Those gates are enabled by the write or load alone, and the write and load terms are themselves reset. The plan's rule now applies only to gates whose registers are all reset.
     - ``review``: all tables loaded, three core resets down to 0.4 ns with APB idle, then processed frames against the model without reloading and a readback of every record; eight leaf writes cut by ``presetn`` and a readback of every table word. The planted fault ``s1_node_records_load_in_reset.patch`` fails ``review``.
   * - S2
     - ``BUSY`` defined by events falls eight cycles into a processed frame that follows another at the minimum blanking, and never falls after a source that stopped mid-frame.
     - Serious
     - Already handled. ``BUSY`` is a level: an open processed frame or a processed patch in S0 to S16. The specification now states the exact cycles.
     - ``review``: a probe of ``BUSY`` in every cycle across two processed frames at W + 8 blanking, after ``ENABLE`` falls with the pipeline full, and after a stopped source, with a table write served afterwards. The planted fault ``s2_busy_from_events.patch`` fails ``review``.
   * - S3
     - The reset synchronizers asserted asynchronously, so a reset falling just before a ``clk`` edge reached some synchronous resets and gate latches and not others. A leaf read-modify-write could then write a word that was never addressed, and a gate latch could go metastable. The APB side's copy of the core reset had the same fault.
     - Serious
     - Fixed. Each reset is caught by two asynchronously cleared flops and passed on through two plain stages, in both domains and on the APB side's copy of the core reset. The specification's reset timing moved by two edges.
     - ``reset_core`` and ``reset_apb`` with the new edges, and sign-off's crossings check of the reset scheme. The planted fault ``s3_reset_asserted_between_edges.patch`` fails both runs.
   * - S4
     - The plan leaves open when ``FRAME_LINES`` is sampled, what a line after the last one does, and whether an early ``vin_sof`` starts a frame.
     - Moderate
     - Already settled in the specification: ``FRAME_LINES`` is taken at the ``vin_sof`` that starts a frame, a sample in the W + 8 window sets ``ERR_FRAME`` while the flush completes, and an early ``vin_sof`` sets ``ERR_FRAME`` and starts no frame. Wording made exact.
     - ``review``: an extra line inside and after the window, ``FRAME_LINES`` written mid-frame, and a source shorter than ``FRAME_LINES``, each against the model. The planted fault ``s4_frame_lines_followed.patch`` fails ``review``.

Review of the handshake change
------------------------------

The release 1.1 change of the handshake between the APB side and the core was
reviewed by a reviewer who had only the product requirements, the interface
specification and the change. The reviewer worked cases edge by edge and ran
a Verilator bench of the two modules with stub tables, random resets of
either side at clk periods from 0.941 to 41.667 ns, optional late resolution
in every synchronizer, and an Icarus run from four-state power-up. The
findings below are on the first version of the change, which held each request
until acknowledged, held the acknowledge through a core reset, and answered a
request left open over a core reset with an error. H1, H2, H4 and H5 were fixed
in the RTL as the reviewer proposed, H3 by the further change that the reviewer
suggested without simulating it, and H6 and H7 are stated in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``clk`` at 2.5 ns, ``rst_n`` low for 40 ps, then ``presetn`` low about 4 ns later. The APB side raises a request on the ready flag from before the core reset, the core leaves reset before it sees that request and takes it, and the APB side, now in reset with the ready flag low, drops the request unanswered. The late acknowledge completes the next read with the other address's data. Random runs also showed a write reported before it was done, a payload changing during the leaf merge, and a write done twice.
     - Serious
     - The core holds its ready flag low for 31 cycles after a reset (``ready_delay``), so the APB side sees it low at any core clock from 941 ps on, and a request raised on the old flag reaches a core that is not ready and is answered with an error.
     - ``ratio``: both resets together during node writes, leaf writes, leaf reads and register reads at every period. The planted fault ``r2_release_1_0_handshake.patch`` fails ``ratio``.
   * - H2
     - ``clk`` at 941 ps, ``rst_n`` low for 63 ps with the bus idle. The ready flag's low pulse falls between two ``pclk`` edges, so the APB side raises a write of ``CTRL`` at G2, the core takes it after the reset, and the APB side then ends the transfer with ``pslverr`` at G3. ``CTRL`` holds a value from a transfer reported as refused.
     - Moderate
     - The hold-off of H1 makes the core answer such a request with an error and no access.
     - ``ratio``: short core resets with the bus idle, then writes and reads from G1 to G4, each read checked against the shadow copy.
   * - H3
     - ``clk`` at 41.667 ns. The APB side's copy of the core reset is back at Q5 before the core takes the reset at F3, so a transfer set up then is taken and later refused after 22 wait states.
     - Moderate
     - The APB side keeps the core down from G3 until it has seen the ready flag low (``core_reset_seen``), which the hold-off of H1 makes visible at any core clock, so the specification's refusal without wait states holds at every ratio.
     - ``ratio`` at 4 to 41.667 ns, which checks that every transfer set up while the core is down is refused without a wait state.
   * - H4
     - Four-state power-up with ``rst_n`` held for four ``clk`` cycles and ``presetn`` for four ``pclk`` cycles, at ``clk`` of 15 ns or slower. The request is dropped unanswered only in APB reset, which ends before the core has cleared its ready flag, so request and acknowledge stay unknown.
     - Moderate
     - The request is dropped unanswered whenever the core is in reset with its ready flag low, not only in APB reset. The hold-off of H1 makes this safe.
     - ``make reset-xcheck`` on the RTL and the netlist, which assert both resets at power-up.
   * - H5
     - The ``request_held`` assertion fires on the cycle after a request is dropped unanswered at the edge where the APB reset ends.
     - Minor
     - The assertion allows any drop that the close condition permits.
     - Every bench run with both resets, which would stop on the assertion.
   * - H6
     - A master that holds the access phase of a write over an APB reset has it done once as the held request and again at P5.
     - Minor
     - Stated in the specification (When requests meet), with the effect on write-one-to-clear bits.
     - Not tested, because the bench ends every transfer at an APB reset as APB requires of the master.
   * - H7
     - In test mode the resets act without synchronizer stages, and a reset change at a ``clk`` edge raised a request with the previous payload.
     - Minor
     - Stated in the specification (Test mode): in test mode ``rst_n`` and ``presetn`` must meet the setup and hold times of the scan inputs.
     - Not tested, and sign-off holds both resets inactive in shift mode.

