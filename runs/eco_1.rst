Version 0x02 as a metal-only change, run 1
==========================================

Version 0x02 was made on release 1.2's final top (``build/corr_top/6_final.odb``,
DEF md5 90034eea) by ``make eco1``: the patched RTL synthesized in
``build/corr_top_eco1`` with release 1.2's script (5,463 cells, the tiles
left out), then ``eco/rewire.py`` and ``eco/route.py`` on a copy of that
database, and release 1.2's final and stream rules on the change's folder.
The figures below come from the working build at 97aeae2, whose change
layout (DEF md5 c32877cd) the clean build of the release is compared with
in the repository's overview.

Cells and nets
--------------

``eco/rewire.py`` printed::

   moved _3338_/A1: u_ahb.bank_active -> _0807_
   moved _3278_/A_N: u_ahb.frame_busy -> _0806_
   moved _3213_/B1: _0931_ -> spare_x2017_y163_tielo1_net
   moved spare_x2017_y163_nand0/A: spare_x2017_y163_tiehi0_net -> _0931_
   moved spare_x2017_y163_nand0/B: spare_x2017_y163_tiehi0_net -> _0937_
   moved spare_x2017_y163_nand0/Y: - -> eco1_id_select_n
   moved place4293/A: _2065_ -> eco1_hrdata9_data
   moved spare_x2017_y163_mux0/S: spare_x2017_y163_tielo1_net -> eco1_id_select_n
   moved spare_x2017_y163_mux0/A0: spare_x2017_y163_tielo1_net -> spare_x2017_y163_tiehi0_net
   moved spare_x2017_y163_mux0/A1: spare_x2017_y163_tielo1_net -> _2065_
   moved spare_x2017_y163_mux0/X: - -> eco1_hrdata9_data
   spares used: spare_x2017_y163_nand0 spare_x2017_y163_mux0 spare_x2017_y163_tielo1
     spare_x2017_y163_tiehi0 (group x2017_y163, 29.5 um from the read logic)
   nets touched: 11

