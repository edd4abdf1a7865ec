corr_tile timing models, run 1
==============================

The tile's Liberty views are now written from the routed tile with the
extracted parasitics of their own corner, and we compared the top's timing on
these views with flat timing across both levels. The inputs were the routed
tile and top of the clean ``make signoff`` of 9e45345, with the corner SPEFs
that ``write_corner_spefs`` makes from the nominal extraction. They differ
from it only in ``*C_UNIT`` (1.12 pF at slow, 0.88 pF at fast). The final
files of both levels were copied into a build folder of their own and dated in
stage order, so that make took the stages as current and ran only the view
sessions, the copies and the timing sessions.

Commands, in that folder::

   make LEVEL=corr_tile views
   make handoff
   make model-compare
   make check-flat-timing CHECK_TOP_SPEF=build/spef/corr_top.%.spef \
     CHECK_TILE_SPEF=build/spef/corr_tile.%.spef

For the last one, ``build/spef`` held links to each level's corner SPEFs,
named with the full corner, because the flat timing script of 02e02ef puts
the corner's name in place of ``%`` in a SPEF path.

Views of each corner
--------------------

Each corner is written in its own OpenROAD session, which reads the kit's
Liberty of that corner, at the top also the tile's and the SRAMs' Liberty of
that corner, and then the SPEF of that corner. The view is timed from a copy
of the functional SDC without ``set_driving_cell``. The log of each session
names every file it read, for example at the top::

   liberty /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
   liberty build/corr_tile/views/corr_tile_fast_1p32V_m40C.lib
   liberty .../sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
   liberty .../sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
   parasitics build/corr_top/6_final.fast.spef

The session stops if a library of another corner is loaded. Given the tile's
slow view for the fast corner, it stopped with::

   Error: write_views.tcl, 29 library corr_tile_slow_1p08V_125C is not of corner fast_1p32V_m40C

The tile's views of the clean build had been written from the nominal SPEF at
every corner, and the top's own copy of the view script read the nominal SPEF
at every corner as well. The top's views now come from the common script, and
the view rules depend on the corner SPEFs. At typical, where the SPEF is the
same, the new views and both abstracts are identical to the old ones byte for
byte. At slow and fast the largest value of each kind of arc moved as follows.

.. list-table:: Largest arc of the view (ns), nominal SPEF before, corner SPEF after
   :header-rows: 1

   * - view
     - arc
     - before
     - after
   * - tile, slow
     - clock to output
     - 3.540
     - 3.559
   * - tile, slow
     - clock tree path, max
     - 1.702
     - 1.710
   * - tile, slow
     - setup
     - 1.282
     - 1.350
   * - tile, fast
     - clock to output
     - 1.526
     - 1.518
   * - tile, fast
     - clock tree path, min
     - 0.608
     - 0.596
   * - top, slow
     - clock to output
     - 6.190
     - 6.336
   * - top, slow
     - clock tree path, max
     - 4.128
     - 4.227
   * - top, fast
     - clock tree path, min
     - 0.782
     - 0.740

Views against flat
------------------

``make model-compare`` times the top in sta, once with the tiles as their
views (``flow/common/model_timing.tcl`` with ``COMPARE_VIEW=models``) and
once with the tile's netlist and SPEF read for each of the four instances
(``COMPARE_VIEW=flat``), in both modes at slow and fast. Both read the same
top netlist, top SPEF of the corner, SRAM Liberty and ``corr_top`` SDC, with
propagated clocks. ``flow/common/model_compare.py`` then sets the worst slack
of each path group side by side.

.. list-table:: Path groups
   :header-rows: 1

   * - group
     - paths
   * - top_clk
     - between the top's own clk registers and SRAMs
   * - top_to_tile
     - from a top register to a tile input, which with flat tiles is passed
       through to the register inside
   * - tile_to_top
     - from a tile (its clock pin, or with flat tiles through an output) to
       a top register
   * - tile_to_tile
     - from one tile's output to a tile input
   * - inputs, outputs
     - from every input port but the clocks, and to every output port
   * - top_hclk
     - between the top's hclk registers
   * - clk_to_hclk, hclk_to_clk
     - crossings under ``set_max_delay``, whose hold is false
   * - all
     - every path, with flat tiles including those inside the tiles

