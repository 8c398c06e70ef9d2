Clean-checkout sign-off attempts
================================

``make signoff NUM_CORES=10`` ran twice on a fresh clone with an empty home
folder and ``build/`` inside the clone. Neither reached the sign-off command.

The first clone (commit a88a5a7, the first pass's floorplan) was stopped in
its first detailed-routing iteration once the band and pin changes had been
found, since it would have repeated the first pass's 54,056 global-route
overflows.

The second clone (commit 4164473, registers placed in their bands before
global placement, pins clear of the macros, 30 detailed-routing iterations)
reached detailed routing in 70 minutes (synthesis 4:19, floorplan 3:13,
global placement 18:27, resizing 5:35, legalization 8:41, clock tree and
repair 14:45, global route 6):

.. code-block:: text

   [INFO RSZ-0046] Found 4445 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7199 hold buffers.
   M2              870872        451469           51.84%             6 /  0 / 1064
   M4             1043437        584731           56.04%             4 /  0 / 643
   M6              892541        533739           59.80%             4 /  0 / 329
   Total          6071870       2724685           44.87%            17 /  1 / 2040
   [INFO GRT-0018] Total wirelength: 1813444 um
   tns max -594.39
   wns max -19.06
   worst slack min -15.97

The 0th detailed-routing iteration took 32 minutes on 10 threads and left
128,927 violations, the 1st had brought them to 114,913 when 30% done:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 128927.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing      71      0   2597      0  10003      0   5901      0    878      0     45      0      8
   CutSpcTbl            0      0      0      0      0   1913      0   1291      0    182      0     50      0
   EOL                  0      0   5445      0   2977      0   1413      0    357      0     88      0      3
   Metal Spacing        0      0   3329      0   3532      0   1497      0    346      0    106      0      4
   Recheck             22      0   6377      0   4774      0   1480      0    340      0     68      0      7
   Short                0      1  14278    904   6069    175   5397    159    839     39    788      7     14
   eolKeepOut           0      0  24777      0   9627      0   8414      0   1840      0    483      0     12

At about 30 minutes an iteration, the router would not have finished within
the session, and the sign-off command would not have started. The run was
stopped, and its cores went to detailed routing of Trial C (record "Global
routing after the band and pin changes"), whose settings are the committed
ones and whose global route had 123 overflows. Its figures were measured on
a build from the synthesized netlist of the first pass, not on a clean
checkout.

A clean-checkout ``make signoff`` therefore has still not been run to its
end. It takes about five hours on this machine (70 minutes to detailed
routing, one to two hours of routing, 90 minutes of sign-off), so the next
one starts at the beginning of a working session.