``_0807_`` and ``_0806_`` are the D nets of ``u_ahb.bank_active`` and
``u_ahb.frame_busy``, ``_0931_`` is the NOR3 of ``haddr[4:2]`` (the ID
index), ``_0937_`` the register read qualifier, and ``_2065_`` the read data
of ``hrdata[9]`` ahead of its repair buffer. The eleven nets were routed
again with 1,116 um of wire (the sum of the stage's per-net figures), 54 um
of it on Metal4 and 78 um on Metal5 in the router's summary, the rest on
Metal1 to Metal3. The picture ``runs/corr_top_eco1_nets.png`` (``make
eco1-picture``) shows them over the AHB logic, with the four used spares in
red and the other spares in orange.

Bench on release 1.2's RTL
--------------------------

``make eco1-bench-on-1.2`` runs the patched bench's new case
(``+test=bank_commit +seed=19``) on release 1.2's RTL and passes only if it
fails there at the commit read. It did, with 29 failed checks, among them::

   ERROR  ID reads 52430138, expected version 0x02
   ERROR  swap at a frame's start, point 0: in the hclk cycle of the commit BANK reads 00000004,
     PENDING clear with ACTIVE 0 and BUSY 0, expected 0000000d
   ERROR  swap at a frame's end, frame_sync ignored 1 cycles before the last word: in the hclk
     cycle of the commit BANK reads 0000000d, PENDING clear with ACTIVE 1 and BUSY 1, expected 00000004

On the patched RTL the same case passes inside the run ``+test=r3,bank_commit
+seed=3`` of sign-off's bench (16 of 16 runs).

Routing
-------

Release 1.2's ECO had routed about 1,200 untouched nets again in each round,
because the detailed router reads some stored wires as diagonal
(DRT-1010). The change's routing session holds every other net as special
wires of the same shapes, with its cell pins unconnected, and routes the
eleven nets alone. These tries failed on the way:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - try
     - result
   * - other nets special, their pins connected
     - routed with one violation, then the router crashed as it wrote the
       access points (``dbITerm::setAccessPoint``)
   * - the same with ``-no_pin_access``
     - nets without a wire were not routed at all
   * - other nets' wires as obstructions
     - 174 violations between the obstructions and the pins of their own
       nets, through every iteration
   * - other nets' wires written again, one path a segment
     - 11,166 violations and open nets (DRT-0206)
   * - nets that misread as diagonal routed again in the session only
     - 36,984 violations after a full global route
   * - other nets special, pins left unconnected
     - routed; kept
   * - the same without the stored wires' patches
     - sign-off's routing check found a Metal2 gap of 0.17 um between
       ``_2065_`` and a patch of ``clknet_leaf_2_hclk``; the patches are now
       read from a DEF of the session and held too

The router keeps one violation through every iteration, which the session
makes up: end-of-line spacing at the end of a rectangle of ``net5446`` that
lies on another rectangle of the same net. The stage lists it apart::

   router violations: 0 on new wires, 0 on release 1.2's shapes alone,
     1 at joined ends of fixed rectangles, 0 between fixed shapes and unconnected pins
   new wires clear of the fixed shapes by each layer's spacing

No antenna violation was found, so no layer jump was added. The stage takes
about a minute on four threads, and a second run gave a byte-equal DEF.

Results
-------

``signoff run signoff/corr_top_eco1.toml -j 4 --record`` on the working
build gave SIGNOFF PASS with 31 checks (record not applicable, as it wrote
the record). Its frozen check passed 20 of 20 items, with ``base_layers``
and the wires and vias of Metal1 to TopMetal2 against release 1.2's final
database:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - version 0x02
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets routed again
     - 
     - 11 (the touched nets)
   * - setup, signoff (ns)
     - +0.255
     - +0.255 (0.254975)
   * - hold, signoff (ns)
     - +0.119
     - +0.119 (0.119227)
   * - flat setup / hold (ns)
     - +0.295 / +0.074
     - +0.294 / +0.074
   * - insertion, skew (ns, slow, flat)
     - 4.251, 0.464
     - 4.251, 0.464
   * - clk to the tile pins (ns)
     - 2.600
     - 2.600
   * - ``hclk`` port skew (ns, flat)
     - 0.279
     - 0.279
   * - clock-path slew (ns, slow)
     - 0.356
     - 0.356
   * - clock-pin slew (ps, signoff, typical)
     - 117.5
     - 117.5
   * - changed GDS layers
     - 
     - Metal1 to Metal5, Via1 to Via4 (9 layers, 690 shapes)

The flat figures come from ``make check-flat-timing``, ``check-clock-tree``
and ``check-clock-slew`` on the change's final files with release 1.2's
tile. The mask list is ``make check-masks``.

The release's clean build
-------------------------

A clean ``make signoff`` in a fresh clone rebuilt release 1.2 byte for
byte (top DEF md5 90034eea, tile db1ac015) and gave the change the same DEF
as the working build (c32877cd), with the stage's output as above. It gave
SIGNOFF PASS on corr_tile (28 checks), corr_top (31) and corr_top-eco1 (31,
record included), with setup +0.254975 ns and hold +0.119227 ns on both
tops, and ``signoff run --release`` passed on all three. ``make
checks-eco1`` and ``make check-masks`` passed there as in the working
build.

What was not checked
--------------------

The bench case ``bank_commit`` sees the exact cycle of a BUSY fall at a
frame's end only where that fall shares a status copy with a commit, which
the specification does not promise (test plan, BANK in the cycle of a
commit). The spare check counts ``tiehi0`` as unused, since it drives only
spare cells, while the hand-off table marks it as used. The change's own
timing view is fitted and compared by ``make model-compare``, whose result
is in the repository's overview.
