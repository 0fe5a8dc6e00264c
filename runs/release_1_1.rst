Release 1.1
===========

Release 1.1 is release 1.0 (commit ``2c93ae2``, run ``closure``) with the
handshake change of ``handshake_change.rst``, brought into the routed release
1.0 layout by a functional ECO. The release is commit ``feccf45``, built by
one ``make signoff`` from a clean checkout with an empty build folder (run
``release_1_1_clean``, below). The ECO was developed in run ``release_1_1``,
at checkout ``0ac9553``; the clean build repeated that run exactly, so every
figure of this record holds for both runs.

.. image:: release_1_1_layout.png
   :width: 320

The release build
-----------------

Run ``release_1_1_clean``: a clone of the repository at commit ``feccf45``,
whose build folder was a link to an empty folder, and on eight threads::

  make signoff SIGNOFF_CORES=6

It ran to its end in 242 minutes and exited 0:

#. The ECO's synthesis of the new RTL (3 minutes), then ``make release-1-0``,
   which built release 1.0 from the sources of commit ``2c93ae2`` to GDS in
   131 minutes.
#. The ECO plan and patch (17 minutes), the hold stage (3 minutes), fill,
   extraction and stream-out (3 minutes). The plan, the list of removed
   cells, the patch summary and the hold stage's four swaps came out as in
   run ``release_1_1``.
#. The hand-off views (8 minutes). The LEF and the SS and FF Liberty models
   are the same, byte for byte, as those committed in ``handoff/``.
#. The sign-off step (41 minutes): ``SIGNOFF PASS`` with 32 checks, ``record``
   among them, since ``runs/signoff.csv`` was there to compare (Verdicts,
   below).
#. The own checks and their bad inputs, the model check and its bad input,
   and the per-stage table (35 minutes). Every own check passed and failed on
   its bad input with the figures below. The per-stage table came out the
   same as ``doc/stage_slack.rst``.

``signoff run signoff/aurichalcite_sr.toml --release -D build=build/eco --out
build/eco/signoff_release -j 5`` started on the same build once the sign-off
step had begun (Verdicts, below).

The build is the one of run ``release_1_1``: the routed DEF and the final
netlist are the same byte for byte, the GDS is the same apart from its time
stamps, the synthesized netlists differ only in the paths of their source
attributes, and every figure in sign-off's report (111) is the same apart
from the bench's run time.

How run ``release_1_1`` was built
---------------------------------

On eight threads, in one build folder that was empty at the start, from a
clean checkout:

#. ``make release-1-0`` at commit ``7caba2f`` extracted the sources of commit
   ``2c93ae2`` and built them to GDS with that commit's Makefile in 124
   minutes. The result was that of release 1.0: setup WNS +7.7 ps at SS, hold
   +8.8 ps at SS and +3.1 ps at FF, 50,367 cells, no routing marker.
#. ``make eco-gds`` then ran the ECO five times, each run redone from the
   stage whose inputs had changed, the checkout brought forward by the
   commits that the runs below led to.
#. When the hold stage was added after the fifth run, the patch stage's
   database was renamed by hand from ``6_3_hold.odb`` to ``6_3_eco.odb``, as
   the new rule now does after the patch script, so that the patch was not
   run again; the hold, fill, extraction and stream-out stages then ran by
   make.
#. The frozen check's list of removed cells and new clock-tree sinks and the
   renewed Liberty models were committed from that build, and the checkout
   was brought forward to them; ``make signoff SIGNOFF_CORES=6
   SIGNOFF_FLAGS=--record`` then redid no flow or ECO stage, built the
   hand-off views, ran sign-off, the own checks with their bad inputs, the
   model check and the per-stage table, and recorded ``runs/signoff.csv``.
#. Beside it, on the same build folder, ``signoff run
   signoff/aurichalcite_sr.toml --release -D build=build/eco --out
   build/eco/signoff_release -j 5``.

So run ``release_1_1`` was not built in one go from an empty folder at its
last commit; run ``release_1_1_clean`` was, and gave the same build.

The five ECO runs
------------------

