Aurichalcite-SR interface specification
=======================================

Aurichalcite-SR takes one 10-bit luma sample of a 4K frame in each cycle of
``clk`` and returns a 2x2 block of signed 11-bit detail for the 8K grid. For
every sample it forms the 3x3 patch around one 4K position, walks
``NUM_TREES`` regression trees of depth six over that patch, sums the
regressors that the reached leaves hold, and applies the sum to the patch.
The tables are loaded over APB4 between frames. This document gives what you
see at the ports and registers. It is the reference for the testbench and the
Python model, which is bit-exact with it.

Ports
-----

Every port is synchronous to the clock named in its row, except the resets.
Each data input is sampled at the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 941 ps
   * - ``rst_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously. In test mode it bypasses the reset synchronizers and is timed to ``clk``.
   * - ``vin_valid``
     - in
     - ``clk``
     - A sample is present
   * - ``vin_sof``
     - in
     - ``clk``
     - First sample of a frame, read only with ``vin_valid``
   * - ``vin_eol``
     - in
     - ``clk``
     - Last sample of a line, read only with ``vin_valid``
   * - ``vin_luma[9:0]``
     - in
     - ``clk``
     - Unsigned luma sample
   * - ``dout_valid``
     - out
     - ``clk``
     - A detail block is present
   * - ``dout_sof``
     - out
     - ``clk``
     - Block centred on 4K position (0, 0); low when ``dout_valid`` is low
   * - ``dout_eol``
     - out
     - ``clk``
     - Last block of a row; low when ``dout_valid`` is low
   * - ``dout_detail[43:0]``
     - out
     - ``clk``
     - Four signed 11-bit detail values, see `Output block`_
   * - ``pclk``
     - in
     - 
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low, asserted asynchronously. In test mode it bypasses the reset synchronizers and is timed to ``clk``.
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - ``pclk``
     - APB4 control
   * - ``paddr[15:0]``
     - in
     - ``pclk``
     - Byte address; bits [1:0] are ignored
   * - ``pwdata[31:0]``, ``pstrb[3:0]``
     - in
     - ``pclk``
     - Write data and byte strobes
   * - ``pprot[2:0]``
     - in
     - ``pclk``
     - Ignored; every protection type is accepted
   * - ``prdata[31:0]``
     - out
     - ``pclk``
     - Read data; zero for writes and for transfers with ``pslverr``
   * - ``pready``, ``pslverr``
     - out
     - ``pclk``
     - APB4 completion and error
   * - ``test_mode``
     - in
     - static
     - 1 for the whole of a scan test, which clocks the APB side from ``clk`` and bypasses the reset synchronizers. 0 in functional operation.
   * - ``scan_en``
     - in
     - ``clk``
     - In test mode, 1 to shift the chains and 0 for a capture edge. 0 in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk``
     - Scan chains, connected after synthesis; ``scan_out`` is 0 in the RTL

``test_mode`` and ``scan_en`` must be 0 whenever the block runs functionally.
The parameter ``NUM_TREES`` (2 to 4) sets the number of trees. It does not
change any port.

Video input
-----------

A frame is W x H samples in raster order. The first sample of the frame
carries ``vin_sof`` and the last sample of each line carries ``vin_eol``. The
width W is taken from the first line of each frame. The height H is the value
of ``FRAME_LINES`` in the cycle in which the ``vin_sof`` sample is in the
input register. Legal
widths are 8 to 6144 samples. ``vin_valid`` may be low in any cycle, and no
horizontal blanking is needed: the first sample of a line may follow the last
sample of the previous line in the next cycle.

After the last line of a frame the block generates a flush line of its own.
The next ``vin_sof`` must therefore follow the last sample of a frame after at
least W + 8 cycles in which ``vin_valid`` is low (the minimum vertical
blanking).

Samples are numbered by the rising edge of ``clk`` that takes them into the
input register. In the rest of this document, "edge n" is that edge, and a
sample taken at edge n is in the input register in cycle n.

