Hand-off views, run 2
=====================

Release 1.4's ``make model-compare`` failed on the tile's bounded view. At
each corner the fit printed two misses, for example at slow::

   bound_views: prof_valid rise: +0.0219 ns better than flat in setup or hold
   bound_views: prof_valid fall: +0.0217 ns better than flat in setup or hold

and the comparison then read up to +25.0 ps over flat at
``u_tile3/prof_valid`` (hold, slow), 14.9 ps at typical and 14.2 ps at fast.
The layouts of release 1.4 are unchanged here (top DEF md5 42ee9755, tile
db1ac015). The runs below used the working build of that release, with the
checkout's files dated back so that make ran only the steps whose inputs
changed.

Cause
-----

The fit and the comparison read a pin's slack as OpenSTA's slack property
at its loads. That property is not the slack of the paths through the pin.
The required time that OpenSTA keeps at a pin is carried back from each
endpoint with the reconvergence credit of that endpoint's own worst path.
``prof_valid`` of tile 3 reaches ``u_collector.write_word[0]``, whose worst
hold path is its own Q to D loop, with 0.376 ns of credit. Flat, func, slow,
at the output's load ``_5510_/B1``::

   props 4.023811 4.206721 1.646547 1.541838         slack_max/min_rise/fall
   min fall 1.278820 u_collector.write_word[0]$_DFFE_PN0P_/D
   -0.3763    3.6273   clock reconvergence pessimism  (write_word[0], Q to D)

So the property read 1.5418 ns of hold where the worst path from the tile
reads 1.2788 ns. The error was not the same with the view and flat. With
the views before margins (``complete``), view less flat at ``prof_valid``,
func, slow:

.. list-table::
   :header-rows: 1

   * - instance, load
     - property, setup / hold
     - worst path, setup / hold
   * - ``u_tile0``, 0.193 pF
     - +37.8 / -34.4 ps
     - +39.1 / -36.0 ps
   * - ``u_tile3``, 0.214 pF
     - +36.6 / +7.6 ps
     - +36.6 / -35.9 ps

By path the four instances agree, and one shift of the clock-to-output
table bounds both checks. By property tile 3's hold stood 40 ps apart from
the others, which no delay line over the load could follow. A fit with
knots at each instance's load would have fitted the view to a figure that
no timing report gives.

Fix
---

``flow/common/view_timing.tcl`` reads each pin with ``find_timing_paths``,
one path for each check and data edge: through a tile pin (the Liberty pin
with views, the hierarchical pin flat), to a tile view's input check, from
a top input port and to a top output port. Both levels' fits and
comparisons use it. The fit itself is unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 as landed (property)
     - after the fix (path, d6c734b)
   * - tile fit misses
     - 2 at each corner
     - none
   * - tile view, largest excess over flat
     - +25.0 ps (``u_tile3/prof_valid`` hold, slow)
     - +3.0 ps (``u_tile3/prof_data[20]`` hold, typical)
   * - top view, fitted runs
     - +0.7 ps
     - +0.7 ps (``hrdata[19]`` hold, slow)
   * - top view, runs between the fitted loads
     - +4.0 ps
     - +4.0 ps (``hrdata[24]`` hold, 210 fF, slow)
   * - top view at 400 fF and 2.0 ns, reported only
     - +38 ps (``scan_out[3]``)
     - +38.0 ps (``scan_out[3]`` setup, fast)
   * - ``make model-compare``
     - failed at the tile
     - passed, 48 of 48 runs
   * - top sign-off on the tile's views
     - SIGNOFF PASS (31), setup +0.143, hold +0.149 ns
     - SIGNOFF PASS (31), setup +0.143, hold +0.149 ns

The path groups of the landed comparison already showed what the old view
gave the top's sign-off. The group ``tile_to_top`` read setup 1.919 ns with
the old bounded views and 1.904 ns flat (func, slow), which is 15 ps
optimistic, at ``u_tile0/prof_valid``. Its hold read 0.163 ns against
0.162 ns flat (fast). The worst paths of the top's sign-off are not on the
tiles' pins, so ``signoff run signoff/corr_top.toml --record`` on the new
views gave the same setup and hold as before, and ``runs/signoff.csv`` came
out unchanged. Its figures differ from the landed report only in power,
in the ninth digit, and in the simulation time.

``make model-compare-selftest`` still fails the written tile views
(``u_tile2/smp_data[4]`` setup, +0.593 ns) and all ten between-load runs of
the top's views without margins.

The path readings cost time. A flat session of the tile now takes about
4 to 5 minutes (0.1 s for each of its 2,480 path searches), and the tile's fit
took 11 minutes. ``make model-compare`` took 16 min 44 s with the top's
views fitted again. The tile's comparison alone took 44 s.

Fresh clone
-----------

A fresh clone of d6c734b then ran ``make signoff`` from an empty build
folder in 3 h 49 min. Every level and check passed (SIGNOFF PASS on
corr_tile with 28 checks, with the lock check not applicable in that
clone, and on corr_top with 31), with the DEFs, the final
databases and both levels' bounded views byte for byte those above. The
GDS files differ in their bytes, and no other file was compared.

Not run
-------

The comparison reads only paths across a tile's or the top's
boundary, and paths inside a tile are timed by the tile's own sign-off.
