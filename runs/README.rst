Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at SS (0.63 V, 100 C) for setup and at FF for hold,
with 5% derates, 28 ps setup and 8 ps hold uncertainty, and ideal clocks
until the clock tree is built. From ``first_full`` on, the figures are
sign-off's, with extracted parasitics, and DRC counts the deck's markers
beyond those that stock blocks also have. Area is standard cells without
taps, plus macros.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 9 8 10 9 8 18

   * - Run
     - Stage reached
     - Trees
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `trial_n3 <trial_sizing.rst>`_
     - placement
     - 3
     - +0.7
     - 0
     - +10.0
     - not run
     - not run
     - 9,069 + 11,442
   * - `trial_n2 <trial_placement.rst>`_
     - placement
     - 2
     - +9.5
     - 0
     - +10.0
     - not run
     - not run
     - 6,762 + 9,886
   * - `trial_route <trial_route.rst>`_
     - global route
     - 2
     - +0.4
     - 0
     - +3.4
     - 0
     - not run
     - 58,621 instances
   * - `first_full <first_full.rst>`_
     - GDS, sign-off
     - 2
     - -4.6
     - -9.9
     - -16.0
     - 0
     - 17,802
     - 7,628 + 9,886
   * - `routed_repair <routed_repair.rst>`_
     - GDS, sign-off
     - 2
     - +6.8
     - 0
     - +2.9 (shift -34.3)
     - 0
     - 0
     - 7,657 + 9,886
   * - `final <crossing_repair.rst>`_
     - GDS, sign-off
     - 2
     - +4.9
     - 0
     - +3.2 (shift +3.2)
     - 0
     - 0
     - 7,709 + 9,886
   * - `tree_trial_1 <tree_rebuild.rst>`_
     - clock tree
     - 2
     - -17.8
     - -20.8
     - -4.3
     - not run
     - not run
     - 54,668 instances
   * - `tree_trial_2 <tree_rebuild.rst>`_
     - clock tree
     - 2
     - -17.7
     - -17.7
     - -0.8
     - not run
     - not run
     - not kept
   * - `tree_trial_3 <tree_rebuild.rst>`_
     - clock tree
     - 2
     - -17.5
     - -20.9
     - -3.4
     - not run
     - not run
     - not kept
   * - `release <first_release.rst>`_
     - GDS, sign-off, release
     - 2
     - +10.3
     - 0
     - +1.5 (shift +3.3)
     - 0
     - 0
     - 7,443 + 9,886
   * - `release_rebuild <first_release.rst>`_
     - GDS, sign-off
     - 2
     - +10.3
     - 0
     - +1.5 (shift +3.3)
     - 0
     - 0
     - 7,443 + 9,886
   * - `window_1 <clock_items.rst>`_
     - clock tree
     - 2
     - 
     - 
     - 
     - not run
     - not run
     - stopped
   * - `window_2 <clock_items.rst>`_
     - clock tree
     - 2
     - -19.2
     - -26.7
     - -6.3
     - not run
     - not run
     - clock slew report failed
   * - `window_3 <clock_items.rst>`_
     - clock tree
     - 2
     - 
     - 
     - 
     - not run
     - not run
     - stopped
   * - `closure <release_1_0.rst>`_
     - GDS, sign-off, release
     - 2
     - +7.7
     - 0
     - +3.1 (shift +3.1)
     - 0
     - 0
     - 7,433 + 9,886
   * - `eco_1 <release_1_1.rst>`_
     - ECO, GDS
     - 2
     - -557.4
     - -2,375
     - -1.5
     - not reported
     - not run
     - 50,249 cells
   * - `eco_2 <release_1_1.rst>`_
     - ECO, GDS, sign-off slack
     - 2
     - +8.4
     - 0
     - -3.9
     - not reported
     - not run
     - 50,249 cells
   * - `eco_3 <release_1_1.rst>`_
     - ECO, GDS, sign-off (stopped)
     - 2
     - +8.2
     - 0
     - +3.1
     - not reported
     - not run
     - 50,261 cells
   * - `eco_4 <release_1_1.rst>`_
     - ECO (stopped)
     - 2
     - 
     - 
     - 
     - not reported
     - not run
     - stopped
   * - `release_1_1 <release_1_1.rst>`_
     - ECO, GDS, sign-off, release
     - 2
     - +6.1
     - 0
     - +3.1 (shift +3.1)
     - not reported
     - 0
     - 7,426 + 9,886
   * - `release_1_1_clean <release_1_1.rst>`_
     - release 1.0, ECO, GDS, sign-off, release, from an empty folder
     - 2
     - +6.1
     - 0
     - +3.1 (shift +3.1)
     - not reported
     - 0
     - 7,426 + 9,886
   * - `capture_r11 <capture_mode.rst>`_
     - sign-off timing of release 1.1 with mode ``capture``
     - 2
     - +6.1 (capture +3,085.1)
     - 0
     - +3.1 (capture removal -33.9)
     - 
     - 
     - 7,426 + 9,886
   * - `recover_1 <recovery_eco.rst>`_
     - recovery ECO on release 1.1 to GDS
     - 2
     - +8.4
     - 0
     - +3.0 (capture +3.0)
     - 
     - 0
     - 7,403 + 9,886
   * - `full_flow_capture <full_flow_capture.rst>`_
     - full flow to GDS with the capture-mode repair, sign-off
     - 2
     - +9.5
     - 0
     - +5.0
     - 0
     - 0
     - 
   * - `mutants_first <mutants_first.rst>`_
     - RTL mutants
     - 3
     - 
     - 
     - 
     - 
     - 
     - failed, then 28 of 30 and 18 of 20

The hold figure is the worst FF-corner hold slack after repair (with a 10 ps
margin up to ``final``, 0 ps before routing and 5 ps after it from the tree
trials on). The tree trials were judged at the tree stage on placement
parasitics and were not routed. Both trial runs were made with the flow and RTL of commit
``5294f8c``, the three-tree run with ``NUM_TREES = 3`` passed to synthesis. The
ECO runs give the flow's finish-stage figures on extracted parasitics, except
that the release row is sign-off's; their incremental global route reports no
overflow figure.
