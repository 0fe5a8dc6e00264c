Clock ratio sweep
=================

The core clock ``clk`` and the APB clock ``pclk`` are asynchronous, and the
requirements state no ratio between them. The ``ratio`` run of the testbench
holds ``pclk`` at 5 ns and sweeps ``clk`` over 0.941, 1.2, 1.5, 2.2, 2.5,
2.8, 4, 5, 7.5, 20 and 41.667 ns, changing the period while the bus is idle.
Each period is run at six phases of ``pclk`` against ``clk``. Where the two
periods share a step of 100 ps or more, the ``pclk`` edges are placed at six
evenly spread offsets inside that step. At 0.941 and 41.667 ns the offset
drifts on its own, and each phase moves ``pclk`` on by 1.37 ns.

At every phase the run applies 24 cases:

- core resets shorter than one ``clk`` cycle, shorter than one ``pclk``
  cycle, and of two to four cycles of the slower clock, each during a node
  write, a leaf write, a leaf read and a register read (12 cases);
- an APB reset alone during a transfer (2 cases);
- both resets together during a transfer (2 cases);
- a core reset shorter than one ``pclk`` cycle with the bus idle, then reads
  from G1 to G4 (8 cases).

Every other short core reset falls in the two ``pclk`` cycles before the
setup edge, so that the request rises at G1 or G2. After each core reset,
reads follow back to back from the first cycle in which the bus allows one
until a read is served after the first served edge. After an APB reset the
first read is set up at P0 to P5. Each read is checked against the shadow
copy of the tables and registers, and the reads after a reset alternate
between entries whose values differ, so that a response meant for another
transfer shows as wrong data. Each ``pready`` and ``pslverr`` is judged by
the edges of the interface specification, section Resets, at the running
periods. The first served edge was counted for release 1.0 as its
specification stated it for 941 ps, and for release 1.1 as the specification
now states it at any ratio, from R, 31 ``clk`` cycles after E5; the
constants stand together at the top of the testbench.
A read is also flagged when it is served sooner after it was taken than the
fastest of 48 reads from an idle bus at the same phase, because only an
acknowledge of another transfer can come that early. A failed case is
followed by both resets held for four cycles of each clock, and the entries
that the case touched are loaded again, so that the next case starts clean.

You run it with the other runs of the bench::

  signoff run signoff/aurichalcite_sr.toml --only bench

Every error line names the period, the phase, the reset and its width, and
the access. The run ends with a table of failed cases per period.

Results on release 1.0
----------------------

The run fails, as expected on this RTL. It took 12.7 s of wall time in
sign-off's Verilator build, and the twelve runs of the bench took 34.3 s of
simulation in all, against 20.5 s for the eleven before it. The other eleven
runs still pass.

The table gives failed cases out of those run, by period and kind of reset.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 10 10 12 12

   * - ``clk`` (ns)
     - Core, under one clk
     - Core, under one pclk
     - Core, several cycles
     - APB
     - Both
     - Core, bus idle
     - All
   * - 0.941
     - 0 of 24
     - 0 of 24
     - 0 of 24
     - 0 of 12
     - 0 of 12
     - 0 of 48
     - 0 of 144
   * - 1.2
     - 0 of 24
     - 0 of 24
     - 0 of 24
     - 0 of 12
     - 0 of 12
     - 0 of 48
     - 0 of 144
   * - 1.5
     - 3
     - 2
     - 0
     - 0
     - 0
     - 6
     - 11
   * - 2.2
     - 0
     - 2
     - 0
     - 0
     - 0
     - 2
     - 4
   * - 2.5
     - 3
     - 1
     - 0
     - 0
     - 0
     - 6
     - 10
   * - 2.8
     - 2
     - 0
     - 0
     - 0
     - 0
     - 1
     - 3
   * - 4
     - 0
     - 0
     - 0
     - 0
     - 0
     - 5
     - 5
   * - 5
     - 0
     - 6
     - 0
     - 0
     - 0
     - 12
     - 18
   * - 7.5
     - 11
     - 12
     - 0
     - 1
     - 0
     - 36
     - 60
   * - 20
     - 24
     - 24
     - 1
     - 1
     - 4
     - 48
     - 102
   * - 41.667
     - 24
     - 24
     - 2
     - 2
     - 7
     - 48
     - 107

