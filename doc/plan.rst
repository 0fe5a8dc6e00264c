Aurichalcite-SR design plan
===========================

Aurichalcite-SR is the luma detail upscaler of the 8K television SoC. It reads
one 10-bit sample of a 4K frame in each cycle of a 941 ps clock and returns a
2x2 block of signed 11-bit detail, which the blender adds to its bicubic base.
For each sample it forms a 3x3 patch, walks ``NUM_TREES`` regression trees of
depth six over it, sums the regressors of the reached leaves and applies the
sum to the patch. The block is one flat ASAP7 hard macro, ``aurichalcite_sr``,
with two line-buffer macros and one leaf-store macro for each tree.

What is seen at the ports and registers is specified in the interface
specification. This plan gives the structure behind it: the pipeline, the
memories, the clocking, the floorplan and the sizes and margins they rest on.
The tree evaluation follows the fully pipelined, fixed-point scheme of "A
Random Forest using a Multi-valued Decision Diagram on an FPGA" (Nakahara et
al., ISMVL 2017), sections V.A (fixed point representation) and V.B (pipeline
stages by loop unrolling).

Rate and latency
----------------

One patch is issued in every cycle, so the block delivers four 8K pixels per
cycle, 4 / 0.941 ns = 4.25 Gpixel/s. A 4K120 source supplies 3840 x 2160 x 120
= 995 Msample/s of active video, 6.4% below the clock rate, and the flush line
adds W + 8 cycles per frame (0.05% at 4K), so the source never waits.

The blender's alignment delay allows 17 cycles from a patch's last real sample
to its detail. The pipeline uses 16 register stages from the slot, S0 to S16,
because a trailing slot comes one cycle after its line's last real sample.
There is no spare stage, so every stage must close at 941 ps on its own.
The bottom row of each frame misses the 17 cycles. Every sample of the last
line completes two patches, one in each of the last two rows, and the output
takes one block per cycle, so the bottom row follows in the flush line, W + 16
to W + 17 cycles after its last samples (3,856 to 3,857 at W = 3840).

Pipeline
--------

Each register carries the number of the stage in which its output is visible
(``s00_`` to ``s16_``), so that timing reports group by stage.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - Input register, column and line counters, frame state, malformed-stream checks, slot generation (real, trailing, flush), line-buffer requests
   * - S1
     - Patch window, 3x3 x 10 bits, with edge replication
   * - S2
     - One copy of the nine samples for each tree and one for the regressor
   * - S3 to S8
     - Tree levels 0 to 5, one decision per cycle in every tree, with the next level's records prefetched
   * - S9
     - Leaf-store read, its address registered in S8
   * - S10
     - Leaf words registered at each macro's pins
   * - S11
     - Coefficient sum over the trees, 36 values of 9 bits
   * - S12 to S14
     - 36 products and four nine-term sums in carry-save form, rounding constant included
   * - S15
     - Final add, arithmetic shift right by 6, saturation to 11 bits
   * - S16
     - Output register, detail forced to zero for patches that are not processed

Valid, frame flags and the ``processed`` bit travel beside the data from S0 to
S16 in the stage control, which gives every unit the valid and processed bit
of each stage.

Tree level
~~~~~~~~~~

A node record is 19 bits: two 4-bit feature codes and an 11-bit threshold.
Level l's record is found in two steps. In stage S(2+l) the records of both
children of the level l-1 node are selected by path bits 0 to l-2, a
2^(l-1)-to-1 multiplexer of 38 bits, and registered. In stage S(3+l) the
path bit of level l-1 chooses between them, the feature multiplexers pick
s[a] and s[b], and one carry-save compare of s[a] - s[b] - threshold gives the
next path bit. The critical work of a level is therefore the feature select,
a 12-bit three-operand compare and the path-bit register. The tables are
static while a frame is processed, so the prefetch multiplexers read stable
registers.

In a binary multiplexer tree the lowest select drives half of its 2-to-1
cells. At level 5 the prefetch is a 16-to-1 multiplexer of 38 bits, so path
bit 3 drives 8 x 38 = 304 select pins, and path bits 0 to 3 of every tree
reach fanouts of about 300. These registers are cloned after global placement
by their loads' locations (see `Placement and cloning`_).

Regressor
~~~~~~~~~

The trees' coefficients are summed before the products, which is exact and
needs 36 multipliers instead of 36 x ``NUM_TREES``. The widths follow from the
extremes:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Width
   * - Leaf coefficient c
     - -64 to 63
     - 7 bits signed
   * - Sum C over at most four trees
     - -256 to 252
     - 9 bits signed
   * - Product C x s, s from 0 to 1023
     - -261,888 to 257,796
     - 19 bits signed
   * - Nine-term sum S
     - -2,356,992 to 2,320,164
     - 23 bits signed
   * - (S + 32) >> 6 before saturation
     - -36,828 to 36,253
     - saturated to 11 bits

