Aurichalcite-SR integration notes
=================================

Aurichalcite-SR is the luma detail upscaler of the 8K television SoC. You
receive it as one flat ASAP7 hard macro, ``aurichalcite_sr``, built with two
regression trees (``NUM_TREES`` = 2, which the ``ID`` register reports). It
contains two ``fakeram7_2048x39`` line buffers and one ``fakeram7_64x256`` leaf
store for each tree. The 4K luma stream from the front-end scaler enters on the
west edge, the detail for the 8K grid leaves for the blender on the east edge,
and software loads the tables over APB4 on the north edge. What is seen at the
ports and registers is specified in the Aurichalcite-SR interface
specification. These notes tell you how to place, connect, time and test the
macro.

Figures that come from the routed layout are those of run ``release_1_1``,
the layout of release 1.1 in the table of runs, a functional ECO on the
layout of release 1.0 (run ``closure``). The README gives the sign-off status
of that layout.

Views
-----

``make signoff`` builds the layout from a clean checkout, then the hand-off
views, and then runs sign-off, which compares the views that the repository
keeps with the ones just built. The project's own checks and the model check
follow. When the layout is already built, ``make handoff`` writes the views
alone. It stops with a message when the routed database, its parasitics or its
GDS is missing. The views are written to ``build/flow/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``aurichalcite_sr.gds``
     - Layout. The two SRAM masters are empty cells of their own names.
   * - ``aurichalcite_sr.lef``
     - Abstract with pins, supply pins and obstructions
   * - ``aurichalcite_sr_SS.lib``, ``aurichalcite_sr_FF.lib``
     - Timing models of mode ``func`` at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``aurichalcite_sr.v``
     - Netlist for simulation, without fill, taps and other cells that have no signal pins
   * - ``aurichalcite_sr.pg.v``
     - Netlist for LVS, with every instance and the ``VDD`` and ``VSS`` connections
   * - ``aurichalcite_sr_SS.spef``, ``aurichalcite_sr_FF.spef``
     - Parasitics of the routed block. The kit has one extraction rule set, so both hold the same values.
   * - ``aurichalcite_sr_func.sdc``, ``aurichalcite_sr_shift.sdc``, ``aurichalcite_sr_capture.sdc``
     - Constraints of each mode with every value written out, in ps and fF

The repository keeps the LEF and both Liberty models in ``handoff/``. They are
generated, and ``make handoff-update`` copies them from the build. Do not edit
them by hand, because sign-off fails when they differ from the ones that the
build writes. The GDS, netlists, parasitics and constraints follow the layout
and are not kept, so build them.

When you merge the GDS, replace the empty ``fakeram7_2048x39`` and
``fakeram7_64x256`` cells with the SRAM layouts. To simulate the netlist you
need the kit's standard-cell models and models of the two SRAMs. The project's
own SRAM models in ``tb/macros/`` use the kit's pin names. The kit's cell
models are written with UDPs, which Verilator does not take, and
``scripts/idle_power.py`` shows how plain models are made from the TT Liberty
files with Yosys.

Instantiate the macro without parameters. The LVS netlist adds the ``VDD`` and
``VSS`` ports.

.. code-block:: systemverilog

   aurichalcite_sr u_detail_upscaler (
     .clk         (clk),
     .rst_n       (rst_n),
     .vin_valid   (vin_valid),
     .vin_sof     (vin_sof),
     .vin_eol     (vin_eol),
     .vin_luma    (vin_luma),
     .dout_valid  (dout_valid),
     .dout_sof    (dout_sof),
     .dout_eol    (dout_eol),
     .dout_detail (dout_detail),
     .pclk        (pclk),
     .presetn     (presetn),
     .psel        (psel),
     .penable     (penable),
     .pwrite      (pwrite),
     .paddr       (paddr),
     .pwdata      (pwdata),
     .pstrb       (pstrb),
     .pprot       (pprot),
     .prdata      (prdata),
     .pready      (pready),
     .pslverr     (pslverr),
     .test_mode   (test_mode),
     .scan_en     (scan_en),
     .scan_in     (scan_in),
     .scan_out    (scan_out)
   );

``test_mode`` and ``scan_en`` must be 0 whenever the block runs functionally.

Pins
----

The abstract of run ``release_1_1``, the same as release 1.0's, measures
156.978 x 202.5 um. Every
signal pin is a 0.024 um wide shape that reaches 0.24 um into the block from
its edge. The pins of an edge are spaced 0.864 um apart (18 routing tracks),
in the order below with bit 0 first, and the group is centred on the core.
Positions are the pin centres along the edge, measured from the block's
lower-left corner in the same abstract.

