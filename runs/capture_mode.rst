Capture mode on release 1.1
===========================

Sign-off now times a third mode, ``capture`` (``flow/constraints/capture.sdc``),
at SS, TT and FF. It holds ``test_mode`` at 1, so that ``clk`` at 10 ns clocks
both sides through ``sr_clock_mux``, and times ``scan_en``, ``rst_n`` and
``presetn`` as tester inputs: each changes between 0 and 4 ns (the scan budget
of 40% of the period) after the mean arrival of ``clk`` at the registers. Both
inputs of every scan flop, the clock-gate test enables, the ``scan_en`` tree
and the test-mode reset paths are therefore timed on the test clock.

Run ``capture_r11`` is ``signoff run --only timing,crossings`` on the release
1.1 database as rebuilt by ``make release-1-1`` from commit ``feccf45``, with
the configuration of commit ``659b037``, before any change to the layout. The
``func`` and ``shift`` figures are those of release 1.1's sign-off to the
picosecond. ``crossings`` passes (9 of 9), and so do ``parasitics``,
``electrical``, ``corners``, ``clocks``, ``constrained``, ``exceptions`` and
``sdc``. ``slack`` fails in ``capture`` on removal at every corner::

    FAIL  slack        60 of 63 items passed, 329 s
        fail removal/capture/SS: -0.033864 ns (at least 0), presetn to u_apb_reset_sync.caught$_DFF_PN0_/RESETN; 2 of 6 endpoints miss, by 0.06764 ns in all
        fail removal/capture/TT: -0.021184 ns (at least 0), presetn to u_apb_reset_sync.caught$_DFF_PN0_/RESETN; 2 of 6 endpoints miss, by 0.04228 ns in all
        fail removal/capture/FF: -0.012323 ns (at least 0), presetn to u_apb_reset_sync.caught$_DFF_PN0_/RESETN; 2 of 6 endpoints miss, by 0.02456 ns in all

Worst slack by class
--------------------

.. list-table::
   :header-rows: 1

   * - Class
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Worst path
   * - Setup
     - +3,085.1
     - +3,202.9
     - +3,267.5
     - ``presetn`` to ``prdata[31]``
   * - Recovery
     - +5,738.7
     - +5,794.1
     - +5,821.1
     - ``rst_n`` to ``u_apb_slave.u_core_reset_sync.held``
   * - Hold
     - +8.7
     - +7.1
     - +3.1
     - the functional worst hold paths (SS, TT: a tree-0 level register into a
       node record; FF: a table-tree register into leaf store 0)
   * - Removal, ``presetn``
     - -33.9
     - -21.2
     - -12.3
     - ``presetn`` to ``u_apb_reset_sync.caught`` and ``held``
   * - Removal, ``rst_n``
     - +19.2
     - +20.8
     - +21.7
     - ``rst_n`` to ``u_core_reset_sync.held``

Cause and fix
-------------

The two flops of the APB reset synchronizer are clocked through the clock
multiplexer and the APB tree, at 500.0 ps at SS, 43 ps after the mean arrival
of ``clk`` (457.3 ps) from which the tester's release of ``presetn`` is
counted. The release reaches their reset pins through one input buffer, at
506.4 ps, and their removal time is 32.3 ps. In test mode the synchronizer's
output is bypassed, but its flops still see the release. The fix, a short
chain of delay buffers on the branch of ``presetn`` that reaches only these
two reset pins, is part of the recovery ECO (``eco/recover_patch.tcl``), which
had not been run when this record was written.

The recovery's own timing sessions (``eco/recover_time.tcl``, one per mode and
corner, with the extraction and clock-gate arcs that sign-off uses) gave the
same worst setup and hold slack as this run in all nine mode and corner pairs.

Not checked
-----------

Only the timing groups and ``crossings`` were run. ``scan_en`` paths do not
appear among the worst paths of any class in the reports, and their own worst
slack was not extracted.
