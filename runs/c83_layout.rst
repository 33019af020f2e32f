Run c83: baaefe9's layout again from an empty build folder
==========================================================

Run c82 (``runs/c82_fresh_reroute.rst``) held copies of c81's stages up to the detailed route and
was in its route stage when its build machine was replaced; its build folder went with it, so no
stage of baaefe9's RTL is kept. c83 is ``make handoff``, ``make handoff-views`` and ``make signoff
RECORD=1``, all at ``THREADS=8``, in a fresh clone of 079e8a7 (baaefe9's RTL; the flow of 511e9aa
and 9ee5bcb from the route stage on) with an empty build folder, started at 15:08.

Stages
------

Each stage's time is the wall-clock time that make recorded (``build/bsd/STAGE/time.txt``)::

   synth 64 s, scan 5 s, floorplan 13 s, pdn 13 s, gplace 43 s

Synthesis gives 57,609 cells (the synthesis log's count), as c81's.

The record goes on as the stages end.