The first four runs copied the same plan into the same start layout: 41 registers and
clock-gate enables whose next-state logic changed (the APB side's
``completion``, ``completion_error``, 28 bits of ``read_data``, ``request``,
``state`` and the payload clock-gate enable; the bridge's ``ack``,
``core_ready``, ``response_error``, ``state`` and the capture clock-gate
enable), 98 new gates, six new registers (``core_reset_seen`` and the five
bits of ``ready_delay``), 45 register and clock-gate inputs moved to the new
logic (clones included), and 222 gates and buffers of the old cones removed,
152 of them ``BUFx2`` repair and hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 36

   * - Run
     - Setup WNS at SS
     - Hold WNS at SS
     - Hold WNS at FF
     - Cells
     - Cause and change
   * - ``eco_1``
     - -557.4 ps
     - +9.5 ps
     - -1.5 ps
     - 50,249
     - The new cells were placed at the mean place of the start cells that
       they connect. A cell that connects only to new cells had none and
       fell to the core's lower-left corner: most gates of the
       ``ready_delay`` counter sat there, about 200 um from their
       registers, and the worst path,
       from ``ready_delay[0]`` to ``core_ready``, took 474 ps in one OR3
       driving its wire. Change: place in rounds, counting new cells once
       placed, without pull from clock, scan enable or nets of more than 24
       pins, and refine eight times.
   * - ``eco_2``
     - +8.4 ps
     - +0.2 ps
     - -3.9 ps
     - 50,249
     - Sign-off's ``slack`` check on this layout failed only on two scan
       links into new flops (-3.9 and -3.5 ps at FF, in both modes): four
       new flops went ahead of a flop of the shortest chains that has
       another clock net, and the leaf of the flop that drives the link ran
       46 ps earlier. The shift-mode crossings met hold without the removed
       hold buffers. Change: a new flop goes ahead of a flop of its own
       clock gate where the shortest chains hold one, and takes its clock
       net; otherwise three delay buffers go on its scan link.
   * - ``eco_3``
     - +8.2 ps
     - +8.3 ps
     - +3.1 ps
     - 50,261
     - Two new flops went ahead of a flop of their own clock gate; four got
       12 link buffers in all. ``make signoff`` on it was stopped after 24
       minutes, with 23 checks passed (``slack`` 39 of 39, ``frozen``,
       ``lvs``, ``bench``, ``crossings``, ``routing``, ``power``, ``ir``
       among them) and three failed. ``electrical``: a NAND2x1 of the new
       logic drove the enables of the five copies of the capture clock gate,
       158 um apart, at 465 ps of slew against 320 ps, where the ECO had
       removed release 1.0's three ``BUFx6f``. ``equiv``: 39 registers, the
       ready counter, the bridge's ``state[0]`` and ``core_ready`` among
       them, read a start gate that the plan had taken for the core reset,
       because it gave the same value on every random pattern; it also
       decodes the video input's column, which only a proof sees. ``rtl``:
       3,868 registers differed in its random runs, as that difference
       spread. Changes: buffer a new net whose pins span more than 100 um
       (a ``BUFx6f`` beside the driver and one beside each far group of
       loads), and take a start net for a new one only if it also reads the
       same registers and ports.
   * - ``eco_4``
     - 
     - 
     - 
     - 
     - The slew change alone, stopped in detailed routing once the
       equivalence failure was understood, since it kept the same plan.
   * - ``eco_5``
     - +6.1 ps
     - +8.7 ps
     - -0.6 ps, then +3.1 ps
     - 50,237
     - Both changes. The plan now changes 56 registers and clock-gate
       enables with 139 new gates: besides the 41 of the earlier runs, four
       more bits of ``read_data``, the bridge's ``leaf_request``,
       ``node_write``, ``state[3]`` and ``table_write_pending``, and five
       registers of the video input (``last_column[0:2]``,
       ``last_column[12]``, ``last_word[2]``), whose new cones read other
       registers than the start's; 292 gates and buffers of the old cones
       go. A path of start cells from the bridge's ``table_tree[1]`` into
       leaf store 0 lost 3.7 ps of hold at FF beside the new wires, to -0.6
       ps. Change: the flow's own hold stage now follows the patch; it
       swapped four cells of that path's neighbourhood to their RVT twins
       (same footprint, no wire changed), and hold at FF came back to +3.1
       ps. This is the release.

The figures are those of the flow's finish stage on extracted parasitics,
and for ``eco_2`` also of sign-off's ``slack`` check (``--only slack``).

ECO of run ``eco_5``
--------------------