Slots
~~~~~

The block issues one patch in each slot, and each patch yields one output
block. Let the patch centred on 4K position (x, r) be P(x, r). Its samples
s0 to s8 are the 3x3 neighbourhood in raster order:

.. list-table::
   :header-rows: 0

   * - s0 = (x-1, r-1)
     - s1 = (x, r-1)
     - s2 = (x+1, r-1)
   * - s3 = (x-1, r)
     - s4 = (x, r)
     - s5 = (x+1, r)
   * - s6 = (x-1, r+1)
     - s7 = (x, r+1)
     - s8 = (x+1, r+1)

A position outside the frame takes the sample of the nearest position inside
it, so the column is clamped to 0 to W-1 and the row to 0 to H-1 (edge
replication).

P(x, r) is complete when sample (x+1, r+1) is taken, so the edge that takes
that sample is the patch's slot. There are three kinds of slot:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Slot
     - Rule
   * - real
     - The edge that takes sample (x+1, y) for x = 0 to W-2 and y = 1 to H-1 issues P(x, y-1). The first sample of a line issues no patch, and line 0 issues none at all.
   * - trailing
     - The edge after the one that takes a line's ``vin_eol`` sample issues P(W-1, y-1) for that line y = 1 to H-1. This edge may also take the first sample of the next line.
   * - flush
     - If the ``vin_eol`` sample of line H-1 is taken at edge e, the block issues P(x, H-1) at edge e+2+x for x = 0 to W-2, and P(W-1, H-1) at edge e+1+W. No input is needed.

A frame of W x H samples therefore yields exactly W x H blocks. The trailing
and flush slots are issued whatever ``vin_valid`` does in those cycles.

Output block
~~~~~~~~~~~~

The block of P(x, r) is loaded into the output register at slot edge + 16, so
it is on the ``dout_*`` ports in the cycle after that edge. Counted from the
slot, the latency is 16 edges for every block. Counted from the last real
sample of the patch, which is how the blender's alignment delay counts, it is
not constant, and the bottom row of every frame takes far longer than the 17
cycles that the alignment delay allows:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Block
     - Last real sample
     - Latency from that sample (edges)
   * - Real, P(x, r) for x < W-1 and r < H-1
     - (x+1, r+1), taken at the slot
     - 16
   * - Trailing, P(W-1, r) for r < H-1
     - (W-1, r+1), the ``vin_eol`` sample of line r+1
     - 17
   * - Flush, P(x, H-1) for x < W-1
     - (x+1, H-1)
     - W + 16, plus one for each cycle with ``vin_valid`` low between that sample and the ``vin_eol`` sample of line H-1
   * - Flush, P(W-1, H-1)
     - (W-1, H-1), the ``vin_eol`` sample of line H-1
     - W + 17

At W = 3840 with ``vin_valid`` high through the last line, the bottom row
leaves 3,856 to 3,857 edges after its last samples. Every sample of line H-1
completes two patches, P(x, H-2) and P(x, H-1), and the output carries one
block per cycle, so the bottom row can only follow in the flush line.

``dout_sof`` is set with the block of P(0, 0) and ``dout_eol`` with the block
of P(W-1, r) for each row r. ``dout_detail`` holds four values, one for each
8K pixel of the 2x2 block that P(x, r) covers:

.. list-table::
   :header-rows: 1

   * - Bits
     - Output k
     - 8K pixel
   * - [10:0]
     - 0
     - (2x, 2r)
   * - [21:11]
     - 1
     - (2x+1, 2r)
   * - [32:22]
     - 2
     - (2x, 2r+1)
   * - [43:33]
     - 3
     - (2x+1, 2r+1)

A patch that is not processed (see `Processing and BUSY`_) gives a block with
``dout_detail`` equal to zero and the usual valid and flags, so that the
blender stays aligned while software loads the tables.

Tree walk
---------

