Global-route congestion after the second placement
==================================================

A global route of the second placement's database (M2 to M7, 0.25 layer
adjustment, two congestion iterations, 4 threads, 3 minutes) read the use of
each layer. A first attempt with the default 50 iterations was stopped after
ten, at about 2.5 minutes an iteration.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              809347        621014           76.73%             9 /  0 / 40834
   M3             1199815        630593           52.56%             1 /  6 / 172
   M4              915008        801005           87.54%             9 /  0 / 42229
   M5              925316        371889           40.19%             1 /  4 / 83
   M6              668472        586765           87.78%             7 /  0 / 10562
   M7              648096         58771            9.07%             0 /  4 / 90
   Total          5166054       3070037           59.43%            27 / 14 / 93970

The block is short of horizontal tracks, not of tracks in general: M2, M4
and M6 run at 77 to 88% with almost all of the overflow, while the vertical
M5 and M7 sit at 40% and 9%. M6 carries the sparse grid straps and about 780
pass-through wires across the full width, and M4 the other 372 between the
macro rows plus the lanes' and the controller's own wiring. The M7 grid
straps on the 20 um feed pitch leave M7 almost unused by signals.

This does not route. The next floorplan must move horizontal demand to the
vertical layers and shorten the east-west nets. The candidates are a taller
outline within the 1.6 to 1 rule only through a larger core, moving the
pass-through wires' M4 share to M6 where the straps allow, a lower density
in the middle where ``migration_ctrl`` spreads across the full width, and
layer adjustments that favour M3, M5 and M7. Not run: detailed routing.
