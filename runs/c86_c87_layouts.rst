Runs c86 and c87: the long-nets stage's refusal, and short nets routed in their pins' box
=========================================================================================

Both runs go on from run c85's build folder (``runs/s16_clean_checkout.rst``): c85 was ``make signoff
RECORD=1 THREADS=8`` of 59acf0a from an empty build folder, and had finished every stage up to the
slew stage when it was stopped in the long-nets stage. Its folder was copied for each run, and make
decides from the inputs' content which stages to run again.

- c86: a clone of f01f0fc (flow files equal to 59acf0a's), ``make signoff RECORD=1 THREADS=8`` pinned
  to cores 0 to 7, started at 14:05 with c85's stages up to the slew stage; make began at the
  long-nets stage. It builds s16's layout again on the build machine.
- c87: a clone of 22610e6 (short nets of an edit routed within their pins' box, ``flow/short_nets.tcl``),
  ``make signoff RECORD=1 THREADS=8`` pinned to cores 7 to 14, started at 14:14 with c85's stages up
  to the ECO; make began at the slew stage. c52ae0d (the long-nets stage's widened retry) was pulled
  into the clone at 14:20, before make reached the long-nets stage.

Why the long-nets stage kept nothing (c85, c86)
-----------------------------------------------

c85's round 1 and c86's round 1 on the same input made the same edit (38 receivers, 68 stronger
drivers, 18 repeaters, 476 diodes off; 124 new or changed cells; 258 nets routed again, 220 of them
in their old wires' gcells). The detailed route ended with two met1 shorts, both near (3981, 585 to
605) um in a crowd of small gates: ``_44041_`` against ``VDD`` where it crossed a row's rail, and
``_43827_`` against ``_44679_``. Both retries of ``reroute_holding_clocks``, which route the named
nets again in the same guides, ended with the same two (c85: 2, then 2; the second retry stood at 14
after five rounds when c85 was stopped). An edit with violations is not kept, and a round whose edit
was not kept ends the stage, so the slew stage's layout went on. That is how s16's finished layout
kept the ECO's 726 slew pins at ss and its antenna nets. c52ae0d routes the named nets again with
their guide boxes a gcell wider on met1 to met3 (``reroute_widening``).

Slew stage with short nets in their box (c87)
---------------------------------------------

Sign-off's figures (worst setup at ss, worst hold, total setup in ns; slew pins over at ss, tt, ff;
register clock pins over at tt)::

   ECO's layout (c85)            -0.0175  +0.0735  -0.0331  727  45  0  0
   c84's edit (refused)          +0.1323  +0.0732   0.0000  498   2  2  0
   c87's edit (kept)             +0.1325  +0.0732   0.0000  411   0  0  0

The edit is c84's (12 sized, 8 isolated, 3 delay cells shortened; 63 nets routed again, 99 long nets
moved up to met3 and met4). Three short nets were given their pins' box: ``_18963_`` (guides had
reached 89.7 um beyond it; on c84 its driver's output read 2.38 ns at tt and 1.093 ns at ff),
``_18919_`` (41.4 um) and ``_30480_`` (34.5 um). The detailed route ended with 0 violations and
sign-off's routing check passed (6 items). The kept layout has 49 antenna nets in the router's
count, which the stage's antenna round and the long-nets stage take on.
