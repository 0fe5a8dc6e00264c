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
     - ``reset_core``: reset widths of 1 to 30 cycles at several phases against ``pclk`` during a pending node write and a pending leaf read, each followed by an access in the first allowed cycle and a readback. The planted faults ``r2_transfer_kept_over_core_reset.patch`` and ``r2_core_serves_old_request.patch`` each fail ``reset_core``, and ``r2_short_core_reset_unseen.patch`` fails ``ratio``. Its fix held only at the tested clock ratio: the APB side dropped an open request as soon as it saw the core reset, and a core on a slower clock could still take and acknowledge it, which completed the next read with that request's data (``ratio`` at 1.5 ns and slower). The handshake was changed for release 1.1 (H1 to H7 below), and ``r2_release_1_0_handshake.patch`` restores the first fix and fails ``ratio``.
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
     - A trailing-slot block leaves 17 cycles after its last real sample. The bottom row of a frame leaves W + 16 to W + 17 cycles after its last real samples, because every sample of the last line completes two patches and the output carries one block per cycle, so that row is issued in the flush line.
     - Serious
     - Latency is 16 cycles from the slot, S0 to S16, with no spare stage, so trailing blocks meet the 17 cycles. The bottom row misses them, and this is not fixed: it would need two blocks per cycle on the output during the last line, which the ports do not carry. The specification gives the bottom row's latency, and the blender must align that row by ``dout_valid`` and the flags.
     - ``workload``: every block's latency from its slot, asserted constant, with the trailing blocks' latency from their last real sample reported. No bench run measures the bottom row from its last samples, and its figure follows from the slots.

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

Review of test-mode timing
--------------------------