Each tree t holds 63 node records, n = 0 to 62 in heap order. The root is node
0, and the children of node n are 2n+1 (left) and 2n+2 (right). A record holds
two feature codes and a signed 11-bit threshold:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of the record register
     - Meaning
   * - ``feature_a``
     - [3:0]
     - Code of the first sample
   * - ``feature_b``
     - [7:4]
     - Code of the second sample
   * - ``threshold``
     - [18:8]
     - Signed 11-bit threshold

Codes 0 to 8 select samples s0 to s8. Codes 9 to 15 select the constant 0, so
a node can compare one sample alone against its threshold. With v(c) the value
that code c selects, a node takes its right branch when

   v(feature_a) - v(feature_b) > threshold

as signed integers, and its left branch otherwise. The walk starts at the root
and makes six decisions. The six branch bits, right = 1, with the root's bit as
the most significant, form the leaf index (0 to 63). Each decision of a tree
uses the same patch, and the trees walk independently.

Regressor
---------

Each tree has a leaf store of 64 words of 256 bits, one word for each leaf.
A leaf word holds 36 signed 7-bit coefficients c[k][i] for output k = 0 to 3
and sample i = 0 to 8. Coefficient c[k][i] is at bits [7(9k+i)+6 : 7(9k+i)].
Bits [255:252] are stored but not used.

The coefficients of the leaves reached by all trees are summed first:

   C[k][i] = sum over t of c_t[k][i]

which is a signed value of at most 9 bits. The detail value for output k is

   S_k = sum over i of C[k][i] * s_i

   detail_k = sat11((S_k + 32) >> 6)

where the samples are unsigned, the sum is exact, ``>>`` is an arithmetic
shift right (so the rounding is half up), and sat11 clamps to the signed
11-bit range -1024 to 1023.

Registers
---------

Registers are 32 bits wide and live in the ``clk`` domain. Every access goes
through the APB slave, which runs on ``pclk``. Bits that a row does not name
read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 54

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - R
     - [31:16] 0x5352, [15:8] version 0x01, [3:0] ``NUM_TREES``
   * - 0x0004
     - ``CTRL``
     - RW
     - [0] ``ENABLE``, reset 0
   * - 0x0008
     - ``STATUS``
     - R, W1C
     - [0] ``BUSY`` (read only), [8] ``ERR_LENGTH``, [9] ``ERR_WIDTH``, [10] ``ERR_FRAME``; error bits reset 0
   * - 0x000C
     - ``FRAME_LINES``
     - RW
     - [12:0] lines per frame, 1 to 8191, reset 2160
   * - 0x1000 + 0x100 t + 4 n
     - node record
     - RW
     - Node n (0 to 62) of tree t, fields as in `Tree walk`_
   * - 0x4000 + 0x800 t + 0x20 l + 4 w
     - leaf word
     - RW
     - Bits [32w+31 : 32w] of the word of leaf l (0 to 63) of tree t, w = 0 to 7

Writes honour ``pstrb``, one strobe for each byte lane, and a write with every
strobe low changes nothing. A 32-bit write of a leaf word is carried out as a
read-modify-write of the 256-bit word. Node records and leaf stores are not
reset. ``STATUS`` error bits are cleared by writing 1. An error that is
detected in the same cycle as the write that clears it leaves the bit set.

The following accesses end with ``pslverr`` and have no effect:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Condition
   * - Any offset not in the table
     - Includes node 63 (offset 0xFC in a tree), trees t >= ``NUM_TREES`` and every gap
   * - Write of ``ID``
     - Always
   * - Write of ``FRAME_LINES``
     - When bits [12:0] would become 0
   * - Read or write of a node record or leaf word
     - While ``BUSY`` is set
   * - Any access
     - While the core is in reset or has not yet answered after one (see `Resets`_)

Processing and BUSY
~~~~~~~~~~~~~~~~~~~