Only 0.941 and 1.2 ns pass, with 320 of the 1,584 cases failed in all. The
633 error lines fall into six kinds.

.. list-table::
   :header-rows: 1
   :widths: 10 13 13 15 15 12 12 10

   * - ``clk`` (ns)
     - Served sooner than the core answers
     - Wrong read data
     - ``pslverr`` after wait states, core down
     - Refused after the first served edge
     - Served too soon after a core reset
     - Read after an APB reset out of its window
     - All
   * - 1.5
     - 12
     - 2
     - 0
     - 0
     - 0
     - 0
     - 14
   * - 2.2
     - 4
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4
   * - 2.5
     - 16
     - 12
     - 0
     - 0
     - 0
     - 0
     - 28
   * - 2.8
     - 6
     - 6
     - 0
     - 0
     - 0
     - 0
     - 12
   * - 4
     - 1
     - 1
     - 4
     - 0
     - 0
     - 0
     - 6
   * - 5
     - 25
     - 27
     - 18
     - 0
     - 0
     - 0
     - 70
   * - 7.5
     - 34
     - 1
     - 59
     - 0
     - 0
     - 1
     - 95
   * - 20
     - 2
     - 2
     - 101
     - 85
     - 2
     - 1
     - 193
   * - 41.667
     - 8
     - 2
     - 105
     - 87
     - 7
     - 2
     - 211

Some lines from the run::

  ERROR at 306892.759 ns: clk 2800 ps phase 2: core reset under one clk cycle
  (1.41 ns, 0.50 clk) at -9.39 ns from the setup edge of a register read:
  read of 43a4 gave 00000870, the interrupted read's data, expected 780a23ff
  ERROR at 306912.759 ns: clk 2800 ps phase 2: ... read of 43a4 gave
  00000000, expected 780a23ff
  ERROR at 141822.834 ns: clk 1500 ps phase 2: core reset under one clk cycle
  (0.77 ns, 0.51 clk) at 21.37 ns from the setup edge of a register read:
  read of 42a0 gave 00000000, expected 801e7b09
  ERROR at 453477.059 ns: clk 5000 ps phase 2: core reset with the bus idle:
  read back of 4c0c after a 0.14 ns reset: pslverr after 1 wait states with
  the core down at pclk edge 90690, expected none
  ERROR at 453512.059 ns: clk 5000 ps phase 2: core reset with the bus idle:
  read back of 101c after a 0.14 ns reset gave 80890def, expected 0007f140
  ERROR at 594703.101 ns: clk 7500 ps phase 4: core reset with the bus idle:
  read back of 4c0c after a 0.14 ns reset served 6 pclk edges after it was
  taken, fewer than the 7 of any read from an idle bus
  ERROR at 573052.684 ns: clk 7500 ps phase 3: APB reset during a leaf read:
  read of 0000 after an APB reset gave 81414007, expected 53520102, the
  interrupted read's data
  ERROR at 940397.059 ns: clk 41667 ps phase 0: core reset under one clk
  cycle (23.73 ns, 0.57 clk) at 110.90 ns from the setup edge of a leaf
  write: read of 0000 refused: taken at pclk edge 188072, first edge to be
  served 188069
  ERROR at 1064258.429 ns: clk 41667 ps phase 1: APB reset during a leaf
  read: read set up at P0 completed at pclk edge 212845, not 22 to 97 edges
  after P5 212833
  BENCH FAIL ratio: clk 1500 ps phase 0: core reset with the bus idle: read
  back of 10ec after a 0.14 ns reset served 2 pclk edges after it was taken,
  fewer than the 4 of any read from an idle bus

No RTL assertion fired in the run.

Cause
-----

Traces of the handshake registers of ``sr_apb_slave`` and
``sr_config_bridge`` around the failed cases show three ways in which the
core acknowledges a request that the APB side has already given up. The
APB side starts its next request as soon as its synchronized acknowledge is
low, and an acknowledge that is still on its way through the synchronizer
then completes that next transfer with the response of the old one.

Short core reset
~~~~~~~~~~~~~~~~

