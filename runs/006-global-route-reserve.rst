Global route congestion over the ingress
========================================

The first global route used the platform's reserve of 25% on every layer and did not converge.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              469773        198561           42.27%             0 /  1 /  7
    M3              633147        327432           51.72%             0 /  3 / 483
    M4              484812        185766           38.32%             3 /  0 / 27
    M5              552610        267910           48.48%             0 /  2 / 233
    M6              426924        150519           35.26%             4 /  1 / 286
    M7              446780        155348           34.77%             1 /  3 / 940
    Total          3014046       1285536           42.65%             8 / 10 / 1976
    [WARNING GRT-0115] Global routing finished with congestion.

Usage is 43% over the block, so the overflow is local. Of 1,119 overflow units reported by region, 915 are
vertical, and 870 of them lie between the west edge and the row buffer at heights of 70 to 90 um, where the
ingress (row register and key extraction) and the tree flop levels share a channel about 30 um wide with the
west column of row-buffer pins. The rest is horizontal at the row buffer's west pins (x 30 to 40 um).

Two causes stand out. The reserve of 25% takes more M7 tracks in the bus band than the bus can spare, since it
needs one track a bit there. And the channel west of the row buffer holds more logic than its tracks carry.

Fix in the route stage: a reserve of 15% on M2 to M7, and global route allowed to finish with what overflow is
left, which the detailed router then resolves or reports. The channel itself is a placement matter: the ingress
and the flop tree levels compete for it, and spreading them (a lower density there, or the tree levels moved
north of the row buffer) is left to the placement stage.