The test-mode timing change of release 1.2 was reviewed against the product
requirements and the interface specification (sections Resets and Test
mode) in a fresh reading, apart from the work on it. The change adds mode ``capture``
to sign-off, replaces the flow's ``scan_en`` multicycle and its 120 ps
crossing stand-in by a hold repair on the sign-off test-mode constraints,
and brings a recovery ECO on the release 1.1 layout that removes buffers and
swaps cells to a slower threshold voltage. The constraints, the repair
stages, the recovery scripts and their make stages, the records of the
capture-mode and crossing-repair runs, the sign-off configuration and the
RTL of the clock multiplexer, the clock gate, both synchronizers, the APB
side and the configuration bridge were read, and five cases were worked
through them edge by edge: a capture pulse across each crossing between the
core and the APB side at SS and FF, ``scan_en`` falling before and rising
after that pulse at the APB payload gate and the flops behind it, each reset
asserted and released in test mode, a buffer removal that one mode allows
and another does not, and a slower threshold-voltage twin. No timing was run
on a routed database, since none had been built for the review. The cell
delays, slews and library timing checks quoted below come from OpenSTA on
single cells of the kit's Liberty at the stated load and a 20 to 60 ps input
slew, without derates. Every other figure is taken from the records and the
per-stage table of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - In test mode the APB side runs on ``clk`` through ``sr_clock_mux``, whose ``clk`` leg the tree stage hung at SS on the placement estimate. Before the stand-in, the crossings missed shift hold by 34.3, 27.7 and 29.8 ps at SS, TT and FF (at FF the request into its synchronizer), so the need does not follow the cells from corner to corner. Without the stand-in this hold is repaired in a ``capture`` or ``shift`` session, where setup is timed at 10 ns only. The write data into the merge register (``merged_word``) also missed shift hold, and the same D pins take the leaf word read from the leaf store, the kind of path on which the bridge has its worst functional setup at SS (14.2 ps into ``response_rdata[6]``). A hold buffer on that net adds 27 to 30 ps at SS (BUFx2 at 2 fF) and fails functional setup. A functional re-check that repairs setup as ``flow/eco.tcl`` does (``repair_timing -setup`` without ``-skip_buffer_removal``) can take such a buffer out again, because the functional constraints give a crossing no hold check.
     - Moderate
     - Repair test-mode hold where functional setup is seen too. This OpenROAD reads an SDC for each mode (``read_sdc -mode``, ``define_scene``), which serves if the repair honours every scene. Otherwise mark don't-touch, in the test-mode session, the nets whose functional setup at SS is below a set margin, so that the delay goes on the branch that only the crossing uses. Run the functional re-check with ``-skip_buffer_removal`` and end the stage with a test-mode hold check.
     - Run ``full_flow_capture``: the capture session added 69 buffers, and the functional re-check and sign-off gave setup +9.5 ps at SS and hold +5.0 ps at FF, with ``capture`` met at every corner. The functional setup of each pin that the capture session buffered was not listed.
   * - T2
     - The last stage (``flow/hold_eco.tcl``) swaps the cells of short setup paths to SLVT, the launching register among them, and keeps a swap unless the worst functional hold falls below its floor or the path gains nothing. Hold between ``clk`` and ``pclk`` is a false path in the functional constraints, so a swap on a cell that a crossing shares, or on a flop that launches a scan link into the other domain, is judged by no session. An SDFHx1 that goes from LVT to SLVT launches 3.8 ps earlier at FF (clock to QN 23.1 against 26.9 ps). The 120 ps stand-in left room for that, and a repair to the real need with a margin of a few ps does not.
     - Minor
     - Time the swaps also in a ``capture`` session, at FF at least, and undo those that leave a test-mode hold miss.
     - Sign-off's hold in ``shift`` and ``capture`` on the flow's build. Proposed: ``eco/recover_time.tcl`` in mode ``capture`` at SS, TT and FF on ``6_3_hold.odb`` at the end of the stage, failing on any hold below 0 ps.
   * - T3
     - In ``capture``, ``scan_en`` falls 0 to 4 ns after the last shift edge and rises 0 to 4 ns after the capture edge, counted from the mean arrival of ``clk`` (457.3 ps at SS in run ``capture_r11``). The fall has about 6 ns of setup. The rise binds at the scan flops behind the APB gates, such as the request payload behind ``u_payload_gate``, whose enable reads ``psel`` and the APB state. The APB reset synchronizer is clocked at 500.0 ps, 43 ps after the mean at SS, and the scan-enable hold of an SDFHx1 is 0.5 ps at SS and 2.1 ps at FF, so with the 8 ps uncertainty the ``scan_en`` tree must take at least 51 ps at SS to reach a flop that late. The gate does not bind, because the ICG's scan-enable hold is -21 ps at SS and -13 ps at FF. Before capture mode no check reached these pins, since the flow false-paths hold from ``clk`` to ``pclk`` and setup from ``scan_en`` to ``pclk``, and sign-off held ``scan_en`` constant.
     - Minor
     - None needed on release 1.1, whose worst hold in ``capture`` is the functional one. The flow's test-mode session must time these pins, and the ``scan_en`` margin should be recorded, because ``capture_r11`` did not extract it.
     - Sign-off's ``hold/capture`` at SS, TT and FF. Proposed: the worst ``scan_en`` setup and hold at each corner from the ``capture`` sessions of ``make recover-start``.
   * - T4
     - In ``capture`` the tester may release ``presetn`` at the mean arrival of ``clk``. The release reaches the reset pins of ``u_apb_reset_sync`` through one input buffer at 506.4 ps at SS, while their clock arrives through the multiplexer at 500.0 ps and removal needs 32.3 ps. Removal misses by 33.9, 21.2 and 12.3 ps at SS, TT and FF. ``rst_n`` meets removal into its synchronizers with 19.2 ps or more.
     - Moderate
     - The recovery patch puts four BUFx2 ahead of the two reset pins only. They add about 110 to 120 ps at SS and 63 to 70 ps at FF, well above the need, and the release into the bypass leg is not delayed. The synchronizer's output is bypassed in test mode and its flops are not on the chains, so the miss would not change a test, but the buffers keep the constraints free of an exception.
     - Run ``recover_1``: worst hold in ``capture``, removal included, +15.0, +8.5 and +3.0 ps at SS, TT and FF after the recovery, and sign-off's ``slack`` passes in every mode and corner. In run ``full_flow_capture`` the flow's capture repair gave ``presetn`` removal +37.5, +29.1 and +22.6 ps.
   * - T5
     - ``test_mode`` is constant in every mode, so no mode times the switch of ``sr_clock_mux`` between ``clk`` and ``pclk``, which can cut an APB clock pulse short. The reset synchronizers are not on the chains and keep whatever the test left in them. The specification asks for both resets at power-up only, so after a scan test the block may start with the APB side in any state.
     - Minor
     - State in the specification (Test mode) that ``test_mode`` changes only while both resets are asserted, and that both stay asserted for four cycles of each clock after it falls, as at power-up.
     - Proposed: a bench case that starts in test mode, returns to functional mode with the resets as stated, and checks a frame and a transfer against the model.
   * - T6
     - ``eco/recover_plan.py`` judges each removal on the start layout alone. Take a driver ahead of two hold buffers in series. Removing the first moves only the second buffer's input onto the driver, and the second is judged against the setup slack of the first, which goes too. With both removed the driver takes the whole load, which no setup check saw, and nothing checks the slew and capacitance of the joined net before sign-off.
     - Minor
     - Every timing session on the patched and the recovered layout counts slew and capacitance misses, and ``eco/recover_check.py`` fails if any mode and corner has more than release 1.1 had. The setup of the remaining driver is judged by the full re-time, not by the plan.
     - ``make recover-patch-time`` (the worst setup of each of the nine sessions no worse than release 1.1's) and sign-off's ``electrical``. Proposed: ``report_check_types -max_slew -max_capacitance -violators`` in each session on the patched layout.
   * - T7
     - The plan removes buffers down to the corner's floor plus 3 ps, 6.1 ps at FF, at the fakeram inputs as well. Those inputs needed about 50 ps of delay at every corner, and their hold rests on a typical-only view with a 10% derate, so the margin left there is an estimate that no sign-off corner can confirm.
     - Minor
     - ``eco/recover_plan.py`` keeps every buffer with a path that ends on a macro pin.
     - Nothing can, while the macros have only a typical view. Proposed: the plan's summary lists the removed buffers that reach a macro pin.
   * - T8
     - A slower twin on a clock buffer moves its branch later. A BUFx4 driving a 12 fF leaf takes 47.0 ps at SS and 27.2 ps at FF as LVT, and 59.8 and 32.7 ps as RVT. Setup at SS allows that wherever the leaf's outgoing paths have 13 to 14 ps, while every path into the leaf from another branch loses 5 to 6 ps of hold at FF, against a worst of 3.1 ps.
     - Moderate
     - Already handled in ``eco/recover_vt.tcl``. Registers, clock gates and every cell with a pin on a net of type CLOCK are left out, and ``insert_buffer`` gives its new net the type of the net it splits, so the tree stage's branch and macro delay buffers are left out as well. A slower data cell only lengthens its own paths.
     - ``make recover-time`` (``eco/recover_check.py`` over the nine sessions) and sign-off's hold at every corner.
   * - T9
     - ``eco/recover_vt.tcl`` times the functional mode only, where ``scan_en`` and ``test_mode`` are held by case analysis. The buffers of their trees then have no slack, pass every round's threshold and become RVT in the first rounds. Their setup in ``shift`` and ``capture`` has nanoseconds to spare, but a BUFx8 driving 80 fF has 155 ps of rising slew at SS as RVT against 128 ps as LVT, about a fifth more. The worst data slew of run ``release`` was 312.4 ps against 320 ps, on a clock gate's test enable of the ``scan_en`` tree, so such a net fails sign-off's ``electrical``.
     - Moderate
     - ``eco/recover_vt.tcl`` swaps a cell only where its slack in the functional session is finite and its output edge at SS is at most 160 ps (half the Liberty limit), and fails a round that adds a slew or capacitance miss.
     - Sign-off's ``electrical`` on the recovery layout, since ``eco/recover_check.py`` compares slack only. Proposed: ``report_check_types -max_slew -max_capacitance -violators`` at SS at the end of each round.
   * - T10
     - The interface specification lists ``scan_en`` and ``test_mode`` as static and gives no figure for the setup and hold of the scan inputs that test-mode resets must meet. The integration notes still say that sign-off holds ``scan_en`` constant, that the tester must hold ``scan_en`` for four ``clk`` cycles around each change, that capture has not been timed, and that both resets have no hold check, which is true in functional mode only. ``capture.sdc`` and the port rows time ``scan_en``, ``rst_n`` and ``presetn`` as inputs on ``clk`` that may change in any test cycle, 0 to 4 ns after the mean arrival at the registers. Read at the 10 ns test clock the four-cycle rule asks for 40 ns, which is not what sign-off checks.
     - Moderate
     - Give ``scan_en``, ``rst_n`` and ``presetn`` the clock ``clk`` in test mode in the specification's port table, state the budget once in the integration notes (0 to 4 ns after the mean arrival of ``clk``, 40% of the test period), and remove the four-cycle rule and the statements on capture and on the resets that the change makes wrong.
     - Sign-off's port rows for ``capture`` hold the SDC to 0 and 4 ns. No run checks the documents, so the text is the fix.