This is the failure at 1.5 to 5 ns. The case at 2.8 ns above runs as
follows. ``rst_n`` is low for 1.41 ns between G0 and G1, so F1 to F3 are
also E1 to E3.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Edge
     - APB side
     - Core
   * - G2 (pclk 61371)
     - The FRAME_LINES read is set up. ``core_alive`` is still 1, so the request rises, and ``core_alive`` falls at this edge.
     -
   * - F3 (clk 208309)
     -
     - The core takes the reset and ``core_ready`` falls.
   * - E4, E5 (clk 208310, 208311)
     -
     - The reset is released. The request is not yet through the core's synchronizer, so ``core_ready`` rises at E5 as ``request_synced`` rises.
   * - G3 (pclk 61372)
     - ``core_up`` is 0, so the read ends with ``pslverr`` and the request falls.
     -
   * - clk 208312 to 208314
     -
     - The core takes the withdrawn read, raises ``ack`` with 0x00000870, and drops it two cycles later when it sees the request low.
   * - Q4 (pclk 61373)
     - ``core_alive`` and the synchronized ``core_ready`` are 1 again. The first stage of the acknowledge synchronizer takes the pulse.
     -
   * - Q5 (pclk 61374)
     - The leaf read of 43a4 is set up. ``ack_synced`` was 0 before the edge, so the request rises, and ``ack_synced`` rises at the same edge.
     -
   * - pclk 61375
     - The leaf read completes with 0x00000870 and no ``pslverr``.
     - The core takes the 43a4 request at clk 208317, after the APB side has already completed it.

Each later read is then completed by the acknowledge of the one before it,
one transfer behind, until the recovery resets both sides. The leaf read at
Q5 lies in the one-edge window of the first served edge, so it may be served
or refused, but not served with another transfer's data. When the core has
already taken the next request as the stale acknowledge arrives, a node or
register read gets its own data, and only its speed shows the fault. A
withdrawn request that the core is still answering can also complete a new
request that rose meanwhile, which the core then never serves (7.5 ns, 6
edges instead of at least 7).

The core acknowledges withdrawn requests at 941 ps and 1.2 ns as well, 13
and 20 times in this run. Each of those acknowledges lasted one or two
``clk`` cycles and fell between two ``pclk`` edges, at least 2.48 ns
(941 ps) and 1.82 ns (1.2 ns) before the next one, so the APB side never
sampled it. From 1.5 ns on, some are sampled, and a sampled one completes
the next transfer whenever that transfer's request rose at the same edge or
earlier.

Core reset on a slow clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the failure at 4 ns and slower. The APB side's own copy of the core
reset is released at Q4, while the synchronized ``core_ready`` still holds
its value from before the reset, because the core takes the reset at F3
only, and at a slow clock F3 and the fall of ``core_ready`` come after the
pulse has ended. ``core_up`` is 1 again for one or more ``pclk`` cycles, and
a request rises while the core is in reset or about to enter it. That
request ends with ``pslverr`` after wait states (4 ns and slower), is served
before the first served edge (20 ns and slower), or stays open across the
core's reset, so that the core must first see it low and the first served
transfer comes many ``pclk`` edges after the specification's bound (20 and
41.667 ns). Every refusal after the first served edge follows such a
request in the same case. In the case at 41.667 ns above, a read set up at
Q5 waited 15 cycles until the core's reset pulled the synchronized
``core_ready`` low. The request was still high at the output of the core's
synchronizer at E5, so ``core_ready`` rose one ``clk`` cycle later, and the
first read served was set up nine ``pclk`` edges after the first served
edge. At 5 ns the core also takes such a request after its reset and
answers it after the APB side has refused it, which gives wrong read data
as above.

APB reset on a slow clock
~~~~~~~~~~~~~~~~~~~~~~~~~

This is the failure at 7.5 ns and slower. The core takes a leaf read in the
last ``pclk`` cycle before the APB side takes its reset and answers it after
the request has fallen, with an acknowledge one ``clk`` cycle long. At 7.5
and 20 ns that acknowledge completes the first read after P5 with the
dropped read's data. At 41.667 ns the core's request synchronizer still
holds the dropped request at P5, and the core takes that level with the
payload of the new read, which the APB side loaded while the core saw the
request high. The read completes 12 edges after P5, earlier than any read
from an idle bus. The data is right in simulation, but in hardware the core
would sample a payload that is changing.