The difference is the views' slack less the flat slack, so a positive
figure means that the views are optimistic.

Functional mode, setup at slow_1p08V_125C and hold at fast_1p32V_m40C (ns)::

   ============== ============ ============ ========== ============ ============ ==========
   group          setup models setup flat   difference hold models  hold flat    difference
   ============== ============ ============ ========== ============ ============ ==========
   top_clk        +0.089       +0.089       +0.000     +0.083       +0.083       +0.000
   top_to_tile    +2.913       +2.636       +0.277     +0.339       +0.321       +0.018
   tile_to_top    +1.504       +1.472       +0.032     +0.066       +0.074       -0.008
   tile_to_tile   --           --           --         --           --           --
   inputs         +0.325       +0.374       -0.049     +0.138       +0.071       +0.067
   outputs        +2.499       +2.424       +0.075     +0.066       +0.066       +0.000
   top_hclk       +12.081      +12.081      +0.000     +0.114       +0.114       +0.000
   clk_to_hclk    +2.584       +2.584       +0.000     --           --           --
   hclk_to_clk    -0.061       -0.061       +0.000     --           --           --
   all            -0.061       -0.061       +0.000     +0.066       +0.042       +0.024
   ============== ============ ============ ========== ============ ============ ==========

Shift mode, same corners (ns)::

   ============== ============ ============ ========== ============ ============ ==========
   group          setup models setup flat   difference hold models  hold flat    difference
   ============== ============ ============ ========== ============ ============ ==========
   top_clk        +31.595      +31.595      +0.000     +0.083       +0.083       +0.000
   top_to_tile    +34.790      +34.313      +0.477     +0.339       +0.321       +0.018
   tile_to_top    +33.010      +32.978      +0.032     +0.066       +0.074       -0.008
   tile_to_tile   --           --           --         --           --           --
   inputs         +11.771      +11.771      +0.000     +0.120       +0.053       +0.067
   outputs        +19.114      +19.065      +0.049     +0.066       +0.066       +0.000
   top_hclk       +31.480      +31.480      +0.000     +0.114       +0.114       +0.000
   clk_to_hclk    +2.584       +2.584       +0.000     --           --           --
   hclk_to_clk    -0.061       -0.061       +0.000     --           --           --
   all            -0.061       -0.061       +0.000     +0.066       +0.042       +0.024
   ============== ============ ============ ========== ============ ============ ==========

Every group has the same sign in both analyses, and the only negative slack
is the known crossing from ``u_code_feeder.access_bank`` (on hclk) to
``code_resp[3]`` (on clk), which lies in the top alone and reads -0.061 ns in
both. The views are optimistic at the tile's inputs by up to 0.277 ns of
setup in the functional mode and 0.018 ns of hold, so the views alone do not
show the tile boundary to better than that. The flat timing of ``make
checks`` stays the judge of those paths.

Causes
------

``write_timing_model`` ignores ``set_timing_derate``. A tile view written at
slow from the SDC with its derates and one written without them were
identical, so the paths inside a tile carry no OCV at the top. The worst
top_to_tile path runs from ``u_rst_sync.sync_q`` into ``u_tile1/rst_n`` and
through seven buffers to a recovery check at
``g_group[5].g_lag[7].u_lag.shift_in_i[12]``. Its 2.77 ns of data inside the
tile (late, x1.05) and 1.40 ns of clock inside the tile (early, x0.95) make
up about 0.21 ns of the 0.277 ns. We did not trace the remaining 0.07 ns.

