========================================================
r07: 2:1 die and global-route overflow at the SRAM faces
========================================================

The die of r06 was 3,289.46 um by 1,656.48 um (1.986 to 1), because the core
margins of 10.12 um in x and 10.88 um in y were added to a 2:1 core. The die is
now made exactly twice as wide as tall round the unchanged core: 3,298 um by
1,649 um (5.438 mm2), with the core origin at (14.26, 8.16) um on the site and
row grid. The floorplan check fails on a die that is not 2:1
(``make check-floorplan-fault``, whose copy has a die 1 um taller):

.. code-block:: text

   check_floorplan: die outline: FAIL: die 3298.000 x 1650.000 um, ratio 1.99879

Runs r04 to r06 started detailed routing with global-route overflow on the
adjusted capacity. The first run on the new die (flow at commit 32e4ac9,
8 threads, stopped after global route) showed the same:

.. code-block:: text

   [INFO GRT-9010] 28 gcell edges exceed the adjusted capacity by 29 tracks; all have free tracks.
   [INFO GRT-9010] 24 gcell edges exceed the adjusted capacity by 24 tracks; all have free tracks.

Every congested edge was horizontal and lay within 100 um of the pin faces of
the ``phase`` and ``freq`` SRAMs, in both lanes. A density map of the placed
cells in 69 um bins showed why: the placer had packed the logic at its 60%
target into the middle of the band, up to 90% in single 14 um bins along the
SRAM faces, while the east end of the band and the whole west strip stayed
empty. Each face carries the data, address and clock pins of its macro, whose
nets turn along the face to their registers, so the rows there need more
routing room than the rest of the band.

Two changes were tried, each judged after global route: a lower placement
density, and strips 40 um deep along every SRAM face in which the global placer
may fill at most 35% (placement blockages with a density limit, removed before
legalization). Runs below used 4 threads, except the first.

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow, first route
     - Overflow after repair
     - Setup at global route (ns)
     - Cell area (um2)
   * - density 0.60 (8 threads)
     - 28 edges, 29 tracks
     - 24 edges, 24 tracks
     - +0.432
     - 643,622
   * - density 0.50
     - 9 edges, 9 tracks
     - 7 edges, 7 tracks
     - +0.436
     - 643,198
   * - density 0.45
     - 4 edges, 4 tracks
     - 3 edges, 3 tracks
     - +0.353
     - 642,578
   * - density 0.40
     - 3 edges, 3 tracks
     - 3 edges, 3 tracks
     - +0.427
     - 647,094
   * - density 0.45, routability-driven placement
     - 4 edges, 4 tracks
     - 3 edges, 3 tracks
     - +0.353
     - 642,578
   * - density 0.45, face strips at 35%
     - none
     - none
     - +0.452
     - 641,837

The routability-driven placement gave the same placement as without it: its
routing estimate put the top 1% of the band at 0.986 of its target, so it
inflated no cell. A lower density alone left one track of overflow on three
edges, each again beside an SRAM face. The face strips at a density of 0.45
left none, at the first global route and after repair, and the tightest area
of the placement's own routing estimate fell from 106% to 84% of what detailed
routing can fill. They became the flow's settings (``PLACE_DENSITY`` 0.45,
``FACE_DEPTH`` 40 um, ``FACE_DENSITY`` 35%).

The first attempt with the strips stopped in detailed placement
(``DPL-0033``): the legalizer treats a blockage with a density limit as a hard
one, and the strips hold fixed taps and SRAM drivers. The global placement
stage now removes the strips once the cells are spread.
