Partition: Metal5 straps over the cells
=======================================

The first power grid of the partition had Metal1 rails, Metal5 straps at a
pitch of 40.32 um over the whole core, TopMetal1 straps as the supply pins,
and the memory grid. The grid generator stopped:

::

   [WARNING PDN-0178] Remaining channel (10.0800, 22.4600) - (1324.3200, 38.0200) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (10.0800, 45.1400) - (1324.3200, 60.7000) on Metal1 for nets: VDD
   ...  (60 such channels)
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs horizontally in this kit, parallel to the rails. Each channel
lies between two Metal5 straps, and the rails inside it had no way up:
the straps of the other net sit across the via stacks from Metal1 to
TopMetal1. Without the core Metal5 straps the same floorplan passes, and the
generator reports every shape of VDD and VSS connected.

We now run the rails straight to TopMetal1 and keep Metal5 for the memory
grid, where it crosses the memories' upright Metal4 supply stripes. The
architecture lists Metal5 straps for the core as well. Whether the rails
alone meet the 1.5% drop of this level is not yet measured.

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - Metal1, Metal5 (core), TopMetal1, memory Metal5
     - PDN-0179, no grid
   * - Metal1, TopMetal1, memory Metal5
     - built, all shapes connected (``check_power_grid``)