The setup and hold arcs of a view are scalars, taken with an ideal transition
at the pin, because the SDC copy has neither a driving cell nor an input
transition. In the shift mode the worst top_to_tile path enters
``u_tile1/ctl_copy`` with a 1.15 ns transition from ``place5109``
(sg13g2_buf_2), and the tile's hold buffer ``hold7240`` behind the pin then
takes 0.98 ns. A test view written with that transition set on the pin has a
setup arc of -0.171 ns in place of -0.536 ns, so the transition accounts for
0.365 ns of the 0.477 ns and the derates for most of the rest. The
functional mode drives the pin the same way, but there the reset path is the
worst of the group and every other path of it has over 2.6 ns of slack.

The port budgets count from the mean clock arrival at the registers. With
views the four tiles count as four registers at their clock pins, and flat
every tile flop counts. The mean clk arrival is 3.628 ns with views and
3.582 ns flat at slow, and 1.576 ns against 1.505 ns at fast, which moves the
inputs and outputs groups by about that much (0.067 ns of hold on
``rx1_data[9]``). hclk has the same mean in both.

The flat hold of all paths (+0.042 ns) is inside ``u_tile3``, from
``shift_in_q[11]`` to the scan input of ``in_data[0]``. A view contains no
such path, and the tile's own sign-off times them.

With the views of the nominal SPEF, the functional boundary groups were
further from flat in most cases (ns).

.. list-table::
   :header-rows: 1

   * - group
     - nominal views
     - corner views
     - flat
   * - top_to_tile setup, slow
     - +2.979
     - +2.913
     - +2.636
   * - tile_to_top setup, slow
     - +1.528
     - +1.504
     - +1.472
   * - outputs setup, slow
     - +2.558
     - +2.499
     - +2.424
   * - top_to_tile hold, fast
     - +0.335
     - +0.339
     - +0.321
   * - tile_to_top hold, fast
     - +0.084
     - +0.066
     - +0.074

A rebuild from a clean copy of 02e02ef with the changes of this run (``make
handoff``, 61 minutes) reproduced the tile's netlist, views and abstract
exactly, and gave a different routed top, as rebuilds of the top have
before. ``make model-compare`` on that build shows the same pattern
(functional mode, ns).

.. list-table::
   :header-rows: 1

   * - group
     - views
     - flat
     - difference
   * - top_to_tile setup, slow
     - +2.808
     - +2.483
     - +0.325
   * - top_to_tile hold, fast
     - +0.381
     - +0.349
     - +0.032
   * - tile_to_top setup, slow
     - +1.339
     - +1.306
     - +0.033
   * - inputs hold, fast
     - +0.090
     - +0.023
     - +0.067
   * - all setup, slow
     - +0.329
     - +0.329
     - +0.000
   * - all hold, fast
     - +0.077
     - +0.023
     - +0.054

There the worst top_to_tile setup path differs between the two analyses. It
is the reset into ``u_tile2/rst_n`` with views and a sample path into
``u_tile3/in_data[6]`` flat. In the shift mode the top_to_tile setup
difference is +0.545 ns.

Flat check with corner parasitics
---------------------------------

With the corner SPEFs of both levels, ``make check-flat-timing`` agrees with
the flat sessions above and fails at slow::

   FAIL flat_timing: func slow_1p08V_125C, parasitics of both levels, propagated clocks: setup WNS -0.061 TNS -0.082 ns, hold WNS 0.127 TNS 0.000 ns
   FAIL flat_timing: shift slow_1p08V_125C, parasitics of both levels, propagated clocks: setup WNS -0.061 TNS -0.082 ns, hold WNS 0.128 TNS 0.000 ns
   PASS flat_timing: func fast_1p32V_m40C, parasitics of both levels, propagated clocks: setup WNS 2.629 TNS 0.000 ns, hold WNS 0.042 TNS 0.000 ns
   PASS flat_timing: shift fast_1p32V_m40C, parasitics of both levels, propagated clocks: setup WNS 4.827 TNS 0.000 ns, hold WNS 0.042 TNS 0.000 ns