A frame is processed when ``ENABLE`` is 1 in the cycle in which its
``vin_sof`` sample is in the input register. Every patch carries its own
``processed`` bit from its slot: it is set when its frame is processed and
``ENABLE`` has not been written to 0 since that ``vin_sof``. Writing
``ENABLE`` to 0 therefore ends a processed frame in progress, and every patch
whose slot comes after the write is not processed, even if ``ENABLE`` is
written to 1 again before the frame ends. Writing ``ENABLE`` to 1 during a
frame that is not processed has no effect until the next ``vin_sof``.

``BUSY`` is set in the cycle in which a processed ``vin_sof`` sample is in
the input register. It falls when the frame is over (its last flush slot has been issued, it was
abandoned, or ``ENABLE`` was written to 0) and the last processed patch has
left the output register, so it stays high without a gap across processed
frames at the minimum vertical blanking. It is low in the cycle after the last
processed block is on the ``dout`` ports, unless a processed ``vin_sof`` has
set it again. If no processed block is still to leave, ``BUSY`` is low in the
cycle after the one in which the sample that abandons the frame is in the
input register. After ``ENABLE`` is written to 0, ``BUSY`` is low within 18
``clk`` cycles of the write reaching the core. At the specified clocks (941 ps
and 5 ns), a table access that starts four ``pclk`` cycles after that write
has completed is therefore served. Only processed patches read the
leaf stores, so software can load the tables while an unprocessed stream
runs.

Malformed streams
~~~~~~~~~~~~~~~~~

A malformed stream sets a sticky error bit in ``STATUS``. An error is
detected in the cycle in which the sample that shows it is in the input
register, and ``STATUS`` shows it from the next cycle. A fault while a frame
is open also abandons that frame. The sample that shows the fault is dropped
and issues no slot, and a ``vin_sof`` sample that shows a fault starts no
frame and does not set ``BUSY``. Every
later sample is ignored until the next ``vin_sof``, which may come at any
later edge. Blocks already issued complete, and no trailing slot or flush line
follows. The trailing slot of a line that ended correctly is still issued
when the sample at the same edge shows a fault. Each bit whose condition holds
is set:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bit
     - Condition, with x the column that the sample would take
   * - ``ERR_LENGTH``
     - A ``vin_eol`` sample with x < 7 (a line shorter than 8 samples), or a sample with x = 6144 (a line longer than 6144 samples, which includes a missing ``vin_eol``)
   * - ``ERR_WIDTH``
     - In line 1 or later, a ``vin_eol`` sample with x different from W-1, or a sample with x = W
   * - ``ERR_FRAME``
     - A ``vin_sof`` sample while a frame is open, at any place other than the start; or any valid sample in the W + 8 cycles after the last ``vin_eol`` of a frame

A frame is open from its ``vin_sof`` sample to its last ``vin_eol`` sample. A
sample with ``vin_sof`` while a frame is open, whatever its ``vin_eol``, sets
``ERR_FRAME`` alone and does not start a frame. During the W + 8 cycles after the last line the flush
line completes whatever the input does, and a ``vin_sof`` in that window is
ignored, so the new frame is ignored up to the next ``vin_sof``. Outside a
frame and that window, samples without ``vin_sof`` are ignored and set no
error.

Resets
------

Each clock domain has its own reset. A reset pulse of any width is caught
asynchronously and held, then passed to the logic through two synchronizer
stages without a clear, so every register and clock gate of the domain sees
the reset assert and release at one clock edge. Let F1 to F4 be the first
rising edges of ``clk`` after ``rst_n`` falls and E1 to E5 those after it
rises, and G1 to G4 and Q1 to Q5 the same edges of ``pclk``. For ``presetn``,
let P1 to P5 be the first rising edges of ``pclk`` after it rises. In test
mode the reset synchronizers are bypassed, and the resets act as described in
`Test mode`_.

Core reset
~~~~~~~~~~