Each product is formed as rows of partial products, and the 90 rows of one
output plus the rounding constant are reduced by 3:2 compressors over S12 to
S14 to two rows. S15 adds the two rows, shifts and saturates.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_line_buffer.u_line_buffer_0``
     - ``fakeram7_2048x39``
     - 20.33 x 166.60
     - Line y-1, three samples per word in bits [29:0]
   * - ``u_line_buffer.u_line_buffer_1``
     - ``fakeram7_2048x39``
     - 20.33 x 166.60
     - Line y-2, written from line buffer 0's read data
   * - ``g_tree[t].u_leaf_store``
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - Leaf words of tree t

A line of at most 6144 samples needs 2048 words of three samples. Each macro
has one port, and per three samples a line buffer needs one read and one
write. The line buffer reads word k+1 at the second sample of word k and
writes word k at its third sample. Word 0 of lines y-1 and y-2 is also kept in
registers, so a line's first word is never read just after the previous line
ends, and the partial last word of a line is written in its trailing slot.
Widths below 8 would need two accesses to one macro in a cycle, and a 6145th
sample would wrap the address, so both are malformed.

A fakeram gives read data only in the cycle after a read, so each wrapper
(``sr_line_ram``, ``sr_leaf_ram``) registers it in that cycle. The macros are
modelled in the testbench by models of the project's own with the kit's pin
names. Their Liberty view is typical only, so every figure that rests on it
is an estimate and the macros carry a 10% derate in the constraints.

The pipeline reads a leaf store only for a valid, processed patch. In every
other cycle the configuration bridge owns the port. Table accesses are refused
while ``BUSY`` is set, so the two users never meet, and an assertion in the
leaf store checks that.

Configuration and clock domains
-------------------------------

The APB slave runs on ``pclk`` (5 ns) and every register and table is in the
``clk`` domain. The two domains exchange one four-phase request and
acknowledge, each through a two-flop synchronizer (``sr_sync``). The request
payload is held in the APB domain in registers without reset while the
request is high, so the core reads stable data, and the response is held in
the core while the acknowledge is high.

The core has a ``core_ready`` register that is cleared by its reset and set
once it has seen the request low after reset. The APB side synchronizes it
with plain flops and also keeps its own copy of the core reset, caught from
``rst_n`` like the core's. While that copy is asserted the APB side ends the
open transfer with ``pslverr`` and raises no request, and the copy is held
long enough that the synchronized ``core_ready`` then comes from after the
reset.

Each reset synchronizer (``sr_reset_sync``) catches a pulse of any width in
two asynchronously cleared flops and passes it on through two plain stages.
The reset therefore asserts and releases at one clock edge for every
register and clock gate of the domain. Were the synchronizer's output cleared
asynchronously, a reset falling just before an edge would reach some
synchronous resets and gate latches and not others, and a leaf
read-modify-write could write a word that was never addressed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Scheme
     - Reason it is safe
   * - request, acknowledge, ``core_ready``
     - Two-flop synchronizer
     - Single level signals of a four-phase handshake
   * - Request payload, response
     - Qualified
     - Held stable while the synchronized request or acknowledge is high
   * - ``rst_n``, ``presetn``
     - Reset synchronizer
     - Caught asynchronously, asserted and released after two plain stages

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one
core period (0.941 ns) with its hold check removed, so that the synchronizer
sees the data within a cycle of the destination and no crossing is left
unbounded.

Clocking and power
------------------

Idle power must be at most 15% of the workload's, so every register sits
behind clock gates (``sr_clock_gate``, an ICG cell), and every register has
the same gating depth of two. The tree builder then balances all branches
alike, and no port register sits on an ungated branch.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Group gate
     - Enable
     - Registers
   * - ``clk_always``
     - Tied on
     - S0, line-buffer control, synchronizers, configuration, macros
   * - ``clk_pipe``
     - Any valid patch in S0 to S16
     - S1 to S16, tree and regressor data
   * - ``clk_table``
     - A node-record write in this cycle
     - Node records
   * - ``clk_apb``
     - Tied on
     - APB slave

Local gates are placed with their registers and enable each stage, band or
record by its own valid or write. The enable of every gate whose registers are
all reset includes the domain's reset, so synchronous resets act while the
stream is idle. The node records and the request payload have no reset, and
their gates open only for a write or a load, whose own terms are reset. The always-running groups' gates
are tied on. A register that is 1 after reset would be folded into the same
constant by synthesis, and in the RTL it could start at 0 and stop the clock
of the reset synchronizer behind it for good. An ICG whose enable is tied to 1
passes no rising edge in OpenSTA, so the flow marks those enables as unknown
before it reads the constraints.

In test mode the APB domain runs on ``clk`` through ``sr_clock_mux``, the
reset synchronizers are bypassed and ``scan_en`` enables every gate. All
registers use synchronous resets, because ASAP7 has no scan flop with an
asynchronous reset. The reset synchronizers, which test mode bypasses, stay
off the scan chains.

