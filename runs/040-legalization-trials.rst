Trials: legalizing repair buffers beside their drivers in the west-edge band, and swapping slow hold buffers
===========================================================================================================

runs/038 failed ``electrical`` on two nets at the west edge: a row input's hold buffer (HB4xp67) beside its pin
drove 18 to 20 um to a BUFx6f that the patch rounds had put in for it, since the legalizer, with every cell
that the repair left alone locked, found room for the BUFx6f no nearer. Three ways to close it were tried on
runs/038's databases (build folders of their own under /var/cache; runs/038's route, second patch and ECO
databases as inputs).

Free the neighbours of every new cell (commit 9b57748, reverted in cc5f098)
---------------------------------------------------------------------------

The kept cells within 3 um across and 0.6 um up or down of each new or resized cell, all but those on clock
nets, were left free to move in the ECO and patch stages' legalization, and the patch stage routed the nets
of those that moved again.

- The third patch round alone, up to its legalization, on runs/038's second patch database (8 threads): the
  BUFx6f beside ``hold21463`` landed 0.8 um from where the repair put it (runs/038: about 20 um); 194 kept cells
  freed, 33 moved.
- The ECO stage alone, up to its legalization, on runs/038's route database (8 threads): 99 of the 334 new or
  resized cells ended over 5 um from where the repair put them, against 200 with every kept cell locked (the
  same script with no cell freed), the rest at the macros' edges; 4,598 kept cells freed, 1,429 moved.
- The ECO stage in full and the first patch round up to its extraction, at 6 threads: 0 router violations,
  but 1,434 kept cells moved, 490 of them over 2 um, 171 over 5 um and 20 over 10 um, up to 15.9 um (the
  placement buffers of the bus band at x 29 to 39 um, y 103 um), and the patch round's extraction of the ECO
  database read setup -46.4 ps and hold -1.6 ps against +7.0 and +2.8 ps in runs/038, with 64 slew
  violators listed against 27. The patch rounds repair no setup, so the change was reverted. The worst
  setup path of that database was not read.

A second pass with a bound (not committed)
------------------------------------------

A first pass with every kept cell locked, then each new cell left more than 3 um from where the repair put it
(and whose place there is on the rows, off the macros) taken back there with its non-clock neighbours freed,
and a legalization bound to 3 um across and 1 um up or down (``detailed_placement -max_displacement``; the
command takes whole microns, and 0.3 stopped it with STA-0574). On a failure every cell of the pass went back
to its first place, and each far cell was then tried alone.

- Third patch round, bound 3 um: 1 of 5 far cells placed again; the BUFx6f beside ``hold21463`` stayed
  22.7 um away (DPL-0036, no legal place within the bound).
- ECO stage, bound 3 um: 7 of 131 far cells placed again.
- Third patch round, bound 8 um and only neighbours with at least 40 ps of setup slack freed: 2 of 5; the
  BUFx6f still 22.7 um away.

The rows of the band had 5 to 7 um free in each 20 um (about 75% used by cell width, before the placement
padding of one site each side), yet the legalizer placed nothing there within 8 um.

Swap the slow hold buffer (commit 0e4829b)
-----------------------------------------

The repair buffers that the ECO and patch rounds had put on those two nets left the paths far more hold slack
than they need: through ``hold21463`` 112.3 ps at FF (``u_ingress._192_/D``), through ``hold20962`` 88.4 ps
(``u_ingress._245_/D``). The patch stage now swaps a hold buffer (HB2, HB3, HB4xp67) on a net over the slew
limit for the plain buffer of its width (BUFx2, BUFx3, BUFx4) in place, which needs no new site, unless the
hold slack through it would fall under 10 ps. On runs/038's second patch database with its extraction, the
third round's first step: ``hold21463`` swapped to BUFx4, its output from 164.6 to 31.7 ps at SS, hold slack
112.3 to 63.8 ps. The end-to-end result is runs/041.
