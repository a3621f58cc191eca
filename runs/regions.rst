Placement regions for the lanes and the ring segment
====================================================

In run final-route the global placer put each lane's logic far from its
macro: lane 0's macro stands at the west edge (x = 2.2 um, pins facing east)
but its decode registers sat at x = 50 um and its MAC registers at 59 um,
and lane 7's MAC registers sat at 87 um, 100 um west of its macro. The MAC
registers ran in the order 1, 2, 3, 4, 5, 0, 6, 7 from west to east. The ring
segment's first stage spread over x = 31 to 122 um and its second over 49 to
137 um. Timing was met, but the lane loop and the group-sum chain crossed
the block, against the floorplan of the specification.

Run regions added flow/regions.tcl before the first global placement
(commit de59584, ``make route`` and ``make final`` in a separate build
folder). It derives every box from the placed macros, the pin side of each
table and the settings:

* each lane's decode registers in the half strip at its macro's pin edge,
  over the macro row (lane 0: x = 11.6 to 20.4 um; lane 7: 174.9 to
  183.7 um), 72 registers and about 600 cells at a density of 0.22;
* each lane's MAC registers below its macro and the same half strip, in a
  MAC row of 19.4 um (lane 0: x = 2.2 to 20.4 um), 229 registers and about
  1,080 cells at 0.49 to 0.50;
* the ring segment's stages in two clusters centred at one third and two
  thirds of the width, in the south 8.6 um (x = 45.6 to 86.1 um and 109.2 to
  149.7 um).

The first try grouped only the registers. The placer keeps every cell
outside a group out of its region, inclusive or not, so the regions held
nearly half the free area for about 1,080 um2 of registers: the density
outside rose from 0.62 to 0.67, global routing overflowed by 8, the fullest
cell reached 96% where the 288-bit ring bus crossed the crowded bank column,
and setup fell from +33 ps to -57 ps in legalization. Logic that feeds the
registers of one group only now joins that group; port buffers and clock
gates stay free. The MAC row was first 18 um, which put the MAC regions at a
density of 0.56, so it became 19.4 um.

.. list-table::
   :header-rows: 1

   * - Stage (SS)
     - WNS before (ps)
     - WNS after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - global placement
     - +65.8
     - +16.0
     - \-
     - \-
   * - detailed placement
     - +63.9
     - +28.7
     - \-
     - \-
   * - clock tree, after repair
     - +40.5
     - +36.9
     - +20.0
     - +20.0
   * - global route, after repair
     - +36.1
     - +36.3
     - +20.0
     - +20.0
   * - final, flow's extraction
     - +40.4
     - +47.8
     - +9.0 (FF)
     - +9.9 (FF)

TNS is 0 after every repair. Overflow stays 0 and the router ends with no
violation. Routing usage rose from 20.2% to 24.0% (M4 from 36.9% to 40.7%)
and the wire length by 16%, mostly in the refill words that now travel from
the window at the north centre to every lane's strip. The fullest cell of
the global route is 93%, against 85% before.

Register medians after the run, x in um (before in brackets):

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Decode
     - 15.9 (50.3)
     - 24.3
     - 52.7
     - 64.0
     - 130.1
     - 140.3
     - 168.9
     - 178.7 (131.4)
   * - MAC
     - 12.6 (58.8)
     - 29.1
     - 49.7
     - 68.1
     - 125.5
     - 144.2
     - 165.0
     - 182.2 (86.9)

The ring's first stage now has its median at 65.3 um and its second at
128.9 um, so the three hops are about 65, 64 and 66 um. The worst setup path
is still in the drain (``u_drain.addend_q[23]`` to the adder's first stage)
and the worst hold path still runs from ``ring_in`` to the first stage.

Not fenced: the drain and the output buffer, about 2,500 registers, which
do not fit beside the ``psum_`` pins once lanes 6 and 7 hold the east end.
The placer put the drain in the bank column (x = 99 um, y = 59 um) and the
output buffer at (127 um, 11 um). Setup repair before legalization pulled
about 200 decode and ring cells out of their regions towards the window,
and legalization moved them back by up to 71 um.