The plan (``make eco-plan``, ``build/eco/reports/eco_plan.json``) compared
the netlist of the patched release 1.0 RTL, synthesized with the release
settings, with release 1.0's: 56 registers and clock-gate enables changed, 6
registers are new, and 139 gates make up the new cones. The patch stage
(``make eco-patch``, summary in ``build/eco/reports/eco_patch_summary.txt``):

- took out the 390,922 fill cells, which the finish stage places again;
- added the 139 gates and the 6 new registers as ``SDFHx1`` scan flops, and
  moved 60 register and clock-gate inputs (clones included) to the new
  logic;
- removed 292 gates and buffers that drove nothing any more, 191 of them
  buffers;
- placed the new cells with every other cell locked: 392 um of legalizing
  displacement in all for the first placement, at most 13.7 um for one cell;
- stitched ``core_reset_seen`` into chain 5 ahead of
  ``u_apb_slave.u_ack_sync.first_stage`` and ``ready_delay[4]`` into chain 5
  ahead of ``u_config_bridge.leaf_write``, each on the clock net of that
  flop, and ``ready_delay[0:3]`` into chains 4, 3, 6 and 7 ahead of the
  nearest flop there, on the clock net of the bridge's ``ack``, each behind
  three ``BUFx2`` link buffers (12 in all); the chains now hold 956 flops
  each and 957 in chain 5, 7,649 in all, and the chain report was written
  again;
- buffered the one new net that spreads over more than 100 um, the capture
  clock-gate enable (158 um), with 5 ``BUFx6f``;
- routed the 346 nets whose pins changed, after an incremental global route,
  with no marker left.

The hold stage then swapped four cells to RVT (``hold8429``, ``_41261_``,
``place4889``, ``place4791``), and fill, extraction and stream-out followed.

Verdicts
--------