The clean run's own ``make checks`` read the nominal SPEFs at both corners,
which were the check's default inputs in 02e02ef, and passed with setup
+0.364 ns and hold +0.051 ns.

Hand-off
--------

``make handoff`` wrote the views of both levels and copied 11 files for each
into ``build/handoff/corr_tile`` and ``build/handoff/corr_top`` (GDS, abstract
LEF, Liberty and SPEF of the three corners, final netlist, SDC of both
modes), then listed them with kind, corner, mode and SHA-256 in
``build/handoff/MANIFEST``. The manifest step failed as it should on a copy
with one SPEF removed and on a copy with a stray ``corr_tile.sdc``::

   /bin/sh: 2: cannot open build/handoff_bad/corr_top/corr_top_fast_1p32V_m40C.spef: No such file
   handoff-manifest: build/handoff_bad/corr_tile/corr_tile.sdc is not a hand-off file

The table script failed on a log with a cut line and on one without a group.

Not compared
------------

The typical corner, setup at fast and hold at slow (the logs hold them, the
tables do not), the paths inside the tiles, clock gating and pulse width
checks, and slew, capacitance and fanout at the tile pins were not compared.
The top's own views were not compared with the flat top. Both analyses use
the flow's corner SPEFs, which scale the nominal extraction, and not
sign-off's own extraction. The SRAMs are their Liberty in both.

On the release build
--------------------

``make model-compare`` on the clean build of cf8f68b (the release layout)
gave the table below. The views are again optimistic into the tiles
(+0.299 ns of setup on ``top_to_tile``), and the worst hold of all paths
reads +0.134 ns on the views against +0.061 ns flat, inside a tile.

::

   func, setup at slow_1p08V_125C and hold at fast_1p32V_m40C (ns)
   
   ============== ============ ============ ========== ============ ============ ==========
   group          setup models setup flat   difference hold models  hold flat    difference
   ============== ============ ============ ========== ============ ============ ==========
   top_clk        +0.164       +0.164       +0.000     +0.147       +0.147       +0.000
   top_to_tile    +3.129       +2.830       +0.299     +0.231       +0.217       +0.014
   tile_to_top    +1.470       +1.430       +0.040     +0.151       +0.159       -0.008
   tile_to_tile   --           --           --         --           --           --
   inputs         +0.472       +0.362       +0.110     +0.134       +0.118       +0.016
   outputs        +2.145       +2.224       -0.079     +0.168       +0.156       +0.012
   top_hclk       +13.283      +13.283      +0.000     +0.165       +0.165       +0.000
   clk_to_hclk    +5.962       +5.962       +0.000     --           --           --
   hclk_to_clk    +5.227       +5.227       +0.000     --           --           --
   all            +0.164       +0.164       +0.000     +0.134       +0.061       +0.073
   ============== ============ ============ ========== ============ ============ ==========
   
   shift, setup at slow_1p08V_125C and hold at fast_1p32V_m40C (ns)
   
   ============== ============ ============ ========== ============ ============ ==========
   group          setup models setup flat   difference hold models  hold flat    difference
   ============== ============ ============ ========== ============ ============ ==========
   top_clk        +31.670      +31.670      +0.000     +0.147       +0.147       +0.000
   top_to_tile    +35.576      +35.207      +0.369     +0.231       +0.217       +0.014
   tile_to_top    +32.975      +32.936      +0.039     +0.151       +0.159       -0.008
   tile_to_tile   --           --           --         --           --           --
   inputs         +12.914      +12.914      +0.000     +0.134       +0.118       +0.016
   outputs        +19.034      +19.114      -0.080     +0.168       +0.156       +0.012
   top_hclk       +32.683      +32.683      +0.000     +0.165       +0.165       +0.000
   clk_to_hclk    +5.962       +5.962       +0.000     --           --           --
   hclk_to_clk    +5.227       +5.227       +0.000     --           --           --
   all            +5.227       +5.227       +0.000     +0.134       +0.061       +0.073
   ============== ============ ============ ========== ============ ============ ==========
   
