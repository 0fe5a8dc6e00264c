Handshake across a reset
========================

This record is the reason for the RTL change of release 1.1, the second
change after the freeze at ``3bbf5a6``. It touches the APB side
(``sr_apb_slave``) and the configuration bridge (``sr_config_bridge``), and
reaches the layout as a functional ECO on the release 1.0 database
(``runs/release_1_1.rst``). The change against release 1.0 is kept as
``eco/handshake.patch``.

Cause
-----

The requirements put APB on its own clock, asynchronous to the core, and
state no ratio between the two clocks. Release 1.0 was tested at 941 ps and
1.2 ns only, and its specification forbade a slower core clock. The ``ratio``
run of the testbench sweeps ``clk`` from 941 ps to 41.667 ns with ``pclk`` at
5 ns (``runs/ratio_sweep.rst``). On the release 1.0 RTL it failed 320 of 1,584
cases, at every period from 1.5 ns on:

.. code-block:: text

   ERROR at 306892.759 ns: clk 2800 ps phase 2: core reset under one clk cycle
   (1.41 ns, 0.50 clk) at -9.39 ns from the setup edge of a register read:
   read of 43a4 gave 00000870, the interrupted read's data, expected 780a23ff
   ERROR at 573052.684 ns: clk 7500 ps phase 3: APB reset during a leaf read:
   read of 0000 after an APB reset gave 81414007, expected 53520102, the
   interrupted read's data

The APB side dropped an open request as soon as its own copy of the core
reset fell, while a core on a slower clock could still take the request and
acknowledge it after the APB side had given it up. That acknowledge
completed the next read with the dropped request's data, and at 41.667 ns the
core also read a payload that was changing.

Fix
---

Neither reset now ends the handshake on one side alone:

- The APB side holds a raised request until it sees the acknowledge, and
  raises a new one only when both the request and the acknowledge are low. It
  drops a request unanswered only while the core is in reset with its ready
  flag low, which also gives the request a known value at power-up.
- The core holds its acknowledge through its own reset until it sees the
  request low. A request still open when the core leaves reset, and not yet
  acknowledged, is answered with an error and no access (``flush``).
- The core holds its ready flag low for 31 cycles after a reset
  (``ready_delay``), so that the APB side sees the flag low at any core clock
  from 941 ps on. A request raised on the flag from before the reset then
  reaches a core that is not ready and is answered with an error.
- The APB side keeps the core down from its own copy of the core reset until
  it has seen the ready flag low (``core_reset_seen``), so that at a slow core
  clock no transfer is taken between Q5 and the core's own reset.

The first version of the change had only the first two points. The design
review of it (``doc/design_review.rst``, H1 to H7) found a case where a
request raised on the old ready flag was dropped unanswered during an APB
reset while the core took it, and three cases that broke the specification.
The last two points fix them.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Check
     - Release 1.0
     - Release 1.1
   * - ``ratio`` run, failed cases of 1,584
     - 320
     - 0
   * - The other 11 bench runs
     - pass
     - pass
   * - Review bench, two modules with stub tables, 6 modes x 8 periods x 8 seeds, late synchronizer resolution within 0.3 ns
     - fails at 2.5 to 41.667 ns
     - 0 failing runs
   * - Four-state power-up, each reset held four cycles of its own clock, ``clk`` 0.941 to 41.667 ns
     - not run
     - request and acknowledge known at every period
   * - Registers with changed next-state logic (ECO plan)
     - 
     - 41 registers and clock-gate enables changed, 6 registers added, 98
       gates added and 222 removed (``release_1_1.rst``)

After the change, transfers are refused for 31 core cycles longer after a
core reset (29 ns at 941 ps, 1.3 us at 41.667 ns). The interface
specification, section Resets, gives the new edges at any ratio, and the
integration notes no longer restrict the core clock.

Not checked
-----------

The review bench and its four-state run are scratch benches of the reviewer
and are not kept in the repository. The ``ratio`` run passes every
synchronizer in exactly two edges, so the one-edge late windows of the
specification are allowed but not exercised there. The one-edge windows were
exercised only by the review bench. Test mode is not swept by ``ratio``, and
the review bench ran it without cell delays.
