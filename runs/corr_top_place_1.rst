corr_top placement, run 1
=========================

The top was built from a clean build folder to detailed placement with
``make LEVEL=corr_top all`` (synthesis, scan replacement, floorplan, grid,
global and detailed placement, timing report and picture), which took 40 s on
4 threads. The tile views came first from the placed tile (56 lags) with
``make LEVEL=corr_top views``, one corner a session. The floorplan check and
an early sign-off run followed. Clocks are ideal, since no tree is built yet
at either level.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis (ties in, 4 tiles and 6 SRAMs among them)
     - 5,348, of them 2,099 flops and 18 clock gates
   * - cell area after synthesis / after scan replacement
     - 141,197 / 171,666 um2
   * - SRAM area
     - 471,699 um2
   * - core (die)
     - 2,596.32 x 1,708.56 um (2,656.80 x 1,769.04 um)
   * - channels between tiles / SRAM stack channel / band
     - 15.36 / 92.90 / 121.88 um
   * - utilization at the floorplan / at global placement
     - 52.2% / 53.5%
   * - cell area after placement (SRAMs not counted)
     - 188,250 um2
   * - setup WNS / TNS, slow corner
     - +0.589 ns / 0.000 ns
   * - hold WNS / TNS, fast corner
     - -0.233 ns / -39.991 ns (334 endpoints, all SRAM inputs)
   * - global route overflow (a trial route of the placed database)
     - 0 on every layer, 1.46 m of wire
   * - static IR drop, estimated at the typical corner
     - 0.39% on VDD, 0.30% on VSS

Utilization is counted as the plan does, with the top's cells and SRAMs over
the core area outside the tile outlines. From the logs::

   [INFO RSZ-0027] Inserted 133 sg13g2_buf_4 input buffers.
   [INFO RSZ-0028] Inserted 125 sg13g2_buf_4 output buffers.
   [INFO RSZ-0038] Inserted 1242 buffers in 209 nets.
   [INFO GPL-1013] Total timing-driven delta area: 10836.72 (+6.19%)
   check_floorplan: all checks passed
   SIGNOFF FAIL corr_top (not signed off): 3 passed; failed: constrained

Floorplan
---------

The die follows from 52% utilization at 1.5:1, as the header of the floorplan
script derives, and the tile row fits inside that core with channels of
15.36 um. The code banks sit under the middle of the tile row. The result
blocks sit under the junctions of tiles 0 and 1 and of tiles 2 and 3, each
moved 28 um outwards, so that the gaps to the code banks are exactly two
halos (80.00 and 80.16 um). That leaves 225 um at each end of the spine for
the ingress and the AHB side. The band between the SRAMs and the tiles came
out at 122 um, narrower than the plan's 150 um, because with 56 lags the
tiles are 83 um shorter than at 64 and the 52% core is correspondingly
lower. Channels of 25 um, the most the plan allows, would give a band of
141 um at 48.3% utilization. The trial global route found no overflow in the
band.

.. list-table::
   :header-rows: 1

   * - stack
     - upper (R0)
     - lower (MX)
     - x (um)
   * - result block A
     - ``u_result_mem0``
     - ``u_result_mem1``
     - 255.36 to 1,039.84
   * - code banks
     - ``u_code_bank0``
     - ``u_code_bank1``
     - 1,119.84 to 1,536.48
   * - result block B
     - ``u_result_mem2``
     - ``u_result_mem3``
     - 1,616.64 to 2,401.12

Sample pins are on the west edge with receiver 0 northmost, the stream above
the AHB slave on the east edge, and ``clk`` on the south edge in the gap east
of the code banks, with the six root clock gates fixed in the first row of
the band above it.

Worst setup paths
-----------------

The ten worst paths start at ``res_ready``, whose budget leaves 3.0 ns of the
cycle outside, and run through eight levels of the stream's output logic to
its sideband registers, 350 um west of the pin. Wires take only 0.13 ns of
them. The other path classes have more room.

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack (ns)
     - worst path
   * - ``res_ready`` to the stream registers
     - 0.589
     - ``res_ready`` to ``res_period[4]``
   * - SRAM read data to the capture flops
     - 1.257
     - ``u_result_mem1`` ``A_DOUT[0]`` to ``read_data[64]``
   * - profiles out of the tiles
     - 2.725
     - ``u_tile0/prof_valid`` to ``u_result_mem3.mem_enable``
   * - reset into the tiles (recovery inside)
     - 3.394
     - ``u_rst_sync.sync_q`` to ``u_tile2/rst_n``
   * - samples into the tiles
     - 4.219
     - ``smp_valid[3]`` to ``u_tile3/smp_valid``
   * - window into the tiles
     - 5.593
     - ``g_tile_win[3].win_tile[33]`` to ``u_tile3/win[33]``
   * - AHB (``hclk``)
     - 6.096
     - ``hsize[2]`` to ``hrdata[5]``

The hold misses are all at SRAM address, data and enable pins, whose hold
requirement at the fast corner exceeds the clock-to-output of the flops that
drive them straight. They are left to hold repair after the tree is built.

Views of the tile
-----------------

The views are written from the placed tile with ideal clocks. This OpenSTA
writes clock tree path arcs from the unbuffered clock network even then
(18.7 ns at the slow corner), and the top took them off every arc of the
tile, so a clock to ``prof_valid`` read -17.9 ns. The view stage now drops
those arcs when the clocks are ideal. Bits 0, 16, 32 and 48 of ``prof_data``
are constant in the tile, so their views have no arc, and the 16 collector
flops behind them are unconstrained endpoints. That is the one failure of the
early sign-off run. A case analysis of 0 on those tile pins in both modes'
constraints turned the run into SIGNOFF PARTIAL in a trial.

Not checked
-----------

The clock tree, scan stitching, hold repair, antenna cells at the tile
inputs, routing and every sign-off check beyond the early run are still to
come. The IR drop assumed 90 mW per tile and 50% input activity in the top,
with the TopMetal2 pins as sources. The tile views carry no clock insertion,
so the tree's balance against the tile's latency is not seen yet.
