=====
eco-4
=====

eco-4 is a scratch run of the ECO stage of commit 0a6246d, at 4 threads, on the routed layout
of the release run signoff-2 (``8_route.odb``), to see whether repeated rounds keep what the
ECO gains. In signoff-3 one ECO reached +0.007 ns on estimated wires and read -0.336 ns once
its changes were routed and extracted, so a single round on estimated wires could not be
trusted.

Each round now extracts the layout that the round before routed, at the slow and fast corners
with the capacitance scaled as sign-off scales it, repairs on those wires, routes the changes,
repairs the antennas that the new wires break, and writes its own database. The next round
starts from there. The rounds stop when nothing is missed, when a round gains less than 5 ps on
the round before, or after ``ECO_ROUNDS`` rounds (3 in this run, 5 since), and the stage reports which.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS before, slow (ns)
     - Setup TNS before (ns)
     - Hold WNS before, fast (ns)
     - Slew, cap and fanout violations before
     - Cells new or resized
     - Nets routed again
     - Antenna rounds
     - Router violations after
   * - 1
     - -0.488
     - -3.663
     - +0.036
     - 73
     - 38
     - 114
     - 1
     - 0
   * - 2
     - -0.336
     - -2.205
     - +0.032
     - 31
     - 9
     - 28
     - 0
     - 0
   * - 3
     - -0.149
     - -0.392
     - +0.059
     - 26
     - 2
     - 16
     - stopped
     - stopped

The figure before round 2 is that of signoff-3 (-0.336 ns), so the extracted wires of the flow
agree with sign-off's, and every round kept most of its gain through its route. Round 3 was
stopped by hand after its repair, to free the cores for the release run, so its route was not
seen. Three rounds were not enough here: the setup miss fell by about 0.15 ns a round, and each
round costs 10 to 15 minutes.

Not checked
===========

Round 3's route and antenna repair, and any sign-off run of eco-4's layout. The slew, capacitance
and fanout violations left after round 3 were not read one by one.