.. list-table::
   :header-rows: 1
   :widths: 10 8 58 24

   * - Edge
     - Layer
     - Pins in order
     - Position (um)
   * - West
     - M4
     - ``vin_valid``, ``vin_sof``, ``vin_eol``, ``vin_luma[0]`` to ``[9]``
     - y 96.060 to 106.428
   * - East
     - M4
     - ``dout_valid``, ``dout_sof``, ``dout_eol``, ``dout_detail[0]`` to ``[43]``
     - y 81.372 to 121.116
   * - North
     - M5
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[0]`` to ``[15]``, ``pwdata[0]`` to ``[31]``, ``pstrb[0]`` to ``[3]``, ``pprot[0]`` to ``[2]``, ``prdata[0]`` to ``[31]``, ``pready``, ``pslverr``
     - x 38.316 to 118.668
   * - South
     - M5
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - x 70.284 to 86.700

``VDD`` and ``VSS`` are on M9 (see `Power`_). The block routes its signals on
M2 to M7, and the abstract obstructs M1 to M7 over the whole block.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - Core, video and detail ports, scan ports
   * - ``pclk``
     - 5 ns (200 MHz)
     - APB side, asynchronous to ``clk``
   * - ``clk`` in test mode
     - 10 ns (100 MHz)
     - Every register, the APB side included (see `Test mode and scan chains`_)

Every port delay is budgeted from the mean clock arrival at the block's
registers, not from the clock pin. The budgets therefore assume that your
registers on each interface are clocked at the same time as the block's, that
is, that your clock tree balances the block's clock pins with their insertion
delay. The Liberty models carry that delay as clock-tree-path arcs on ``clk``
and ``pclk``. In run ``release_1_1`` the mean arrival of ``clk`` was
494.2 ps at SS and 279.7 ps at FF, and that of ``pclk`` 344.8 ps and 185.3 ps. Sign-off requires the clock of every port
register to arrive within 5% of the period from the mean (47 ps for ``clk``).

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Clock
     - Input, max
     - Output, max
     - Min, both
   * - ``vin_*``
     - ``clk``
     - 425 ps
     -
     - 0
   * - ``dout_*``
     - ``clk``
     -
     - 375 ps
     - 0
   * - APB inputs and outputs
     - ``pclk``
     - 2.5 ns
     - 2.5 ns
     - 0
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``clk``
     - 376 ps
     - 376 ps
     - 0

The scan budget is 40% of the core period. ``rst_n`` and ``presetn`` are
asserted asynchronously. In mode ``func`` each is bounded by 941 ps from its
pin with clock latency ignored, and has no hold check. The crossings between
``clk`` and ``pclk`` inside the block are bounded the same way. Port drivers are taken as
``BUFx2_ASAP7_75t_R`` and output loads as 3 fF.

The hand-off SDC files time the block on its own, with its netlist and SPEF.
The views of a release built from this configuration carry one file for each
of the modes ``func``, ``shift`` and ``capture``. Each port delay names a
register clock pin of the block as its ``-reference_pin``, the one whose
arrival lies nearest the mean at SS and FF, which is how the budgets count
from the mean arrival. OpenSTA passes no rising edge through an ICG whose
enable is held at 1. If you time the block in OpenSTA, mark the gate enables
that are tied to 1 with ``set_logic_dc`` before you read the SDC, and for the
shift file also the test enable of every gate, as
``scripts/handoff/routed_timing.tcl`` does, or the registers behind them have
no clock. The files themselves hold no such settings.

Liberty models
~~~~~~~~~~~~~~

At the top, time the block with its Liberty models, which are written for mode
``func`` only. Note the following when you read them:

- They carry no OCV derate, so an input's setup and hold read better than
  flat timing by up to about 5% of the mean clock arrival. In run
  ``release_1_1`` the largest such difference was 23.2 ps (video-in setup at
  SS).
- They carry no driving cell, so your timer counts the real driver once.
- They do not give output hold. Each output has one clock-to-output arc, taken
  from its longest path, so its hold reads too good at the top. Judge output
  hold on the flat netlist with the SPEF and the ``func`` SDC. In run
  ``release_1_1`` the worst output hold slack at FF was 35.5 ps at
  ``scan_out[2]``, and 42.0 ps on the detail outputs.
- ``penable``, ``paddr[1:0]`` and ``pprot`` have no arcs, because the block
  does not read them. ``scan_en`` and ``test_mode`` have none, because mode
  ``func`` holds them at 0. The resets have setup arcs only.