The core takes the reset at F3, or at F4 where the first synchronizer stage
resolves late. Up to that edge the block runs on, so samples up to F2 may be
taken and blocks leave as usual. From that edge on, video input is ignored
and ``dout_valid``, ``dout_sof`` and ``dout_eol`` are low. ``CTRL``,
``STATUS`` and ``FRAME_LINES`` take their reset values, the frame state is
cleared and the pipeline is emptied. The tables keep their contents. A pulse
shorter than one ``clk`` cycle resets the core for at least one cycle.

The first sample that can be taken is the one at E5. After reset the block
waits for a ``vin_sof``, so samples of a frame in progress are ignored.

The APB side catches a core reset of any width in the same way and acts on it
from G3, or G4 where its synchronizer resolves late. From then on it ends an
open transfer with ``pslverr``, and a new transfer ends with ``pslverr`` in
its first access cycle, with no wait state, except in the one case given below
for slow core clocks. A transfer whose setup phase ends
before that edge may be served or refused, possibly after wait states.

Neither reset breaks the handshake between the two sides, at any ratio of the
two clocks. A request that the APB side has raised stays high until the core
acknowledges it, and an acknowledge stays high until the core sees the request
low, through a reset of either side. A core that leaves reset with a request
still high, and has not acknowledged it, answers it with an error and no
access. The APB side raises a new request only once it sees both the request
and the acknowledge low, so every acknowledge ends the request that it was
given for. A transfer that a core reset interrupts may or may not have written
its own address, and no other address changes.

After a reset the core keeps its ready flag low for 31 cycles from E5, so
that the APB side sees the flag low at any core clock from the specified one
on (29 ns at 941 ps), and a request that the APB side raised on the flag from
before the reset reaches a core that is not ready and is answered with an
error. Let R be the first rising edge of ``clk``, 31 cycles after E5 or later,
at which the core sees the request low. With no request open, R is 31 cycles
after E5. With a request open, the core answers it from E5 on, and R follows
the synchronizer passes of that answer and of the request falling. The first
transfer that the core then serves is one whose setup phase ends at Q5 or at
the third rising edge of ``pclk`` after R, whichever is later, or at a later
edge. It moves one edge
later where a synchronizer resolves late, and one edge earlier where a
``pclk`` edge falls on R itself and the synchronizer takes the change at once.
Earlier transfers from G3 on end with ``pslverr``.

With a core clock period of more than four thirds of the ``pclk`` period
(6.67 ns), F3 can come after Q5, so the APB side's own copy of the reset can
end before the core has taken the reset. The APB side therefore keeps the core
down from G3 until it has seen the ready flag low, and the flag then rises
only after the hold-off above: no transfer is served between G3 and the
core's own reset, and transfers set up in that time end with ``pslverr``. If
the reset falls while the ready flag is still low after an earlier reset, the
flag can rise just before the core takes the new reset, and a transfer set up
then ends with ``pslverr`` after wait states.

APB reset
~~~~~~~~~

The APB side takes the reset at the second rising edge of ``pclk`` after
``presetn`` falls, or the third where the synchronizer resolves late. From
then until P5, ``pready``, ``pslverr`` and ``prdata`` are 0 and no request is
raised. A transfer may complete before that edge. The core keeps processing
video with its tables. A request that was high at the reset stays high until
the core acknowledges it, so the core serves it, and its own address may be
written, unless the core is in reset too. Only while both sides are in reset,
and the APB side sees the core's ready flag low, is such a request dropped
unanswered. The first edge at which the APB side takes a transfer is P5, and a
transfer already in its access phase then is taken at that edge. If the core
is still answering a request from before the reset, the transfer waits for
that to end.

Both resets must be asserted at power-up, with both clocks running, for at
least four cycles of each clock.

APB transfers
-------------

The block is an APB4 slave with wait states. A transfer starts when the APB
side samples ``psel`` high and passes its request to the core through a
four-phase handshake with two-flop synchronizers in each direction. The
address, data, strobes and direction are held in the ``pclk`` domain while the
request is high. ``pready`` and ``pslverr`` are high for exactly one cycle,
the last of the access phase. The next transfer may start in the following
cycle.

