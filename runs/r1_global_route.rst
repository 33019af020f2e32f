Run r1: first global route of the full design
=============================================

The routing stage ran on the clock tree of run c4 (RTL 84b6578, placement density 0.60). After
55 minutes it was still in the global router's rip-up rounds, and we stopped it. A separate global
route of the same database with three rip-up rounds finished in 67 s and left 7,494 overflows::

   Layer   Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
   met1      662548  168869     25.49%      4 /  1 / 2966
   met2      720275  139920     19.43%      1 /  4 / 2501
   met3      752561  159964     21.26%      8 /  1 / 1709
   met4      506114   46146      9.12%      1 /  2 /  318

Usage is low over the die, so the overflow is local. Binned by place, almost all of it lies in the
working-memory cluster (x = 2,900 to 3,900 um):

- about 2,500 overflows over the four working banks themselves, in tiles with no capacity, where
  nets into the port 0 pins on the outer edges found no way round and were routed across the macro;
- about 2,300 in the centre channel beside those banks, where the butterflies, capture registers
  and the operand crossbar sit;
- under 600 in the ring cluster, and almost none elsewhere.

Both ports of every working bank are busy in each transform cycle, and the write data, masks and low
address bits of port 0 enter on the edge that faces the outer strip. They reach it only through the
60 um gap inside each macro row or round the cluster's ends. The placement also packed all logic
into the centre channel at 55 to 65% of each 150 x 100 um bin, and left the west and east ends
nearly empty.

The router's log also showed it dropping the double-width rule of the trunk and then of delay-cell
nets one net at a time, each followed by more rip-up rounds (GRT-0273). The delay cells ahead of each
root had taken over the trunk's rule when they were inserted.

Changes for the next run:

- the gap inside each working-bank row widened from 60 to 200 um and inside each ring-bank row to
  100 um, taken from the ends, which stay about 650 um wide on the same die;
- placement density 0.50 instead of 0.60;
- the double-width rule only on the trunk nets (``trunk_rules_only`` in the clock and routing
  stages);
- 30 rip-up rounds instead of 100, so that a placement that cannot route fails in minutes.
