=====================
Top floorplan check
=====================

``make check-top-floorplan`` ran ``flow/common/top_floorplan_check.tcl`` on the top's ``5_1_grt.odb`` and passed all six checks in under a second, with exit status 0.
SLVT was 1,975 of 39,430 top-level standard cells (5.01%, taps and fill aside, partition and SRAM cells not counted), against the limit of 32%.
The partitions lay as planned (``u_quadrant0`` and ``u_quadrant2`` MY on the west, ``u_quadrant1`` and ``u_quadrant3`` R0 on the east), with a channel of 10.800 um in both columns and a spine of 86.376 um in both rows.
All 2,330 signal pins were on their edges (575 north, 1,088 south, 378 west, 289 east), on M4 and M5 only, and none of the 10 SRAMs reached the band from (157.704, 95.040) to (244.080, 105.840) um.
A copy with ``read1_data[0]`` moved to x = 100 um on the south edge printed ``read1_data[0] lies west of the die centre, expected east`` and ``top floorplan: FAIL (pin sides)``, with exit status 2 from make.
A second copy, with reorder buffer slice 4 raised 4 um and every LVT and RVT cell swapped to SLVT, failed the spine band (slice 4 ``reaches into the band``) and the SLVT share (100.00%), and passed the other four checks.
A third copy, with the north row raised 2 um, ``u_quadrant3`` turned to MY and ``axi_rdata[0]`` put on M8, failed the partition placement, channel (12.800 um), pin sides, spine band and routing layers checks.
The check is not part of CI, and the SLVT share of the partitions' own cells is left to the partition's level.