``pready`` stays low until the core answers. The core acknowledges a request
at the third ``clk`` edge after it is raised, or at the sixth for a leaf word,
which is read and merged first, and the APB side ends the transfer at the
fourth ``pclk`` edge after the acknowledge. A transfer whose setup phase
follows the end of the previous one at once also waits in its access phase
until the previous acknowledge has fallen. With Tc the ``clk`` period and Tp
the ``pclk`` period, a transfer that reaches the core, whether the core serves
it or refuses it, therefore takes at most

   6 + floor(3 Tc / Tp) + floor(k Tc / Tp)

``pclk`` cycles, setup phase included, where k is 3 for a register or node
record and 6 for a leaf word. Each synchronizer that resolves late adds one
cycle of the clock that receives it, and a transfer passes two synchronizers
in each direction. A transfer that the APB side refuses itself, because the
core is in reset or has not answered since one, ends in its first access
cycle. At the specified clocks (941 ps and 5 ns) the lengths are:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Transfer
     - After an idle cycle
     - Right after another
     - Longest, synchronizers late
   * - Register or node record
     - 5
     - 6
     - 8
   * - Leaf word
     - 5 or 6
     - 6 or 7
     - 9

A transfer that is taken at P5 after an APB reset, or set up after P5, can
also wait for the core to answer a request raised before the reset, and for
that handshake to end. It then ends at most

   7 + floor(k0 Tc / Tp) + floor(3 Tc / Tp) + floor(k Tc / Tp)

``pclk`` edges after P5, or within the bound above from its own setup phase
where that is later. Here k0 is the k of the earlier request. At the specified
clocks the figure after P5 is 9 edges, and 13 where synchronizers resolve late.
In test mode E1, here the first rising edge of ``clk`` after ``presetn``
rises, takes the place of P5, and the first term is 8.

The core serves one request at a time, so two accesses never overlap. Two
accesses to one leaf word, or to two words of one leaf, take effect in the
order of their transfers, and a leaf word read returns every write that ended
before it.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A table access and a processed ``vin_sof``
     - The core checks ``BUSY`` in the cycle in which it takes the request. An access taken before the ``vin_sof`` cycle completes, and the frame uses the new contents, because its first patch reaches the tables at least W + 4 cycles later. An access taken in that cycle or after it ends with ``pslverr``. Software cannot place a request to the cycle, so it should load the tables while ``ENABLE`` is 0 or ``BUSY`` is low.
   * - A write of ``CTRL`` near a ``vin_sof``
     - The frame takes ``ENABLE`` as it stands in the cycle in which the ``vin_sof`` sample is in the input register. Which value that is, for a write whose transfer is in progress in that cycle (from the ``pclk`` edge that samples its setup phase to the one that samples ``pready``), is free.
   * - ``ENABLE`` written 0 mid-frame
     - Later patches of the frame are not processed and give zero detail. ``BUSY`` falls as described above.
   * - ``ENABLE`` written 1 mid-frame
     - No effect until the next ``vin_sof``.
   * - A source that stops mid-frame
     - The frame stays open, whatever ``ENABLE`` does. The next ``vin_sof`` sets ``ERR_FRAME`` and that frame is ignored, so a new source is taken from its second ``vin_sof``. Writing ``ENABLE`` to 0 still unlocks the tables as above.
   * - A leaf store read by the pipeline and by the configuration
     - Never in one cycle: the pipeline reads only for processed patches, and a table access is refused while ``BUSY`` is set.
   * - Two accesses to one leaf word
     - In transfer order, each complete before the next starts.
   * - A core reset during a transfer
     - The transfer ends with ``pslverr``. Its own address may or may not have been written. A core that leaves reset with the request still open answers it with an error and no access.
   * - An APB reset during a transfer
     - The transfer is dropped. The core still serves the request unless it is in reset too, so its own address may or may not have been written, and no other address changes. A master that holds the access phase of a write over the reset has it taken again at P5, so the write can take effect twice, which matters for the write-one-to-clear bits of ``STATUS``.
   * - A ``STATUS`` clear and a new error in one cycle
     - The bit stays set.
   * - ``FRAME_LINES`` written during a frame
     - Used from the next ``vin_sof``. A frame takes ``FRAME_LINES`` as it stands in the cycle in which its ``vin_sof`` sample is in the input register. Which value that is, for a write whose transfer is in progress in that cycle (from the ``pclk`` edge that samples its setup phase to the one that samples ``pready``), is free.

