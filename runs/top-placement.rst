Top placement and the ingress loop
==================================

The first placements of the top used a provisional slice view of 96 by 106 um,
because the routed slice did not exist yet. The outline was then 216 by 284 um.

Run top-p0
----------

Placed WNS at SS was -224.6 ps, TNS -35.9 ns over 937 endpoints. Every worst
path ran from one link's head register to another link's head register:

.. code-block:: text

   u_ingress1.head_register -> u_ingress3.head_register   -224.6 ps  40 cells (24 logic, 16 repeaters)
   u_ingress3.head_register -> u_exp.buffer_valid           -173.1 ps
   u_ingress2.head_register -> u_slots.busy                 -152.1 ps
   u_ingress3.head_register -> u_exp_table0/1 we_in         about -130 ps

In one cycle the head looked up its slot in the 256-entry table, compared
tags, asked for a table read, took part in the round-robin of its slice and
popped, which chose the next head. The arbitration ties the four links
together, and they lie up to 230 um apart in the strip.

Run top-p1
----------

We moved the lookup of each link's next head into the cycle before it becomes
head, corrected in the head's cycle by the claims and releases of the cycle
before, drove the table controls from registers and dropped the per-link stage
data registers. TNS fell to -4.9 ns, but WNS moved to -235.3 ps, now on paths
from the ``ingN_header`` pins: the bypass of an idle link took the head
straight from the pins, so the lookup of the next head ran inside the 470 ps
that the input budget leaves.

Run top-p2
----------

The head now comes only from the capture register or a buffer entry, so every
lookup and table request starts at a register. This costs one cycle, so a
credit comes back four cycles after its beat (the interface specification,
section Credits) and the latency grew from 11 to 12 cycles, against 13
allowed. The one-hot selects of the next entry and of the data port took the
index decode off the paths into the crossbar register.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - synthesized cells
     - placed instances
   * - top-p0
     - -224.6
     - -35,900
     - 54,111
     - 71,343
   * - top-p1
     - -235.3
     - -4,905
     - 46,740
     - 62,807
   * - top-p2
     - -21.7
     - -21.7
     - 47,592
     - 63,783

The one endpoint left in top-p2 is ``u_ingress2.entry_header[1][5]`` to
``u_slots.state_match[2]``, the 256-entry lookup, where repair chose weak AND
cells with 200 ps slews. Between two runs on nearly the same logic WNS moved
from -0.1 to -21.7 ps, so placement noise is of that size.

Not run: none of these used the routed slice's views, and none went past
detailed placement. The testbench passed all its runs on the RTL of top-p2.
