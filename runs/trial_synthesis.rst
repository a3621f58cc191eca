Trial synthesis and the choice of LANES
=======================================

Run trial-synth synthesized the full RTL at ``LANES`` = 8 on the slow-corner
Liberty with LVT, RVT and SLVT cells, every register kept and the RTL's
clock gates kept (``make synth`` at commit aae3e91).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 29,383
   * - Registers
     - 7,754
   * - Area with macros
     - 7,982.8 um2
   * - Standard-cell area
     - 4,471.6 um2
   * - Macro area (10 x fakeram7_256x32)
     - 3,511.2 um2
   * - Worst slack, ideal clocks, fan-out wires, before repair
     - -51.7 ps
   * - Total negative slack
     - -4,582 ps

The synthesis estimate with layout wires and buffers met 941 ps with 4 ps to
spare. The latest path runs from the lane's tensor register through the table
macro's half-word select and the base add into the lane's address register,
which is the lane loop of the specification. The other paths below zero were
in the two FP units and the MAC product.

LANES
-----

The requirements ask for about 50,000 placed cells and let ``LANES`` range
from 6 to 8 after the first synthesis, choosing the value that comes nearest.
At 8 lanes the design synthesizes to 29,383 cells and places at 34,356
instances (run trial-place, taps and scan buffers included). Fewer lanes only
move further from 50,000, so ``LANES`` stays at 8, the largest legal value.
The difference from the estimate is not closed with added logic: the
requirements rule that out, and the design at 8 lanes is the full function.

An earlier synthesis of an intermediate state of the RTL, before it was
committed, gave 33,828 cells and 7,224 registers. Its figures are not used.
