Top: TopMetal1 straps of the upright memories
=============================================

The top's power grid finds the supply windows of the upright memories from
the pins of the memory cell. The first version took the full extent of all
Metal4 shapes of each pin and printed:

::

   pdn: memory VDD window 0.0 to 64.4 um, VDDARRAY window 45.5 to 64.4 um from the pin edge

VDD has 64 stripes from 0 to 38.8 um and four that run the whole depth of
the cell, so the full extent overlapped the VDDARRAY window, and a VDD strap
placed by it could have landed over the array supply. The script now takes
the span that most stripes of a pin share:

::

   pdn: memory VDD window 0.0 to 38.8 um, VDDARRAY window 45.5 to 64.4 um from the pin edge

The same run stopped once more, because a strap offset computed from these
windows (52.654 um) was off the 5 nm grid (PDN-0191). Offsets are now
rounded to 10 nm.

A first floorplan also left 12 um of rows between the core edge and the
westmost memory's halo. No TopMetal1 strap fell into that gap, and the grid
generator warned of a channel of unconnected rails there (PDN-0178). The
row of memories now starts at the core edge plus the halo, so no rows are
left in the gap.

Not checked: whether the straps meet the drop limit, and the vias from
Metal4 to TopMetal1 against the deck.
