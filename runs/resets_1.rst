Resets under a crossing or a memory, run 1
==========================================

Release 1.4 lays out version 0x02 afresh with the reset changes of the
design review's Release 1.4 table (R1 to R5). The working build started from
an empty build folder on this machine. The tile was rebuilt from the same
files as release 1.2 and came out byte for byte the same (DEF md5 db1ac015).

The bench before and after
--------------------------

The new case ``hreset_snapshot`` rides in the ``resets`` run. On the RTL of
956183d, which still cleared the crossings' held data, sign-off's bench
check failed it at 21 of 105 points, each a frame that ran no period::

   ERROR  single write, point 3, hresetn 23.5 ns after the last data phase: frame 7 ran no period, the stream carried no profile
   ERROR  burst, point 27, hresetn 108.5 ns after the last data phase: frame 3 ran no period, the stream carried no profile

With the change, every point passed. With the code response no longer
reset, ``reset_sweep`` (seed 13) saw six code accesses end OKAY 61.1 to
77.6 ns after ``rst_n`` fell, with their own data, where the old reset value
had given ERROR. The bench had held such an access to three ``hclk`` cycles,
which is the bound on READY's fall. It now allows five, as the interface
specification counts the answer's way out. A planted RTL fault that serves a
waiting access again after the reset still fails that check (31 accesses,
250 to 274 ns after ``rst_n``).

.. list-table::
   :header-rows: 1

   * - check (``signoff run --only``), working tree
     - RTL of 956183d
     - release 1.4
   * - bench
     - ``resets,hreset_snapshot``: 21 of 5,957 checks failed
     - 16 of 16 runs passed
   * - coverage
     - not run
     - lines 100%, branches 99.5%
   * - mutants
     - not run
     - 29 of 30 caught, control 20 of 20; own bench alone 93.3% and 90.0%;
       survivor ``ctl_active`` never reset, as before

The four-state simulation passed on the new RTL (0 of 3,236 samples unknown
from 62.6 ns after reset).

First layout
------------

Synthesis gave 5,924 cells. The first layout routed clean after three
antenna rounds (82, 14 and 6 gates), with setup -0.213 ns and hold
-0.133 ns on the routed database. The first ECO round mended those, and
every later round then met one pin it could not mend::

   u_collector.u_result_mem2.u_macro/A_DOUT[11]    0.06    0.12   -0.05 (VIOLATED)

``read_data[139]``, the capture flop of that pin, sat 50 um from it after
placement and 400 um north after the global route stage. That stage moves a
driver that lies across a macro from all its loads to them, and the flop's
loads are the read logic above the memory. Repair then buffered the pin's
net 170 um away, and 0.12 pF stayed on an output whose limit is 0.06 pF.
Five rounds each routed some 1,200 nets again and left it. The run was
stopped in round six, and the move now leaves any flop that an SRAM output
drives at its pins.

Second layout
-------------

With the capture flops held at their pins, the global route stage ended at
setup +0.340 ns and hold +0.039 ns (flow's view), against +0.116 and +0.035
ns in the first layout. The clock stood at 4.057 ns of insertion and
0.462 ns of skew (slow), and the top routed clean after three antenna
rounds (105, 9 and 3 gates). A fresh clone of 9334c50 routed the same
database byte for byte (``5_route.odb`` md5 adbe9cd2).

The first ECO round took setup from -0.080 ns on the routed database to
-0.412 ns, with 217 hold buffers on scan paths, and the second to +0.151 ns
with hold at +0.150 ns. The third then met one load over its limit::

   read_data[138]$_DFF_PN0_/Q              0.30    0.31   -0.01 (VIOLATED)
   driver_eco_8316: read_data\[138\]$_DFF_PN0_/Q drove 0.308 pF (limit 0.300)

The flop now sits at result memory 2's pins, and its loads lie north of the
stack. The round's driver buffer was put beside the flop and then taken to
the loads by the same move of drivers across a macro, so the long wire only
moved to the buffer's input. The first layout's SRAM pin had met this too.
The round now holds its driver buffers while that move runs. The rounds were
started again from the routed database, and this time the third round's
buffer stayed at the flop: the fourth round found its input clean and kept
the database, as did the rounds after it.

.. list-table::
   :header-rows: 1

   * - round
     - input: electrical, setup, hold (ns)
     - after the round: setup, hold (ns)
   * - 5_3
     - 3, -0.080, -0.134
     - -0.412, +0.132
   * - 5_4
     - 0, -0.412, +0.132
     - +0.151, +0.150
   * - 5_5
     - 1, +0.151, +0.150
     - +0.151, +0.150
   * - 5_6 to 5_9
     - 0, +0.151, +0.150
     - kept

The final files (``6_final.def`` md5 42ee9755) time at setup +0.151 ns and
hold +0.150 ns in the flow's report, and the scan test passes on all ten
chains.

Sign-off and checks
-------------------

On that layout ``signoff run signoff/corr_top.toml --record`` gave SIGNOFF
PASS with 31 checks (setup +0.143 ns, hold +0.149 ns, 5,914 cells after
synthesis, 1,478,540 um of wire), and the tile's run gave SIGNOFF PASS with
29. ``make checks`` passed, and ``signoff run --release`` gave SIGNOFF PASS on
the top (32 checks, record included) and the tile (29):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.4
   * - flat setup / hold (slow / fast)
     - +0.295 / +0.074 ns
     - +0.201 / +0.109 ns
   * - insertion, skew (slow)
     - 4.251, 0.464 ns
     - 3.924, 0.327 ns
   * - clk to the tile pins
     - 2.600 ns
     - 2.380 ns
   * - hclk port register skew
     - 0.279 ns
     - 0.236 ns
   * - clock-path slew (slow), clock pin (typical)
     - 0.356 ns, 117 ps
     - 0.346 ns, 77 ps
   * - top spare groups, farthest register
     - 24, 131.1 um
     - 21, 128.2 um
   * - idle / two receivers / full load
     - 2.2% / 56.6%
     - 2.0% / 56.7% / 192.0 mW

``make model-compare`` failed on the tile's bounded view. Fitting printed
two misses at each corner::

   bound_views: prof_valid rise: +0.0219 ns better than flat in setup or hold
   bound_views: prof_valid fall: +0.0217 ns better than flat in setup or hold

and the comparison read up to +0.0250 ns over flat at ``u_tile3/prof_valid``
(hold, slow). One delay line over the load must bound that output for both
checks at the loads of all four instances, and in this top it can't. Flat
timing across both levels, which does not use the view, passed.