Run ``release_1_1_clean``, ``make signoff`` (its sign-off step, then the own
checks, the model check and the per-stage table; the lines of the bad inputs
are in the run's log)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 80 s
  PASS  structure    7 of 7 items passed, 100 s
  PASS  design       14 of 14 items passed, 110 s
  PASS  frozen       6 of 6 items passed, 321 s
  PASS  bench        16 of 16 items passed, 352 s
  PASS  placement    4 of 4 items passed, 362 s
  PASS  lvs          7 of 7 items passed, 485 s
  PASS  electrical   13 of 13 items passed, 549 s
  PASS  parasitics   3 of 3 items passed, 551 s
  PASS  corners      11 of 11 items passed, 554 s
  PASS  slack        39 of 39 items passed, 554 s
  PASS  coverage     3 of 3 items passed, 586 s
  PASS  equiv        6 of 6 items passed, 601 s
  PASS  grid         7 of 7 items passed, 698 s
  PASS  power        4 of 4 items passed, 823 s
  PASS  crossings    7 of 7 items passed, 881 s
  PASS  exceptions   3 of 3 items passed, 935 s
  PASS  constrained  19 of 19 items passed, 935 s
  PASS  clocks       13 of 13 items passed, 936 s
  PASS  sdc          23 of 23 items passed, 936 s
  PASS  routing      5 of 5 items passed, 1300 s
  PASS  macros       11 of 11 items passed, 1366 s
  PASS  ir           2 of 2 items passed, 1397 s
  PASS  rtl          6 of 6 items passed, 1814 s
  PASS  gatesim      24 of 24 items passed, 1994 s
  PASS  drc          3 of 3 items passed, 2048 s
  PASS  mutants      2 of 2 items passed, 2128 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       16 of 16 items passed, 354 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS aurichalcite_sr: 32 passed; not applicable: antenna, levels
  PASS reset_xcheck: no control output unknown after either reset (rtl)
  PASS reset_xcheck: no control output unknown after either reset (netlist)
  PASS vt_mix: SLVT 9.06% of 50237 cells, at most 32%
  PASS clone_count: every tree keeps its own copies and the clone list is filled
  PASS utilization: placed utilization 57.6%, at most 70%
  PASS idle_power: idle is 3.7% of the workload standard-cell power, at most 15%
  PASS scan_shift: 8 chains of 956 to 957 flops shift 1930 cycles as the report says (261 s)
  PASS model_check: every compared port group lies within 10 ps of flat timing, beside the 5% derate on the clock arrival
  PASS stage_slack: wrote build/eco/stage_slack/stage_slack.rst: 21 groups, 215 copies of 85 cells

Run ``release_1_1_clean``, ``signoff run signoff/aurichalcite_sr.toml --release
-D build=build/eco --out build/eco/signoff_release -j 5`` on the same build::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 89 s
  PASS  structure    7 of 7 items passed, 106 s
  PASS  design       14 of 14 items passed, 129 s
  PASS  frozen       6 of 6 items passed, 295 s
  PASS  grid         7 of 7 items passed, 340 s
  PASS  placement    4 of 4 items passed, 361 s
  PASS  crossings    7 of 7 items passed, 428 s
  PASS  electrical   13 of 13 items passed, 473 s
  PASS  parasitics   3 of 3 items passed, 475 s
  PASS  slack        39 of 39 items passed, 476 s
  PASS  corners      11 of 11 items passed, 476 s
  PASS  lvs          7 of 7 items passed, 488 s
  PASS  equiv        6 of 6 items passed, 800 s
  PASS  coverage     3 of 3 items passed, 803 s
  PASS  bench        16 of 16 items passed, 1030 s
  PASS  constrained  19 of 19 items passed, 1246 s
  PASS  clocks       13 of 13 items passed, 1246 s
  PASS  exceptions   3 of 3 items passed, 1246 s
  PASS  sdc          23 of 23 items passed, 1247 s
  PASS  routing      5 of 5 items passed, 1271 s
  PASS  macros       11 of 11 items passed, 1427 s
  PASS  power        4 of 4 items passed, 1528 s
  PASS  ir           2 of 2 items passed, 1820 s
  PASS  rtl          6 of 6 items passed, 2132 s
  PASS  gatesim      24 of 24 items passed, 2151 s
  PASS  drc          3 of 3 items passed, 2280 s
  PASS  mutants      2 of 2 items passed, 2430 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       18 of 18 items passed, 2828 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS aurichalcite_sr: 32 passed; not applicable: antenna, levels

The release run's ``faults`` check caught all 18 planted faults, the 16 of
``make signoff`` and the two slow ones of a release (the idle-power and
scan-shift faults), and ``record`` compared 22 figures with
``runs/signoff.csv`` within its tolerance.

Run ``release_1_1`` had the same verdicts. Its ``make signoff`` step gave
``SIGNOFF PASS aurichalcite_sr: 31 passed; not applicable: antenna, levels,
record``, since it wrote ``runs/signoff.csv`` (``--record``) rather than
comparing it. Its ``--release`` run was stopped in the ``faults`` check by
the end of a session; run again at commit ``feccf45`` (records only since
``0ac9553``) on that build, it gave ``SIGNOFF PASS aurichalcite_sr: 32 passed;
not applicable: antenna, levels`` in 94 minutes.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``closure`` (release 1.0)
     - ``release_1_1``
   * - Setup WNS at SS, TT, FF, ``func``
     - +7.7, +271.5, +359.3 ps
     - +6.1, +271.2, +359.3 ps
   * - Hold WNS at SS, TT, FF, ``func``
     - +8.8, +7.2, +3.1 ps
     - +8.7, +7.1, +3.1 ps
   * - Setup WNS at SS, TT, FF, ``shift``
     - +5,724 ps at SS
     - +5,721.6, +5,798.5, +5,840.3 ps
   * - Hold WNS at SS, TT, FF, ``shift``
     - +8.8, +7.2, +3.1 ps
     - +8.7, +7.1, +3.1 ps
   * - Clock pins over 60 ps at TT
     - 0, worst 49.7 ps
     - 0 of 7,661, worst 51.5 ps
   * - Port skew, sign-off's ``port_skew_ns``
     - 45.3 ps (``shift``, SS, ``clk``)
     - 44.1 ps (``shift``, SS, ``clk``, limit 500 ps)
   * - Port skew at SS, ``func``, ``clk`` and ``pclk``
     - 14.1 and 32.5 ps
     - 14.3 and 31.6 ps
   * - Mean ``clk`` arrival at SS and FF
     - 494.1 and 279.7 ps
     - 494.2 and 279.7 ps
   * - Cells after routing
     - 50,367
     - 50,237
   * - Frozen figures against release 1.0
     - 
     - 162 cells added, 292 removed, 4 resized, 0 moved; 700 nets rerouted
   * - Cell area, macros
     - 7,433.2 + 9,886 um2
     - 7,426.2 + 9,886 um2
   * - Die area, utilization
     - 31,788 um2, 57.7%
     - 31,788 um2, 57.6%
   * - Wire length
     - 425,695 um
     - 427,869 um
   * - Power at TT on the workload, static IR drop on VDD and VSS
     - 22.6 mW; 0.54% and 0.50%
     - 22.6 mW; 0.54% (3.78 mV) and 0.50% (3.51 mV)
   * - Synthesized cells
     - 44,976
     - 44,984
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 19 of 20 (one more proved equivalent)

The worst setup path at SS is release 1.0's, from the bridge's
``node_index[2]`` into a node-record clock-gate enable of tree 0; the worst
hold path at FF ends at leaf store 0's write data, from a copy of the
bridge's ``table_tree[1]``. ``equiv`` proved all 7,670 registers, 81 outputs
and 636 macro inputs equal to the resynthesized netlist, with ``scan_en`` at
0. ``frozen`` passed with the 292 removed cells and the six new clock-tree
sinks excepted, and no other change. ``gatesim`` passed all twelve bench
runs, ``ratio`` among them, on the synthesized and the final netlist from
four start states each. DRC found no marker beyond the 16 rules that stock
blocks break too, on 68 of the die's 336 windows.

Own checks and tables
---------------------

Every own check passed on the release 1.1 layout (``make own-checks
FLOW_BUILD=build/eco OWN_PLACED=build/eco/6_final.odb
OWN_NETLIST=build/eco/1_synth.v``):

- ``reset-xcheck``: no control output unknown after either reset, on the RTL
  and on the synthesized netlist.
- ``vt-mix``: SLVT 9.06% of 50,237 cells, at most 32%.
- ``clone-count``: every tree keeps its own copies and the clone list is
  filled.
- ``utilization``: 57.6% placed, at most 70%.
- ``idle-power``: idle 1.0315 mW against 28.1638 mW of workload standard-cell
  power, 3.7%, at most 15%.
- ``scan-shift``: 8 chains of 956 to 957 flops shift 1,930 cycles as the
  rewritten chain report says, the six new flops among them.

``make own-checks-faults`` showed each failing on its bad input:
``reset-xcheck`` (821 core cycles with an unknown control output),
``vt-mix`` (a 2% limit), ``clone-count`` (2 problems), ``scan-shift`` (5
problems, among them chain lengths 955 to 957), ``utilization`` (a 50%
bound) and ``idle-power`` (a 1% limit).

The model check passed on the renewed Liberty models: every compared port
group lay within its allowance of flat timing, the largest difference 23.2 ps
(video-in setup at SS) against 34.7 ps, with flat worst setup 6.1 ps at SS
and hold 3.1 ps at FF, as sign-off's. Its bad input, the SS model's
clock-to-output arcs of the detail outputs made 30 ps late, was caught
(detail-out setup 21.4 ps under flat timing). The per-stage table
(``doc/stage_slack.rst``, generated) found the worst setup slack, 6.1 ps, in
the node-records row and the worst hold slack, 3.1 ps, in the S9 row, and
listed 215 copies of 85 cells; the configuration bridge's row has 14.2 ps of
setup and 8.4 ps of hold, the APB side's 275.4 and 8.5 ps.

The hand-off views were built by ``make handoff FLOW_BUILD=build/eco``; the
LEF came out the same as release 1.0's, and the SS and FF Liberty models were
renewed in ``handoff/``, which sign-off's ``rebuilt`` check compared (3 of 3
items).

Not checked or open
-------------------

- In run ``release_1_1`` the own checks, their bad inputs, the model check
  and the per-stage table ran beside the sign-off step, and ``make signoff``
  was stopped once that step had ended. In run ``release_1_1_clean`` they
  ran inside ``make signoff`` to its end, with the same results.
- The ECO's netlist comparison is not a proof; ``equiv`` is. The new cones
  are synthesis cells, unsized apart from one buffered net and the four RVT
  swaps of the hold stage.
- The new crossing cones were not held to the flow's 120 ps for test mode;
  sign-off's ``shift`` hold passes on them.
- Four new registers sit in their chains next to flops of another clock gate,
  behind three link buffers each; the scan shift simulation has no cell
  delays, so those links rest on sign-off's ``shift`` timing.