Results on release 1.1
----------------------

On the RTL of release 1.1 (``runs/handshake_change.rst``) the run passes:
0 of 1,584 cases failed, at every period and phase, with 55,103 APB
transfers and no RTL assertion firing. It took 14.2 s of wall time, and the
twelve runs of the bench took 32.4 s of simulation in all. These figures are
from sign-off's bench check in ``make test`` at commit ``7caba2f``, whose RTL
is that of the release; the release's own run is in ``release_1_1.rst``.

.. code-block:: text

   [ratio 1693741.1 ns] failed cases per period: core under clk, core under pclk, core several cycles, APB, both, bus idle
   [ratio 1693741.1 ns] clk   941 ps: 0/24 0/24 0/24 0/12 0/12 0/48
   [ratio 1693741.1 ns] clk  1200 ps: 0/24 0/24 0/24 0/12 0/12 0/48
   [ratio 1693741.1 ns] clk  1500 ps: 0/24 0/24 0/24 0/12 0/12 0/48
   [ratio 1693741.1 ns] clk  2200 ps: 0/24 0/24 0/24 0/12 0/12 0/48
   [ratio 1693741.1 ns] clk  2500 ps: 0/24 0/24 0/24 0/12 0/12 0/48
   [ratio 1693741.1 ns] clk  2800 ps: 0/24 0/24 0/24 0/12 0/12 0/48
   [ratio 1693741.1 ns] clk  4000 ps: 0/24 0/24 0/24 0/12 0/12 0/48
   [ratio 1693741.1 ns] clk  5000 ps: 0/24 0/24 0/24 0/12 0/12 0/48
   [ratio 1693741.1 ns] clk  7500 ps: 0/24 0/24 0/24 0/12 0/12 0/48
   [ratio 1693741.1 ns] clk 20000 ps: 0/24 0/24 0/24 0/12 0/12 0/48
   [ratio 1693741.1 ns] clk 41667 ps: 0/24 0/24 0/24 0/12 0/12 0/48
   [ratio 1693741.1 ns] 0 failed cases in all

Sign-off's ``faults`` check (``--only faults`` at commit ``7caba2f``, with no
layout built, so that the three faults of the layout checks could not run)
caught each of the 11 planted faults of the bench in the run that its entry
names. ``r2_release_1_0_handshake`` (the release 1.0 handshake) and
``r2_short_core_reset_unseen`` fail ``ratio``. The first and
``r2_core_serves_old_request`` are caught at the first read after the
power-up reset, which the release 1.0 handshake serves before the ready
flag's hold-off ends and the second refuses after it, and not in the case
that they were written for.

Not checked
-----------

- The run sweeps ``clk`` only, with ``pclk`` at 5 ns, and does not cover test
  mode.
- RTL simulation passes every synchronizer in exactly two edges, so the
  windows of one edge that the specification grants to a late synchronizer
  are allowed by the checks but never taken.
- No video runs during the resets. The effect of a core reset on the video
  ports is covered by the ``reset_core`` run at 941 ps.
- The reset width is sampled sparsely at each period. ``reset_core`` remains
  the dense sweep at 941 ps. With the planted faults applied to the RTL and
  the sweep cut to 0.941 and 1.2 ns, the run fails on
  ``r2_short_core_reset_unseen`` and ``r2_transfer_kept_over_core_reset``
  but passes on ``r2_core_serves_old_request``, which ``reset_core`` fails.
- The fastest and slowest reads from an idle bus are measured, from 48 reads
  at each phase, and not derived. They bound the check of a response that
  comes too soon and the window of the first read after an APB reset. At a
  slow clock that window is widened by one such read after the APB side
  took the reset, because the core may still be answering the dropped
  request.
- The counts of failed cases hold for the seed that sign-off uses. They
  depend on where the resets fall against both clocks, so another seed or
  an RTL change moves them.
- On release 1.0, sign-off's gate-level runs, coverage and mutants were not
  run with this run added. On release 1.1 they were, in the runs that
  ``release_1_1.rst`` names.
