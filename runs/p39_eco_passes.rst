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
pins over the slew limit and no worse slack). p39 went on to run ``flow/slew.tcl`` on pass 3's layout
at 19:34 to see that; its result is not in this record.

Not done: the ECO's antenna round (``flow/eco_antenna.tcl``) was not run, so p39's layouts keep the
detailed route's 229 antenna nets; they are not c83's and go no further than this probe.