``make model-check`` times each model in a wrapper at the port budgets and
compares the worst slack of each port group with flat timing of the routed
block at SS for setup and at FF for hold. It fails when a model reads worse
than flat timing by more than 10 ps, or better by more than 10 ps plus 5% of
the mean clock arrival, which is the share of the derate that the model leaves
out. Output hold and the resets are reported but not compared. In run
``release_1_1`` it passed, with the largest difference 23.2 ps against an
allowance of 34.7 ps. ``make model-check-fault`` shows it failing on
an SS model whose detail-output arcs are 30 ps late.

Resets
------

Each clock domain has its own reset. A pulse of any width is caught
asynchronously and passed on through two synchronizer stages, so the whole
domain enters and leaves reset at one clock edge. The edges are named as in
the interface specification, section Resets. F1 to F4 are the first rising
edges of ``clk`` after ``rst_n`` falls, and E1 to E5 those after it rises. G1
to G4 and Q1 to Q5 are the same edges of ``pclk``, and P1 to P5 the first
rising edges of ``pclk`` after ``presetn`` rises.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Core reset (``rst_n``)
     - APB reset (``presetn``)
   * - Takes effect
     - At F3, or F4 where the synchronizer resolves late. Samples up to F2 may still be taken.
     - At the second ``pclk`` edge after ``presetn`` falls, or the third where the synchronizer resolves late
   * - In reset
     - Video input is ignored and ``dout_valid``, ``dout_sof`` and ``dout_eol`` are low. ``CTRL``, ``STATUS`` and ``FRAME_LINES`` take their reset values and the pipeline is emptied. From G3 (or G4) the APB side ends an open transfer with ``pslverr`` and refuses new ones in their first access cycle.
     - ``pready``, ``pslverr`` and ``prdata`` are 0 until P5 and no request is raised. The core keeps processing video with its tables.
   * - First video sample
     - E5, after which the block waits for a ``vin_sof``
     - Not affected
   * - First APB transfer served
     - The one whose setup phase ends at Q5 or at the third ``pclk`` edge after R, whichever is later, give or take one edge. R is 31 ``clk`` cycles after E5, or a few edges later where a request was open at the reset, since the core first answers that one with an error.
     - Taken at P5, after any request that the core is still answering from before the reset

The node records and leaf stores are not reset. ``ENABLE`` is 0 after a core
reset, so software must set it again before a frame is processed. A transfer
that a reset interrupts may or may not have written its own address, and no
other address changes. At power-up both resets must be asserted for at least
four cycles of each clock, with both clocks running.

The core clock may run at any period from 941 ps up, for example from a
reference clock while the video PLL relocks, and the two resets may come in
any order and at any width. The request and acknowledge between the two
domains are never dropped by a reset of one side: each side holds its signal
until the other has seen it, and a core that leaves reset with a request open
answers it with an error. After a core reset the core keeps its ready flag low
for 31 cycles, so at a slow core clock the APB side refuses transfers for
longer (1.3 us at 41.667 ns), see the interface specification, section Resets.

Video and APB timing
--------------------

The video input takes one 10-bit sample in each ``clk`` cycle in which
``vin_valid`` is high, and neither stream has backpressure. ``vin_valid`` may
be low in any cycle, and no horizontal blanking is needed. Legal widths are 8
to 6144 samples. After the last line of a frame the block generates a flush
line of its own, so the next ``vin_sof`` must follow the frame's last sample
after at least W + 8 cycles with ``vin_valid`` low. Every frame of W x H
samples yields exactly W x H detail blocks, and the blender must take a block
in every cycle in which ``dout_valid`` is high.

The block of a patch is loaded into the output register 16 ``clk`` edges
after the patch's slot and is on the ``dout_*`` ports in the next cycle. The
blender's alignment delay allows 17 cycles from a patch's last real sample to
its detail. Real and trailing blocks meet it, a trailing block with no spare
cycle. The bottom row of every frame does not, because it is issued in the
flush line after the frame's last sample. With e the edge that takes the
``vin_eol`` sample of line H-1:

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 32

   * - Block
     - Slot
     - From the slot (edges)
     - From the last real sample (edges)
   * - Real
     - The edge that takes the patch's last sample
     - 16
     - 16
   * - Trailing
     - The edge after a line's ``vin_eol`` sample
     - 16
     - 17
   * - Flush, P(x, H-1)
     - e + 2 + x for x < W-1, e + 1 + W for x = W-1
     - 16
     - W + 16 to W + 17 with ``vin_valid`` high through line H-1, and one more for each cycle with ``vin_valid`` low between that sample and the end of line H-1

