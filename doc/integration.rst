Integration notes
=================

This page tells the chip team what the tracker expects from its surroundings: the outline, the supply, the clocks, the resets and the test controls. Ports and their timing at the pins are in :doc:`interface`, and the floorplan and clocking behind them in :doc:`plan`.

Outline and pins
----------------

The die is 2,064.48 x 1,595.16 um (3,293,176 um2) with a core of 2,044.32 x 1,572.48 um. Snapshot pins are on the west edge, weight pins on the east edge, and the ring slice, clocks, resets and scan pins at the south end of the spine. Pins on the west and east edges are on Metal3, and those on the south edge on Metal2.

Supply
------

The block's supply pins are its vertical TopMetal1 stripes, 6 um wide, 27 for VDD and 27 for VSS, one of each net in every 75.6 um. Below them run horizontal Metal5 stripes, the Metal1 rails, and a Metal5 grid over each SRAM's Metal4 supply straps. The block has no shape on TopMetal2, which is left to the chip grid. The chip's straps there must keep the kit's TM2.bR spacing of 5 um between lines wider than 5 um that run side by side for more than 50 um.

We assume that the chip's TopMetal2 straps run east to west over the block, one VDD and one VSS strap in every 150 um, with the first VDD strap 37.5 um and the first VSS strap 112.5 um above the die's lower edge. The static drop is measured with the block fed only where those straps cross a TopMetal1 stripe of the same net, which gives 297 points on VDD and 270 on VSS. ``scripts/power_sources.tcl`` writes them for sign-off. A coarser chip grid raises the drop inside the block, whose limit is 3% of the supply on each rail.

Clocks
------

``clk`` (7.518 ns) enters at the south end of the spine, and ``ring_clk`` (40 ns) has a small tree of its own beside it. The port budgets in :doc:`interface` count from the mean clock arrival at the block's registers, so the chip's clock to the channelizer and the weight memory should be balanced to the ``clk`` pin plus that mean insertion delay. In run 17 that mean arrival is 2.37 ns at the slow corner, as sign-off measured it on the routed layout. The hand-off views (``make views``) give a Liberty model at the slow and the fast corner, the abstract LEF, the netlist, the SPEF and both modes' SDC.

Resets and test controls
------------------------

``rst_n`` and ``ring_rst_n`` assert asynchronously and are released through a synchronizer in their own clock domain. Each must be held low for at least 120 ns. ``scan_mode`` and ``scan_en`` are low in functional operation. In test mode the clock gates are open, the reset synchronizers are bypassed and the SRAM enables are held low. The nine scan chains shift at up to 25 MHz, eight on ``clk`` and one on ``ring_clk``, and each ``scan_out`` stays low while ``scan_mode`` is low.
