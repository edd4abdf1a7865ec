corr_tile placement, run 1
==========================

The tile was built from a clean build folder to detailed placement with
``make LEVEL=corr_tile all`` (synthesis, scan replacement, floorplan, grid,
global and detailed placement, timing report and picture), which took 1 min
37 s on 4 threads. The floorplan check, the CI flow, the check's self-test
and an early sign-off run followed. Clocks are ideal, since the tree is not
built yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis (ties and port buffers in)
     - 20,671, of them 3,957 flops and 9 clock gates
   * - ABC buffers removed
     - 0 (the delay script inserts none)
   * - cell area after synthesis / after scan replacement
     - 377,718 / 435,173 um2
   * - core (die)
     - 660.00 x 1,319.22 um (680.16 x 1,339.38 um)
   * - utilization at the floorplan / after placement
     - 50.0% / 52.6%
   * - cell area after placement
     - 456,820 um2
   * - setup WNS / TNS, slow corner
     - +1.673 ns / 0.000 ns
   * - hold WNS / TNS, fast corner
     - +0.091 ns / 0.000 ns
   * - global placement routing overflow
     - 0.0000 (0 tiles)
   * - detailed placement displacement
     - 2.9 um on average, 12.6 um at most
   * - slew, capacitance and fanout violators after repair
     - none

From the logs::

   [INFO RSZ-0027] Inserted 94 sg13g2_buf_4 input buffers.
   [INFO RSZ-0028] Inserted 61 sg13g2_buf_4 output buffers.
   [INFO RSZ-0038] Inserted 2839 buffers in 400 nets.
   [INFO GPL-1013] Total timing-driven delta area: 19397.75 (+4.17%)
   SIGNOFF PARTIAL corr_tile (not signed off): 4 passed; not applicable: placement

Worst setup paths
-----------------

All ten worst paths lie inside a lag group, and nearly all of their delay is
in cells (about 4.2 to 4.9 ns against under 0.1 ns of wire), so the layout
costs them little. The match counts (S4) start at the group's copy of the
sample word, and the accumulators (S5) at the group's load flag, which drives
the accumulator logic of all eight lags. Of the second path, 2.5 ns lies in a
string of seven buffers that repair built for that flag under the kit's
fanout limit of 8, so timing repair after the clock tree has an easy gain
there.

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
     - depth
   * - ``g_group[4].data_s3[3]``
     - ``g_group[4].g_lag[1].u_lag.count_i[3]``
     - 1.673
     - 9
   * - ``g_group[2].g_lag[0].u_lag.load``
     - ``g_group[2].g_lag[4].u_lag.acc_i[11]``
     - 1.694
     - 15
   * - ``g_group[2].g_lag[0].u_lag.load``
     - ``g_group[2].g_lag[4].u_lag.acc_i[12]``
     - 1.718
     - 15
   * - ``g_group[4].data_s3[3]``
     - ``g_group[4].g_lag[4].u_lag.count_i[4]``
     - 1.792
     - 7
   * - ``g_group[4].data_s3[3]``
     - ``g_group[4].g_lag[1].u_lag.count_i[4]``
     - 1.803
     - 8
   * - ``g_group[4].data_s3[3]``
     - ``g_group[4].g_lag[2].u_lag.count_i[3]``
     - 1.819
     - 9
   * - ``g_group[5].g_lag[0].u_lag.load``
     - ``g_group[5].g_lag[4].u_lag.acc_i[11]``
     - 1.828
     - 15
   * - ``g_group[4].data_s3[3]``
     - ``g_group[4].g_lag[6].u_lag.count_i[3]``
     - 1.838
     - 8
   * - ``g_group[5].g_lag[0].u_lag.load``
     - ``g_group[5].g_lag[4].u_lag.acc_i[12]``
     - 1.841
     - 15
   * - ``g_group[2].g_lag[0].u_lag.load``
     - ``g_group[2].g_lag[6].u_lag.acc_i[12]``
     - 1.874
     - 14

Names are those of the netlist, without the ``$_DFF_PN0_`` suffix. The load
flag of a group (``load_s4`` in the RTL) is named after the port of lag 0
that it drives, and a shadow register after the ``shift_in`` port of the lag
two places below, because ``rename -wire`` takes one of the names of the
flop's output net. The worst hold paths run from the ``win`` ports to their
input registers, with 91 ps to spare.

The picture
-----------

The picture (``corr_tile_place.png``) colours each lag group's flops (groups
0 to 7 in blue, orange, green, red, purple, brown, pink and cyan), the tile
edge registers in dark grey and other cells in light grey, with the Metal4
straps in blue, the Metal5 straps in yellow and the pins in red. The
placer did not stack the groups from south to north, as the plan describes,
but laid them out as a ring: group 0 at the south centre beside the profile
pins, groups 1 to 4 up the east side and across the north, and groups 5 to 7
down the west side, so that group 7 ends beside the south-west window pins.
The ring follows the shadow chain and keeps every group near its window
bits, and timing does not suffer from it. If the window bus power calls for
the bands of the plan, they need fences, which the global placer honours only
as exclusive regions, with channels for the repair buffers.

Not checked
-----------

The clock tree, routing, scan stitching, parasitic extraction and every
sign-off check beyond the early run are still to come. The early run used a
draft of the tile's design description, since the committed one is not there
yet. Power and IR drop were estimated with an assumed activity, not the
workload.
