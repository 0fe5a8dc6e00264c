Trial placement with two trees
==============================

The full design (``NUM_TREES = 2``) was synthesized at SS, floorplanned,
given its power grid, scan-swapped, globally placed, cloned, detail placed
and repaired at SS and FF together (``make place report``, eight threads).
Clocks are ideal, since no clock tree exists yet.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 152.60 x 198.18 um (height over width 1.30)
   * - Die
     - 156.92 x 202.50 um
   * - Utilization
     - 53.0% at floorplan, 55.5% placed
   * - Line buffers
     - line buffer 0 at x = 19.44 um (R0, pins west), line buffer 1 at x = 39.77 um (MY, pins east)
   * - Leaf stores
     - x = 97.20 um, both MY with pins east, one per tree band
   * - West channel
     - 17.28 um

Timing
------

The worst setup path is a crossing, bounded by ``set_max_delay`` of one core
period, from the APB payload register to the bridge's response register
through the address decode and the node-record read multiplexer::

  Startpoint: u_apb_slave.request_address[2]$_DFF_P_ (clocked by pclk)
  Endpoint: u_config_bridge.response_rdata[18]$_DFF_P_ (clocked by clk)
                      941.0  941.0   max_delay
                      -30.6  910.4   library setup time
                            -900.9   data arrival time
                               9.5   slack (MET)

Worst setup slack at SS by stage, from the ``sNN`` prefix of each endpoint's
register (``other`` holds the configuration, APB and table registers):

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Setup (ps)
     - Hold at FF (ps)
   * - S0
     - 13
     - 372.0
     - 11.6
   * - S1
     - 90
     - 134.2
     - 28.3
   * - S2
     - 332
     - 453.9
     - 25.9
   * - S3
     - 396
     - 352.2
     - 22.2
   * - S4
     - 404
     - 248.6
     - 22.3
   * - S5
     - 420
     - 187.4
     - 22.2
   * - S6
     - 448
     - 12.0
     - 22.3
   * - S7
     - 224
     - 48.0
     - 22.4
   * - S8
     - 102
     - 322.4
     - 22.4
   * - S9
     - 90
     - 798.5
     - 22.4
   * - S10
     - 90
     - 717.4
     - 22.4
   * - S11
     - 397
     - 444.4
     - 22.4
   * - S12
     - 748
     - 144.5
     - 33.7
   * - S13
     - 156
     - 374.3
     - 35.5
   * - S14
     - 116
     - 461.8
     - 35.8
   * - S15
     - 44
     - 382.4
     - 25.8
   * - S16
     - 1
     - 401.8
     - 58.3
   * - other
     - 3,573
     - 9.5
     - 10.3

WNS is +9.5 ps and TNS 0 at SS, and hold WNS is +10.0 ps at FF, against the
trial target of at least -47 ps. The tight stages are S6 and S7, where the
level-3 and level-4 path bits drive the record prefetch multiplexers.

Cloning
-------

The cloning stage split 38 registers into 138 clones by their loads'
locations. Most are path bits of tree levels 2 to 4 (S4 to S6), the
regressor's sample copy ``s11_sample`` and the bridge's table-select
registers. The list is ``build/flow/reports/clones.txt``, with the slack of
each copy in ``place_clone_slack.txt``.

Not checked
-----------

There is no clock tree, so the 47 ps skew allowance is untested and the
always-running clock gates, whose enables synthesis tied high, are timed by
treating those enables as unknown in the flow. The scan chains are not
stitched. No global routing, so there is no overflow figure, and no IR
analysis. The fakeram Liberty views are typical only, so timing at the
macro pins is an estimate.
