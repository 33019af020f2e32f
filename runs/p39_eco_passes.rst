Probe p39: the ECO's timing passes on c83's detailed route
==========================================================

c81's ECO pass was refused on a stale router count (``runs/c82_fresh_reroute.rst``), so no ECO pass of
the flow as it stands had been seen on baaefe9's layout. p39 ran them on c83's detailed route while c83's
route stage ran its antenna rounds, to see ahead what the ECO stage will do and what it leaves.

Set-up: an own clone of ba15086 (build folder ``/var/cache/bsd-p39``) with copies of c83's stages up to
the detailed route; ``build/bsd/route/bsd.odb`` is the detailed route's database, so the route stage's
antenna rounds are left out (229 antenna nets stay), and ``route.rpt`` says 0 violations, as the detailed
route's does. ``flow/extract.tcl`` and ``flow/eco.tcl`` with ``ECO_PASS`` 1, 2 and 3 ran as the Makefile
runs them, at four threads on four pinned cores, 18:15 to 19:12.

Passes
------

Each pass's first reroute stopped with DRT-1231 on ``u_corr.sum_es[10]$_DFFE_PN0P_/RESET_B``, and the
pass started again in a fresh session with the pin's nets cleared, as 511e9aa makes it. Every reroute
then ended with 0 violations and sign-off's routing check passed on it (6 items). Sign-off's slack
(``signoff run --only slack``, worst setup at ss, worst hold, total setup, ns):

.. list-table::
   :header-rows: 1

   * - layout
     - cells changed, nets routed again
     - repair's own estimate of setup
     - sign-off
   * - detailed route
     -
     -
     - -0.3649, +0.0708, -12.6700 (c81's figures exactly)
   * - pass 1, kept
     - 31, 93
     - -0.033
     - -0.1777, +0.0708, -0.2219
   * - pass 2, kept
     - 12, 44
     - +0.102
     - -0.0325, +0.0708, -0.0469
   * - pass 3, kept
     - 4, 17
     - +0.020
     - -0.0104, +0.0708, -0.0190

Two endpoints miss after pass 3, ``u_detect.product_operand[15]`` and ``[13]``, both from
``u_peak.best_second[0]``. Two more passes were tried from pass 3's layout, each in a scratch copy of
``flow/eco.tcl`` that allowed ``ECO_PASS=4`` and is not kept:

- the same repair again: 4 cells changed, 16 nets, estimate +0.039 ns, sign-off -0.0485 ns (total
  -0.0796), so it was not kept;
- with buffering allowed (``-sequence "sizeup,swap,buffer"``): the repair stopped at its first move with
  RSZ-0074, as the notes in ``flow/eco.tcl`` say it did on runs r10 and r12, and changed nothing.

So sizing and pin swaps end about 10 ps short on this layout, and the repair's estimate of a changed
net (global-route parasitics) reads 30 to 50 ps more slack than sign-off's extraction of its routed wire.

The path left
-------------

The missing path crosses the die: ``second_position[0]`` leaves the peak tracker at x 4,409 um and
reaches detection control's gates at x 507 um through three ``buf_16`` repeaters (``wire2598``,
``wire2597``, ``wire2596``), which take 0.45, 0.75 and 0.83 ns. Their nets' guides hold 660, 1,129 and
1,149 um of met1, and the first net's 304 um more: the global router put the long horizontal runs on
met1, not met3. The slew stage already routes the nets of every setup path under 0.05 ns of slack that
carry more than 100 um of met1 or met2 again on met3 and met4 (``raise_guides`` in ``flow/wires.tcl``),
so on c83 these four nets will be moved up there, provided the slew stage's edit is kept (it needs fewer
pins over the slew limit and no worse slack).

Slew stage on pass 3's layout
-----------------------------

p39 went on to run ``flow/slew.tcl`` on pass 3's layout (19:34 to 20:21, four threads). Sign-off
before the edit: setup -0.0104 ns, hold +0.0708, 721 pins over the slew limit at ss, 64 at tt. The
edit sized 11 drivers, put a buf_4 beside the loads of 8, left 13, shortened four delay cells and
quickened three, routed 65 nets again and moved 103 long nets up (58,019 um of met1 and 31,227 um of
met2 to met3 and met4). The reroute ended with 0 violations (7,762, 2,247, 1,896, 216, 80, 70, 37,
37, 0) and the routing check passed. Sign-off on the edit: 532 pins over at ss, 2 at tt, but setup
-0.1224 ns (total -0.2427) and hold +0.0212 ns, so the edit was not kept and pass 3's layout went on.

The new worst path, ``u_tw0.phasor[1]`` to ``u_search.sum_plus[16]``, had +0.1268 ns before the
edit; its data arcs and capture clock are unchanged to the picosecond, and its launch clock arrives
0.254 ns later. The edit quickened ``clock_delay_274795`` (clkbuf_2 to buf_6, for clock_tap_6_channel1's
sinks at up to 3.528 ns), whose input is ``clock_trunk_4_2_net``; a changed cell's nets all lose their
wires, so the trunk net, which also feeds the five engine clock gates' buffers of ``gate_6_*`` and
``clock_tap_6_south``, was routed again, and its edge at ``clock_trunk_4_2/Y`` went from 0.159 to 0.300
ns and the next stage's delay from 0.274 to 0.470 ns. The insertion stage exists to route such a
trunk again within its pins' box (``flow/insertion.tcl``), but the slew stage judges its edit before
that, so the edit's slew repairs are lost with it. Whether the 103 raised nets helped the last ECO
path could not be read, since the trunk moved the launch clocks of other paths. A second run of the
stage on the same layout, with a scratch ``flow/slew.tcl`` that leaves trunk-fed delay cells out of the
schedule swaps (as ``flow/insertion.tcl`` does), started at 20:25 and was lost with the build machine before it ended, so its result is unknown.
The rule went into ``flow/slew.tcl`` at 3d8b27b; run c84 (``runs/c84_layout.rst``) is its first use.

Not done: the ECO's antenna round (``flow/eco_antenna.tcl``) was not run, so p39's layouts keep the
detailed route's 229 antenna nets; they are not c83's and go no further than this probe.