At W = 3840 the bottom row, which becomes the last two 8K rows of the frame,
leaves 3,856 to 3,857 cycles after its last samples. A blender must
therefore align the bottom row by ``dout_valid`` and the flags, not by a
fixed 17-cycle delay.

In sign-off's bench on the frozen RTL, the testbench's ``workload`` run
measured 16 edges from the slot for every block, 17 for the trailing blocks
from their last real sample, and 4.2508 Gpixel/s of output. The bench counts
flush blocks from their slot only, so the bottom row's figures come from the
slots (interface specification, section Slots) and the 16 edges from the
slot, not from a bench figure.

The APB4 slave inserts wait states while each transfer passes to the core and
back through two-flop synchronizers. The interface specification (section
APB transfers) gives the longest transfer at any core clock, which a master's
time-out must allow: 9 ``pclk`` cycles at the specified clocks, and after an
APB reset up to 13 edges after P5 for a transfer taken at P5 or set up after
it. ``pready`` and ``pslverr`` are high for exactly one cycle, and the next
transfer may start in the following cycle. Load the tables while
``ENABLE`` is 0 or ``BUSY`` is low, because a table access ends with
``pslverr`` while ``BUSY`` is set. After ``ENABLE`` is written to 0,
``BUSY`` is low within 18 ``clk`` cycles of the write reaching the core. At
the specified clocks (941 ps and 5 ns), a table access that starts four
``pclk`` cycles after that write has completed is therefore served. At a
slower core clock, read ``STATUS`` until ``BUSY`` is low before the access.

Test mode and scan chains
-------------------------

With ``test_mode`` at 1 the APB side is clocked from ``clk`` through the
clock multiplexer and the reset synchronizers pass their inputs straight
through, so the test clock on ``clk`` runs every register and ``pclk`` is not
used. ``scan_en`` selects the scan input of every flop and opens every clock
gate through its test enable. Your tester must follow the protocol of the
interface specification, section Test mode:

- Set ``test_mode`` to 1 before the test and hold it until the last unload.
- Shift with ``scan_en`` at 1 and both resets at 1.
- For each capture, drop ``scan_en`` after the last shift edge, give one
  rising edge of ``clk`` with ``scan_en`` at 0, and raise ``scan_en`` again
  after that edge. Either reset may be asserted for the capture edge, and it
  must be released after it.
- Change ``scan_en``, ``scan_in`` and the resets within the scan budget after
  a rising edge of ``clk``. The block takes each change at the next rising
  edge.
- After the test, reset both domains as at power-up and load the tables
  again.

There are eight chains, each from ``scan_in[c]`` to ``scan_out[c]``. In run
``release_1_1`` they hold 7,649 flops, 956 in each chain but chain 5, which
holds 957; the six registers that release 1.1 added were stitched into
chains 3 to 7 (release 1.0 had 7,643 flops, 956 in each of chains 0 to 2 and
955 in each of chains 3 to 7). Every scan flop is an ``SDFH``, which has only a QN output,
so every flop inverts the shifted data. ``scan_out[c]`` repeats ``scan_in[c]``
after as many shift cycles as the chain has flops, inverted when that number
is odd. The reset synchronizers are not on the chains. After the clock tree is
built the flow orders each chain by clock leaf, so that neighbours share a
clock edge, and each chain visits its APB flops in one run. Every build writes
the order to ``reports/scan_chains.txt`` in its folder. ``make scan-shift``
shifts a pattern through all eight chains of the routed netlist, captures
once, unloads, and compares every flop with the next state of the synthesized
netlist.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Port
     - Budget in test mode, from the mean arrival of ``clk``
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``, and in capture ``rst_n`` and ``presetn``
     - 4 ns (40% of the test period)
   * - ``vin_*``, ``dout_*``
     - 425 ps in, 375 ps out
   * - APB inputs and outputs
     - 2.5 ns

The minimum delay of every port is 0. Sign-off times test mode as two modes.
Mode ``shift`` holds ``scan_en``, ``rst_n`` and ``presetn`` at 1. Mode
``capture`` times all three as tester inputs at the budget above, with setup
and hold to the next rising edge of ``clk``, so every scan enable, clock-gate
test enable and test-mode reset path is checked for a change in any cycle.

