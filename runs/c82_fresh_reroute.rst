Probe p38 and run c82: a reroute stopped by DRT-1231, routed again in a fresh session
=====================================================================================

Every reroute on c81's layout (``runs/c81_layout.rst``) stopped once with DRT-1231 on
``u_corr.sum_es[10]$_DFFE_PN0P_/RESET_B`` (a pin without access point) at 80% of iteration 0, and
the flow's retry in the same session cleared that instance's five nets and called
``detailed_route`` again. Each retry's count then stood, for good, at or above the count at which
the first attempt had stopped:

.. list-table::
   :header-rows: 1

   * - reroute
     - first attempt stopped at
     - retry, by iteration
   * - route stage, antenna round 1 (440 diodes)
     - 4,868
     - 11,490, 6,607, 6,190, 5,666, 5,493, 5,464, 5,399, 5,342, 5,326 (stopped after eight)
   * - ECO, timing pass 1 (31 cells, 93 nets)
     - 143
     - 415, 206, 190, 151, 147, 143, then 143 to the last iteration
   * - slew stage, edit (120 long nets, 25 cells)
     - 5,827
     - 13,586, 8,118, 7,703, 6,035 ... 5,830, then 5,827 to the last iteration

Probe p38
---------

p38 (own clone of 463b966, build folder ``/var/cache/bsd-p38``, four threads on pinned cores)
repeated the route stage's round on c81's detailed route in two sessions. The first read the
detailed route, took the same antenna repair (229 nets before it; the same 11 clock diodes removed
and 6 clock wires written back) and wrote the repaired layout; its own first attempt stopped at the
same point with the same 4,868 violations, so the route stage's state is reproduced exactly at four
threads as at eight. The second session read the repaired layout with the failing instance's five
nets cleared (``_00683_``, ``u_corr.sum_es[10]``, ``net4528``, ``u_corr.sum_es[8]``, ``net4704``),
held the clock wires as the flow does and routed 24 iterations. It did not stop on the pin, and
read::

   iteration   0      1      2     3     4     5
   fresh       6,622  1,739  1,322 798   625   596
   same session 11,490 6,607 6,190 5,666 5,493 5,464   (c81's route stage)

Each same-session count is the fresh count plus 4,868. The router keeps its design from the stopped
attempt within one session (a second ``detailed_route`` updates that design from the database
instead of reading it), and the stopped attempt's violations stay in its count and its report. The
routing itself came out the same. So the ECO's pass 1 (143 less 143) and the slew edit (5,827 less
5,827) most likely routed clean and were refused only for the stale count, and the route stage's
round stood near 458 after eight iterations, under the 1,000 at which it is stopped.

The fix (511e9aa)
-----------------

A reroute that stops with DRT-1231 now starts its stage's script again in a fresh session, with the
failing pin added to ``BSD_ACCESS_PINS``; each reroute of that session first clears the pin's
instance's signal nets and the pin's own net (``restart_stage_for`` and ``clear_access_pin_nets``
in ``flow/wires.tcl``). The stage's work before the reroute is done again, so the stage takes the
time of one more pin access and of that work.

Run c82
-------

c82 is ``make handoff``, ``make handoff-views`` and ``make signoff RECORD=1`` at eight threads in a
clone of 511e9aa (``/var/cache/bsd-c82``), whose build folder holds copies of c81's stages up to the
detailed route; make found those equal in content and started at the route stage, at 09:02. The
route stage's first attempt stopped on the pin as before and the stage started again with it
named (``restart_stage_for: flow/route.tcl again``); the fresh session's reroute repeated p38's
counts (1,739, 1,322, 798, 625 after iterations 1 to 4).

That first try of c82's route stage ran 511e9aa's split reroute (eight iterations, then a second
call of 16 when under 1,000): 458 violations after eight, then 666, 655 and 608 at the end of the
second call, so the round was refused and the stage passed the detailed route's layout on (6,613 s).
The second call starts the router's iteration schedule again; p38's single call of 24 iterations on
the same layout read 458, 349, 179, 155, 136, 135, 135, 117, 114, 142, 108, 49, 2, 2 and 0 from the
eighth iteration on, with 16 antenna nets left of 229. c82 was stopped in its ECO at 11:10, and
9ee5bcb makes every reroute one call of 24 iterations.

c82 started again from the route stage at 12:26 with 9ee5bcb. Its round 1 repeated p38's counts to
0 violations, left 16 antenna nets, and sign-off's routing check passed on it (6 items), so it is
the stage's layout so far. Round 2 (16 nets) was at 368 violations after nine iterations when this
record was written.

Not run or not read
-------------------

The rest of the route stage, the ECO and every later stage, the hand-off views, sign-off and the own
checks of c82 had not run when this record was written. ``/var/cache/bsd-c82/run.sh`` takes the run
up in a clone of main: make keeps every finished stage whose inputs are equal in content.
