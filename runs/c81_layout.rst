Run c81: a layout of baaefe9 from an empty build folder
=======================================================

baaefe9 makes no commit in the ring slice while its reset asserts; the crossing proofs (``make
prove-crossings``) failed on the committed set without it. The netlist differs from c80's (259f8e8)
by that gate and whatever synthesis makes of it. Run c81 is ``make handoff``, ``make handoff-views``
and ``make signoff RECORD=1``, all at ``THREADS=8``, in a fresh clone of baaefe9 with an empty build
folder, started at 21:31, beside c80's detailed route at eight threads and a bench helper's draws on
five cores.

Stages
------

Each stage's time is the wall-clock time that make recorded (``build/bsd/STAGE/time.txt``).

Not run or not read
-------------------

Every stage was under way or still to come when this record was first written.