On the layout of release 1.1 (run ``capture_r11``) every timing check of mode
``capture`` passes except the removal of ``presetn`` at the two flops of the
APB reset synchronizer, which misses by 33.9 ps at SS, 21.2 ps at TT and
12.3 ps at FF. In test mode the output of that synchronizer is bypassed, but
its flops still see the release. The recovery ECO of release 1.2 puts four
delay buffers on a branch of ``presetn`` that reaches only those two flops.
On its first run (``recover_1``) the worst hold in ``capture``, removal
included, is the functional one at every corner (+15.0, +8.5 and +3.0 ps at
SS, TT and FF). Release 1.2 has not yet been signed off, so the views of
release 1.1 still carry the miss.

With ``test_mode`` at 1 and ``scan_en`` at 0 the block works as in functional
mode, except that APB transfers are timed by ``clk``. A reset then acts at
once. After a core reset the first sample is taken at E1, and after an APB
reset the APB side takes a transfer at the first rising edge of ``clk`` after
``presetn`` rises.

Power
-----

``VDD`` and ``VSS`` are eight M9 straps each, 1.6 um wide at a pitch of
20.48 um that run across the core from south to north. The first ``VSS``
strap starts at x = 3.36 um, and each ``VDD`` strap lies 3.2 um east of a
``VSS`` strap. Connect your grid to these straps. The abstract obstructs M8
only where the block's mesh straps run, in ``VDD`` and ``VSS`` pairs every
20.48 um, and leaves M9 free outside the supply pins, so your M8 and M9 can
cross the block.

Inside the block the cells are fed by M1 and M2 rails, M5 and M6 straps at
5.4 um, M7 straps at 10.24 um on tracks reserved from signal routing, and the
M8 and M9 mesh. The SRAM supply pins are M4 rails, which the M5 straps pick
up. The macros keep a 2.16 um halo in which no cell is placed, and the core
stands 2.16 um inside the block edge on every side, so no cell stands in
that margin. A placement halo around the block is your flow's choice.

The specification's limit for the block is a static drop of 3% per rail, taken
from the M9 pins. The drop of your grid up to those pins adds to it, so the
SoC budget must cover the sum. In run ``release_1_1`` sign-off measured 0.54%
(3.78 mV) on ``VDD`` and 0.50% (3.51 mV) on ``VSS`` at 0.7 V. It used the
power of the whole workload run at TT, 22.6 mW, with 3 mW added for each line buffer and 5 mW for each
leaf store. That figure averages over the table loading as well, so it is
lower than the workload figure below.

Idle and workload power come from ``make idle-power`` on the database of run
``release_1_1``. The check writes a netlist from the routed database and simulates
it at gate level with Verilator, running the testbench's ``workload`` run (two
processed frames of 64 x 40 samples) and its ``idle`` run (tables loaded,
``ENABLE`` set, the clock running and ``vin_valid`` low for 4,000 cycles).
OpenROAD then reports power with the TT libraries (0.7 V, 25 C) and parasitics
estimated from placement, over the window that each run prints.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - Run
     - Window (ns)
     - Standard cells (mW)
     - Macros (mW)
     - Total (mW)
   * - ``workload``
     - 37,615.064 to 42,576.016
     - 28.16
     - 9.88
     - 38.05
   * - ``idle``
     - 37,414.631 to 41,205.230
     - 1.032
     - 0.516
     - 1.547

Idle standard-cell power in run ``release_1_1`` was 3.7% of the
workload's, against the specification's limit of 15%.

Estimates and unchecked items
-----------------------------

The fakeram macros have only a typical Liberty view, which the block's
constraints use at every corner with a 10% derate each way instead of 5%.
Every setup and hold figure at a macro pin, and on a path that starts at a
macro's read data, is therefore an estimate. In run ``closure`` 44 of the 506
endpoints that the repair after routing found short of hold were macro pins.
The port arcs of the Liberty models start or end at port registers, none at a
macro. The macro power in the table above comes from the same typical
views, and the IR drop rests on the fixed macro power of the specification,
so both are estimates too.

The following were not checked:

- In the GDS, DRC and LVS the macros are black boxes with their LEF pins only.
  In run ``release_1_1`` DRC ran on 68 of the die's 336 windows, as the
  sign-off command draws them.
- The block's edge against your layout, since DRC ran on the block alone.
- Output hold through the Liberty models, which do not give it.
- Scan shift and capture with cell delays. The scan simulation has none, so
  test-mode timing rests on sign-off alone. Its single capture, run by hand on
  release 1.1, clocks only the flops whose gates open (3,428 of 7,520
  registers) and forces the read data of the memories.