Floorplan
---------

The outline is tall, about 1.3:1, because the line-buffer macros are
166.6 um high and set the north-south side. Its area follows from a starting
utilization of 53% of the measured cell and macro area. With two trees
synthesis gives 6,156 um2 of standard cells and the four macros take
9,886 um2, so the core needs (6,156 + 9,886) / 0.53 = 30,268 um2, which at
1.3:1 is 152.6 x 198.2 um. That leaves 31.6 um of rows above and below the
line buffers for the input logic and the APB side.

::

            north: APB pins, APB slave and configuration bridge
   +----+-----+-----+---------------------+---------+-------------+
   |    |     |     | tree 0, levels 0-5  | leaf 0  |             |
 W | in | LB0 | LB1 |---------------------+---------+ coefficient | E
 e | &  | pins| pins|                     |         | sum,        | a
 s | LB0| west| east| tree 1, levels 0-5  | leaf 1  | regressor,  | s
 t | ctl|     |     |                     |         | output regs | t
   +----+-----+-----+---------------------+---------+-------------+
            south: clk, rst_n and scan pins; clock entry

A channel of 17.28 um along the west edge holds the input register, line
buffer 0's control and its pins. Line buffer 0 faces west and line buffer 1
east, back to back, so the current sample, its flags and line buffer 0's read
data cross the pair on M6 above the macros' M1 to M4 obstructions. Each tree
has a horizontal band with its leaf store at 62% of the core width, mirrored
so that its pins face the regressor along the east edge. Macros keep a
2.16 um halo. Pins sit on their edge in bit order. The floorplan script finds
every macro by its master and places it by rule, so the same script serves
two to four trees.

Power grid
----------

The budget is 3% of the typical 0.7 V supply, 21 mV on each rail. The macros
draw 2 x 3 mW + 2 x 5 mW = 16 mW with two trees, and the grid is sized for
up to 80 mW of standard-cell power, about 130 mA per rail or 4 uA/um2 over
the core. A leaf store draws 7.1 mA over 1,556 um2, close to that average, so
no macro needs a denser local grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Drop (mV)
   * - M1, M2 rails
     - cell rails
     - 0.27 (row height)
     - 0.2
   * - V2 to V4 stacks
     - 
     - 
     - 0.5
   * - M5 straps
     - 0.12
     - 5.4
     - 0.3
   * - M6 straps
     - 0.288
     - 5.4
     - 0.4
   * - M7 straps on reserved tracks
     - 0.544
     - 10.24
     - 1.5
   * - M8 and M9 mesh, with the supply pins on M9
     - 1.6
     - 20.48
     - 0.9

Each strap is fed from both ends by the layer above, so its drop is
J w r L^2 / 8, with J the current density, w the band that it serves, r its
sheet resistance over width and L the pitch of the layer above. The total is
about 3.8 mV (0.5%), which leaves room for the feed from the package and for
the SoC's share of the budget. M6 and M8 run the same way, so the M7 straps
are what joins the upper mesh to the lower grid (review finding R10). The
vias between M6 and M7 and between M7 and M8 use a cut pitch of 0.078 um, and
those between M8 and M9 0.114 um, because the default arrays break the
deck's spacing. These figures are estimates until sign-off's ir check runs
with the measured power.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) a register-to-register path has the
period less the setup uncertainty, the 5% late derate on the data path and an
allowance for clock skew:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 941
   * - Setup uncertainty
     - -28
   * - Flop setup and clock-to-output (DFFHQN and SDFH, SS)
     - about -90
   * - Skew allowance
     - -30
   * - Left for logic and wire before derate
     - 793
   * - Left after the 5% derate
     - about 755

The trial target is a placed worst slack of at least -47 ps (5% of the
period), with scan flops, clock gates and these margins in place.

The port budgets are the specification's: 425 ps into the video inputs and
375 ps out of the detail outputs, measured from the mean clock arrival at the
registers, and 2.5 ns each way on the APB port. Port registers must sit
within 5% of the period (47 ps) of the mean arrival.

Verification
------------

The specification and a bit-exact Python model come first. The model writes
the vectors that the testbench replays, and its own unit test runs in CI. The
self-checking testbench is written from the specification, apart from the
RTL, and has its own scoreboard. Its runs cover the sustained workload (rate,
latency and the power activity), an idle run for the idle power figure,
random geometry with valid gaps, the smallest and widest legal frames, zero
horizontal blanking and the minimum vertical blanking, saturation and
rounding extremes, malformed streams, table loading with every ``pslverr``
case, each reset alone in mid-traffic with an access in the first cycle after
it, and ``ENABLE`` changes between and during frames. Every run loads every
table entry that it can reach, so that random start states cannot change its
outputs. The design review table lists the run that covers each finding.