Test mode
---------

A scan test runs every register of the block on ``clk`` with a period of
10 ns. With ``test_mode`` at 1 the clock multiplexer clocks the APB side from
``clk``, so ``pclk`` is not used, and the reset synchronizers pass ``rst_n``
and ``presetn`` straight to the logic. The eight scan chains run from
``scan_in[c]`` to ``scan_out[c]``. They are stitched after synthesis, and
their order is given in the flow's scan report.

A test runs as follows:

1. Set ``test_mode`` to 1 before the first shift edge and keep it at 1 until
   the last pattern has been unloaded. Hold ``rst_n`` and ``presetn`` at 1.
2. Shift with ``scan_en`` at 1. At every rising edge of ``clk`` each flop
   takes its scan input, and every clock gate is open through its test enable.
3. After the last shift edge, set ``scan_en`` to 0 and apply the capture
   values of the video and APB inputs. The next rising edge of ``clk`` is the
   capture edge. There each flop takes its functional next state and each
   clock gate follows its functional enable, so the flops behind a closed gate
   keep their state.
4. After the capture edge, set ``scan_en`` to 1 again. The next rising edge is
   the first edge of the unload, which can shift in the next pattern at the
   same time.
5. After the last unload, assert both resets, set ``test_mode`` to 0 while
   they are asserted, and release them as at power-up, because the test
   leaves every register, the reset synchronizers included, in an arbitrary
   state and no mode times the switch of the clock multiplexer. The
   chains overwrite the node records, and the leaf stores are clocked while
   the chains shift and can be written at any address, so load the tables
   again before a frame is processed.

Each timed input changes no earlier than a rising edge of ``clk`` and no later
than the scan budget of 4 ns (40% of the period) after it, and the block takes
the new value at the next rising edge. These times count from the mean arrival
of ``clk`` at the block's registers, as every port budget does (see the
Aurichalcite-SR integration notes, section Clocks and timing).

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 52

   * - Port
     - Shift
     - Capture edge
     - Timing
   * - ``test_mode``
     - 1
     - 1
     - Changes only before and after the test, and is not timed
   * - ``scan_en``
     - 1
     - 0
     - Falls within the scan budget after the last shift edge, and rises within the scan budget after the capture edge
   * - ``rst_n``, ``presetn``
     - 1
     - 0 or 1
     - May fall within the scan budget after the last shift edge, and must rise within the scan budget after the capture edge
   * - ``scan_in[7:0]``
     - Pattern
     - Any
     - Changes within the scan budget after each rising edge
   * - ``scan_out[7:0]``
     - Pattern
     -
     - Valid from the scan budget before each rising edge until that edge
   * - ``vin_*``, APB inputs
     - Any
     - Capture values
     - Timed to ``clk`` with their functional budgets

Either reset can be asserted for a capture edge. It reaches the logic of its
domain without the synchronizer stages, so the registers with a reset take it
at that edge, and a low ``presetn`` holds ``pready``, ``pslverr`` and
``prdata`` at 0 while it lasts.

With ``scan_en`` held at 0 the block works as in functional mode, except that
APB transfers are timed by ``clk``. A reset then acts at once, so after a core
reset the first sample is taken at E1, and the APB side takes a transfer at
the first rising edge of ``clk`` after ``presetn`` rises. After a core reset,
the ready hold-off of `Resets`_ counts from E1 in place of E5 and Q5. With no
request open, the first transfer served is one whose setup phase ends at
E1 + 34 or later.
